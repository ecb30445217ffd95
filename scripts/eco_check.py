#!/usr/bin/env python3
"""Own checks of the ECO.

eco_check.py base --digests eco/base.sha256
    the base's routed top, rebuilt by make, equals the layout signed off for release 1.2
"""

import argparse
import hashlib
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def check_base(arguments):
    lines = [line.split() for line in Path(arguments.digests).read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        fail(f"eco base: {arguments.digests} lists no file")
    differ = []
    for digest, path in lines:
        if not Path(path).is_file():
            fail(f"eco base: no {path}")
        if hashlib.sha256(Path(path).read_bytes()).hexdigest() != digest:
            differ.append(path)
    if differ:
        fail(f"eco base: {', '.join(differ)} differ from the signed-off layout's digests in {arguments.digests}")
    print(f"PASS  eco base: {len(lines)} file{'s' if len(lines) > 1 else ''} of the base top equals the signed-off layout's ({', '.join(path for _, path in lines)})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    base = commands.add_parser("base")
    base.add_argument("--digests", required=True)
    arguments = parser.parse_args()
    {"base": check_base}[arguments.command](arguments)


if __name__ == "__main__":
    main()
