"""MANIFEST of the hand-off folder: one CSV row a file with its view, the stage that made it, the
commit of the repository when it was made and its sha256.
    python3 manifest.py --out MANIFEST --commit COMMIT FILE VIEW STAGE [FILE VIEW STAGE ...]"""
import argparse
import csv
import hashlib
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--commit", required=True)
parser.add_argument("entries", nargs="+")
arguments = parser.parse_args()
if len(arguments.entries) % 3:
    sys.exit("manifest: entries come in threes: file, view, stage")

rows = []
for start in range(0, len(arguments.entries), 3):
    path, view, stage = arguments.entries[start:start + 3]
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        sys.exit(f"manifest: no {path}")
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    rows.append([path.name, view, stage, arguments.commit, digest.hexdigest()])

with arguments.out.open("w", newline="") as file:
    writer = csv.writer(file, lineterminator="\n")
    writer.writerow(["file", "view", "stage", "commit", "sha256"])
    writer.writerows(rows)
print(f"manifest: {len(rows)} files in {arguments.out}")
