#!/usr/bin/env python3
"""Changes of the top's Liberty at its ports between two releases, for the integration notes.

    liberty_compare.py --old OLD/meq_top_ss.lib --new NEW/meq_top_ss.lib

Each arc (port, related pin, timing type, early or late group, table kind) is compared at the first
point of its table; the changes are gathered by port group, a positive change being later. It also
lists the arcs that one file has and the other lacks. Figures only, no verdict.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

GROUPS = [
    ("north bus inputs (ahb_*, hresetn)", ["ahb_*", "hresetn"], "input"),
    ("north bus outputs and irq", ["ahb_*", "irq"], "output"),
    ("west inputs", ["west_*"], "input"),
    ("west outputs", ["west_*"], "output"),
    ("east outputs", ["east_*"], "output"),
    ("scan inputs and outputs", ["scan_*", "test_mode"], None),
]


def group_end(text, start):
    depth = 1
    index = start
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return index


def arcs(path):
    text = Path(path).read_text()
    found = {}
    directions = {}
    for pin in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        body = text[pin.end():group_end(text, pin.end())]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        directions[pin.group(1)] = direction.group(1) if direction else "?"
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = body[timing.end():group_end(body, timing.end())]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            related = related.group(1) if related else "-"
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            kind = kind.group(1) if kind else "combinational"
            side = "early" if "sdf_cond" in group else "late"
            for table, value in re.findall(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*values\(\"([-\d.]+)", group):
                found[(pin.group(1), related, kind, side, table)] = float(value)
    if not found:
        sys.exit(f"liberty_compare: no timing arcs in {path}")
    return found, directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    arguments = parser.parse_args()
    old, directions = arcs(arguments.old)
    new, _ = arcs(arguments.new)
    print(f"arcs: {len(old)} in {arguments.old}, {len(new)} in {arguments.new}")
    for key in sorted(set(old) ^ set(new)):
        print(f"only in {'the old' if key in old else 'the new'} file: {' '.join(key)}")
    changes = {key: new[key] - old[key] for key in set(old) & set(new)}
    largest = max(changes.items(), key=lambda item: abs(item[1]))
    for title, patterns, direction in GROUPS:
        values = [change for key, change in changes.items()
                  if any(fnmatch.fnmatchcase(key[0], pattern) for pattern in patterns)
                  and (direction is None or directions.get(key[0]) == direction)]
        if values:
            print(f"{title}: {min(values):+.2f} to {max(values):+.2f} ps over {len(values)} arcs")
        else:
            print(f"{title}: no arc")
    print(f"largest: {largest[1]:+.2f} ps at {' '.join(largest[0])}")


if __name__ == "__main__":
    main()
