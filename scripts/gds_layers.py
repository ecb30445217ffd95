#!/usr/bin/env python3
"""Layers whose shapes differ between two GDS files of one top, named by the kit's layer map; a
metal-only change may differ on metal and via layers alone.
    gds_layers.py --base BASE.gds --eco ECO.gds --layers KIT.lyp [--top meq_top]"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    print(f"FAIL  gds layers: no klayout module in {sys.executable}")
    sys.exit(1)

METAL_OR_VIA = re.compile(r"^(M[1-9]|V[0-8])$")


def fail(message):
    print(f"FAIL  gds layers: {message}")
    sys.exit(1)


def read_layer_names(path):
    """(layer, datatype) to the kit's name, such as M2 drawing, from a KLayout layer properties file."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as fault:
        fail(f"cannot read the layer map {path}: {fault}")
    names = {}
    for entry in root.iter("properties"):
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", entry.findtext("source") or "")
        name = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(.+?)\s*", entry.findtext("name") or "")
        if source and name and source.group(1, 2) == name.group(1, 2):
            names[(int(source.group(1)), int(source.group(2)))] = name.group(3)
    if not any(METAL_OR_VIA.match(name.split()[0]) for name in names.values()):
        fail(f"{path} names no metal or via layer")
    return names


def read_gds(path, top_name):
    if not Path(path).is_file():
        fail(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as fault:
        fail(f"cannot read {path}: {fault}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    others = sorted(cell.name for cell in layout.top_cells() if cell.name != top_name)
    if others:
        fail(f"{path} holds top cells beside {top_name}: {others[:5]}")
    return layout, top


def reachable(layout, top):
    return {layout.cell(index).name: layout.cell(index) for index in [top.cell_index()] + list(top.called_cells())}


def layer_indexes(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def placements(cell):
    """Every placement of a child cell, arrays taken apart: (child, x, y, angle, mirrored, magnification)."""
    found = Counter()
    for instance in cell.each_inst():
        name = instance.cell.name
        for trans in instance.cell_inst.each_cplx_trans():
            found[(name, trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag)] += 1
    return found


def own_shapes_differ(cell_a, index_a, cell_b, index_b):
    """The cell's own shapes on one layer, outside its children, differ in area or in texts."""
    shapes_a = cell_a.shapes(index_a) if index_a is not None else db.Shapes()
    shapes_b = cell_b.shapes(index_b) if index_b is not None else db.Shapes()
    if shapes_a.is_empty() and shapes_b.is_empty():
        return False
    if not (db.Region(shapes_a) ^ db.Region(shapes_b)).is_empty():
        return True
    texts = [sorted((shape.text_string, shape.text_pos.x, shape.text_pos.y) for shape in shapes.each(db.Shapes.STexts))
             for shapes in (shapes_a, shapes_b)]
    return texts[0] != texts[1]


def drawn_layers(cell, layers):
    """The layers on which a cell and its children draw anything."""
    return {key for key, index in layers.items() if not cell.bbox(index).empty()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--top", default="meq_top")
    arguments = parser.parse_args()

    names = read_layer_names(arguments.layers)
    base, base_top = read_gds(arguments.base, arguments.top)
    eco, eco_top = read_gds(arguments.eco, arguments.top)
    if abs(base.dbu - eco.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} um in {arguments.base}, {eco.dbu} um in {arguments.eco}")

    # Cells are matched by name under the top. A layer differs where a cell's own shapes on it
    # differ, or where a child placement differs and the child draws on it. Every difference of
    # the flattened top shows in one of the two, and a placement taken as a whole may name more
    # layers than the flattened shapes would.
    base_layers = layer_indexes(base)
    eco_layers = layer_indexes(eco)
    base_cells = reachable(base, base_top)
    eco_cells = reachable(eco, eco_top)
    causes = defaultdict(list)
    subtree = {}
    for name in sorted(base_cells.keys() & eco_cells.keys()):
        base_cell, eco_cell = base_cells[name], eco_cells[name]
        for key in sorted(base_layers.keys() | eco_layers.keys()):
            if own_shapes_differ(base_cell, base_layers.get(key), eco_cell, eco_layers.get(key)):
                causes[key].append(f"shapes of {name}")
        base_placements, eco_placements = placements(base_cell), placements(eco_cell)
        if base_placements == eco_placements:
            continue
        changed = defaultdict(lambda: [0, 0])
        for side, layout, cells, layers, own, other in ((0, base, base_cells, base_layers, base_placements, eco_placements),
                                                         (1, eco, eco_cells, eco_layers, eco_placements, base_placements)):
            for placement, count in (own - other).items():
                child = placement[0]
                changed[child][side] += count
                if (side, child) not in subtree:
                    subtree[(side, child)] = drawn_layers(cells[child], layers)
                for key in subtree[(side, child)]:
                    if f"placements of {child} in {name}" not in causes[key]:
                        causes[key].append(f"placements of {child} in {name}")
        listed = sorted(changed.items())
        print(f"gds layers: placements in {name} differ: "
              + ", ".join(f"{child} {gone} removed and {added} added" for child, (gone, added) in listed[:6])
              + (f" and {len(listed) - 6} more cells" if len(listed) > 6 else ""))

    def label(key):
        return f"{names.get(key, 'unnamed in the kit')} {key[0]}/{key[1]}"

    wrong = []
    for key in sorted(causes):
        name = names.get(key, "")
        allowed = bool(name) and bool(METAL_OR_VIA.match(name.split()[0]))
        if not allowed:
            wrong.append(key)
        print(f"gds layers: {label(key)} differs ({'metal or via' if allowed else 'neither metal nor via'}): "
              + ", ".join(causes[key][:4]) + (f" and {len(causes[key]) - 4} more" if len(causes[key]) > 4 else ""))

    compared = f"{arguments.eco} against {arguments.base} under {arguments.top}"
    if not causes:
        print(f"PASS  gds layers: {compared}: no layer differs")
    elif not wrong:
        counted = "1 layer differs" if len(causes) == 1 else f"{len(causes)} layers differ"
        print(f"PASS  gds layers: {compared}: {counted}, all metal or via ("
              + ", ".join(label(key) for key in sorted(causes)) + ")")
    else:
        print(f"FAIL  gds layers: {compared}: {len(wrong)} of {len(causes)} differing layers are neither metal nor via ("
              + ", ".join(label(key) for key in wrong) + ")")
        sys.exit(1)


if __name__ == "__main__":
    main()
