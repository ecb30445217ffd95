#!/usr/bin/env python3
"""Pins of the top's abstract in two releases: each pin's direction, layers and shapes, and the order
of the pins along each edge.

    lef_compare.py --old OLD/meq_top.lef --new NEW/meq_top.lef

Prints the pins that differ, one a line, and a closing line with the counts. Figures only, no verdict.
"""

import argparse
import re
import sys
from pathlib import Path


def pins(path):
    text = Path(path).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        sys.exit(f"lef_compare: no SIZE in {path}")
    found = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found_layer = re.match(r"\s*LAYER\s+(\S+)", line)
            if found_layer:
                layer = found_layer.group(1)
            rect = re.match(r"\s*RECT\s+([-\d.\s]+);", line)
            if rect:
                shapes.append((layer, tuple(round(float(value), 4) for value in rect.group(1).split())))
        found[match.group(1)] = (direction.group(1) if direction else None, tuple(sorted(shapes)))
    if not found:
        sys.exit(f"lef_compare: no pins in {path}")
    return found, (float(size.group(1)), float(size.group(2)))


def edge_order(found, size):
    """Pin names along each edge, in the order of their first shape's centre."""
    width, height = size
    edges = {}
    for name, (_, shapes) in found.items():
        if not shapes:
            continue
        x0, y0, x1, y1 = shapes[0][1]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        edges.setdefault(edge, []).append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    arguments = parser.parse_args()
    old, old_size = pins(arguments.old)
    new, new_size = pins(arguments.new)
    differing = 0
    for name in sorted(set(old) | set(new)):
        if name not in old or name not in new:
            print(f"only in {'the old' if name in old else 'the new'} abstract: {name}")
            differing += 1
        elif old[name] != new[name]:
            print(f"differs: {name}")
            differing += 1
    order_changes = [edge for edge in sorted(set(edge_order(old, old_size)) | set(edge_order(new, new_size)))
                     if edge_order(old, old_size).get(edge) != edge_order(new, new_size).get(edge)]
    for edge in order_changes:
        print(f"pin order differs on the {edge} edge")
    print(f"pins: {len(old)} old, {len(new)} new, {differing} differ; size {old_size} and {new_size}; "
          f"pin order {'the same on every edge' if not order_changes else 'differs on ' + ', '.join(order_changes)}")


if __name__ == "__main__":
    main()
