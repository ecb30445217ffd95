#!/usr/bin/env python3
"""Own checks of the ECO.

eco_check.py base --digests eco/base.sha256
    the frozen flow's routed top, rebuilt by make, equals the layout signed off for release 1.0
eco_check.py placement --base-def BASE.def --def ECO.def --group north_strip
    every cell that the ECO added is in the register strip's group and inside its region
"""

import argparse
import hashlib
import re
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
    print(f"PASS  eco base: {len(lines)} file{'s' if len(lines) > 1 else ''} of the frozen top equals the signed-off layout's ({', '.join(path for _, path in lines)})")


def read_def(path):
    if not Path(path).is_file():
        fail(f"eco placement: no DEF {path}")
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"eco placement: {path} has no COMPONENTS section")
    components = {}
    for entry in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not found:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        components[found.group(1)] = (found.group(2), place.groups() if place else None)
    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        found = re.match(r"\s*-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)", entry)
        if found:
            numbers = list(map(int, re.findall(r"-?\d+", found.group(2))))
            regions[found.group(1)] = [numbers[index:index + 4] for index in range(0, len(numbers), 4)]
    groups = {}
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        found = re.match(r"\s*-\s+(\S+)(.*?)(?:\+\s*REGION\s+(\S+))?\s*$", entry, re.S)
        if found:
            groups[found.group(1)] = (set(found.group(2).split()), found.group(3))
    return components, regions, groups


def check_placement(arguments):
    base, _, _ = read_def(arguments.base_def)
    components, regions, groups = read_def(arguments.def_file)
    if arguments.group not in groups:
        fail(f"eco placement: {arguments.def_file} has no group {arguments.group}")
    members, region = groups[arguments.group]
    if region not in regions:
        fail(f"eco placement: group {arguments.group} has no region in {arguments.def_file}")
    added = [name for name, (master, _) in components.items()
             if name not in base and not re.match(r"(FILLER|DECAP)", master)]
    if not added:
        fail(f"eco placement: {arguments.def_file} adds no cell to {arguments.base_def}")
    faults = []
    for name in added:
        master, place = components[name]
        if place is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = int(place[1]), int(place[2])
        if name not in members:
            faults.append(f"{name} is not in group {arguments.group}")
        elif not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in regions[region]):
            faults.append(f"{name} at ({x} {y}) lies outside region {region}")
    if faults:
        fail(f"eco placement: {len(faults)} of {len(added)} new cells misplaced, such as {'; '.join(faults[:5])}")
    print(f"PASS  eco placement: all {len(added)} new cells of {arguments.def_file} are in group {arguments.group}, inside region {region}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    base = commands.add_parser("base")
    base.add_argument("--digests", required=True)
    placement = commands.add_parser("placement")
    placement.add_argument("--base-def", required=True)
    placement.add_argument("--def", dest="def_file", required=True)
    placement.add_argument("--group", required=True)
    arguments = parser.parse_args()
    {"base": check_base, "placement": check_placement}[arguments.command](arguments)


if __name__ == "__main__":
    main()
