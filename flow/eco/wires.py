#!/usr/bin/env python3
"""Wiring of the metal-only change, routed without touching any other wire.

wires.py scratch --def MAPPED.def --routes ROUTES.txt --lef TECH.lef [--lef CELLS.lef ...] --out SCRATCH.def
    A DEF for the router that holds only the nets to route. Every other wire and via in reach is a
    routing blockage, so that the router keeps its spacing from them and can move none. A base net that
    only gains pins is routed as a branch: its new pins and a port drawn on its own wire nearest to
    them (the joint), the net's metal on that layer that meets the wire, as drawn.

wires.py splice --def MAPPED.def --routed ROUTED.def --routes ROUTES.txt --out FINAL.def
    The mapped DEF with the routed wiring: whole for new and rerouted nets, added to the old wiring for
    branches, less what the branch drew over the old wiring. Nothing else changes.
"""

import argparse
import math
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"wires: {message}")


# ---------------------------------------------------------------- LEF

def read_lef(paths):
    widths, vias, sizes, cut_layers = {}, {}, {}, set()
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            kind = re.search(r"TYPE\s+(\w+)", match.group(2))
            if kind and kind.group(1) == "ROUTING":
                width = re.search(r"^\s*WIDTH\s+([\d.]+)", match.group(2), re.M)
                widths[match.group(1)] = round(float(width.group(1)) * 1000)
            elif kind and kind.group(1) == "CUT":
                cut_layers.add(match.group(1))
        for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", text, re.M | re.S):
            shapes = []
            layer = None
            for line in match.group(2).splitlines():
                found = re.match(r"\s*LAYER\s+(\S+)", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
                if found and layer:
                    shapes.append((layer, *[round(float(value) * 1000) for value in found.groups()]))
            vias[match.group(1)] = shapes
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    return widths, vias, sizes, cut_layers


# ---------------------------------------------------------------- DEF

def sections(text):
    """Start and end offsets of each DEF section by its keyword."""
    found = {}
    for match in re.finditer(r"^(VIAS|NONDEFAULTRULES|REGIONS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|GROUPS)\s+\d+\s*;", text, re.M):
        end = text.index(f"\nEND {match.group(1)}", match.end())
        found[match.group(1)] = (match.start(), end + len(f"\nEND {match.group(1)}") + 1)
    return found


def def_vias(text, span):
    vias = {}
    if span is None:
        return vias
    for entry in text[span[0]:span[1]].split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        shapes = [(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in
                  re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*CUTSPACING\s+(\d+)\s+(\d+).*"
                         r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)(?:.*ROWCOL\s+(\d+)\s+(\d+))?", entry, re.S)
        if rule:
            cut_x, cut_y, bottom, cut, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
            rows, columns = int(rows or 1), int(columns or 1)
            width = int(columns) * int(cut_x) + (columns - 1) * int(space_x)
            height = rows * int(cut_y) + (rows - 1) * int(space_y)
            shapes.append((bottom, -width // 2 - int(bottom_x), -height // 2 - int(bottom_y), width // 2 + int(bottom_x), height // 2 + int(bottom_y)))
            shapes.append((top, -width // 2 - int(top_x), -height // 2 - int(top_y), width // 2 + int(top_x), height // 2 + int(top_y)))
            shapes.append((cut, -width // 2, -height // 2, width // 2, height // 2))
        vias[name.group(1)] = shapes
    return vias


def ndr_widths(text, span):
    rules = {}
    if span is None:
        return rules
    for entry in text[span[0]:span[1]].split("\n    - ")[1:]:
        name = entry.split()[0]
        rules[name] = {layer: int(width) for layer, width in re.findall(r"LAYER\s+(\S+)\s+WIDTH\s+(\d+)", entry)}
    return rules


def split_nets(body):
    """Entries of a NETS section body: (name, text including the closing ';')."""
    entries = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.M | re.S):
        entries.append((match.group(1), match.group(0)))
    return entries


def wiring_shapes(entry, widths, vias, rules, cut_layers):
    """Every rectangle of a regular net's wiring, as (layer, x1, y1, x2, y2)."""
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
    rule = rules.get(rule.group(1), {}) if rule else {}
    routed = re.search(r"\+\s*(?:ROUTED|FIXED|COVER)\s(.*)", entry, re.S)
    if not routed:
        return []
    text = re.sub(r"\+\s*(USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY)\s+\S+", " ", routed.group(1)).rstrip(" ;\n")
    shapes = []
    for path in re.split(r"\bNEW\b", text):
        tokens = re.findall(r"\(\s*[^)]*\)|[A-Za-z_][\w\[\]]*", path)
        if not tokens:
            continue
        layer = tokens[0]
        width = rule.get(layer, widths.get(layer))
        taper = False
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER",):
                taper = True
                width = widths.get(layer)
            elif token == "TAPERRULE" or token == "STYLE" or token == "MASK":
                index += 1
            elif token == "VIRTUAL":
                index += 1
                last = None
            elif token == "RECT":
                numbers = list(map(int, re.findall(r"-?\d+", tokens[index + 1])))
                index += 1
                shapes.append((layer, last[0] + numbers[0], last[1] + numbers[1], last[0] + numbers[2], last[1] + numbers[3]))
            elif token.startswith("("):
                values = token.strip("()").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y, extension)
                if last is not None:
                    start_extension = width // 2 if last[2] is None else last[2]
                    end_extension = width // 2 if extension is None else extension
                    if last[1] == y:
                        low, high = sorted(((last[0], start_extension), (x, end_extension)))
                        shapes.append((layer, low[0] - low[1], y - width // 2, high[0] + high[1], y + width // 2))
                    elif last[0] == x:
                        low, high = sorted(((last[1], start_extension), (y, end_extension)))
                        shapes.append((layer, x - width // 2, low[0] - low[1], x + width // 2, high[0] + high[1]))
                    else:
                        fail(f"a diagonal wire in {entry[:80]!r}")
                last = point
            else:
                if token not in vias:
                    fail(f"no via {token}")
                for via_layer, x1, y1, x2, y2 in vias[token]:
                    shapes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                other = {shape[0] for shape in vias[token]} - {layer} - set(cut_layers)
                if len(other) == 1:
                    layer = other.pop()
                    width = rule.get(layer, widths.get(layer))
            index += 1
    return shapes


def pin_list(entry):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])


def read_routes(path):
    routes = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words:
            routes[words[1]] = (words[0], words[2:])
    if not routes:
        fail(f"{path} lists no net")
    return routes


def component_places(text, span, sizes):
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             text[span[0]:span[1]]):
        width, height = sizes.get(match.group(2), (0, 0))
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)), int(match.group(4))
        places[match.group(1)] = (x, y, x + width, y + height)
    return places


def scratch(arguments):
    widths, vias, sizes, cut_layers = read_lef(arguments.lef)
    text = Path(arguments.def_path).read_text()
    parts = sections(text)
    vias.update(def_vias(text, parts.get("VIAS")))
    rules = ndr_widths(text, parts.get("NONDEFAULTRULES"))
    routes = read_routes(arguments.routes)
    places = component_places(text, parts["COMPONENTS"], sizes)
    nets = dict(split_nets(text[parts["NETS"][0]:parts["NETS"][1]].split(";", 1)[1]))
    missing = [name for name in routes if name not in nets]
    if missing:
        fail(f"the mapped DEF has no net {missing[0]}")

    # each net to route, as the router sees it
    routed_entries = []
    joints = []
    kept_out = {}
    reach = []
    for name, (kind, new_pins) in sorted(routes.items()):
        entry = nets[name]
        head = entry.split("+", 1)
        attributes = " ".join(re.findall(r"\+\s*(?:USE|NONDEFAULTRULE)\s+\S+", entry))
        pins = pin_list(entry)
        if kind == "branch":
            new = [tuple(pin.replace("\\", "").rsplit("/", 1)) for pin in new_pins]
            new_names = {instance for instance, _ in new}
            pins = [pin for pin in pins if (pin[0].replace("\\", ""), pin[1]) in new]
            if len(pins) != len(new):
                fail(f"branch {name} lacks a new pin in the mapped DEF")
            points = [places[instance] for instance, _ in pins]
            middle = (sum((box[0] + box[2]) / 2 for box in points) / len(points), sum((box[1] + box[3]) / 2 for box in points) / len(points))

            # the branch joins the net's own wire nearest to the new pins, on a layer that it may use
            def distance(shape):
                _, x1, y1, x2, y2 = shape
                return math.hypot(max(x1 - middle[0], 0, middle[0] - x2), max(y1 - middle[1], 0, middle[1] - y2))
            candidates = [shape for shape in wiring_shapes(entry, widths, vias, rules, cut_layers)
                          if shape[0] in arguments.join_layers and max(shape[3] - shape[1], shape[4] - shape[2]) >= arguments.join_length * 1000]
            if not candidates:
                fail(f"branch {name} has no wire to join on {', '.join(arguments.join_layers)}")
            # M2 runs among the cells' pins, so a joint there counts as farther away.
            joint = min(candidates, key=lambda shape: (distance(shape) + (arguments.join_penalty * 1000 if shape[0] == "M2" else 0),
                                                       -max(shape[3] - shape[1], shape[4] - shape[2]), shape))
            # The joint is that wire with the net's metal on its layer that meets it, as drawn, so
            # that the router finds no end or corner there that the real wire lacks. The rest of the
            # net stays a blockage, to the branch as to every other net.
            layer = joint[0]
            own = [shape for shape in wiring_shapes(entry, widths, vias, rules, cut_layers) if shape[0] == layer]
            joined = {joint}
            grown = True
            while grown:
                grown = False
                for shape in own:
                    if shape not in joined and any(shape[1] <= other[3] and shape[3] >= other[1] and shape[2] <= other[4]
                                                   and shape[4] >= other[2] for other in joined):
                        joined.add(shape)
                        grown = True
            kept_out[name] = joined
            _, x1, y1, x2, y2 = joint
            center_x, center_y = (x1 + x2) // 2, (y1 + y2) // 2
            ports = " ".join(f"+ LAYER {layer} ( {a - center_x} {b - center_y} ) ( {c - center_x} {d - center_y} )"
                             for _, a, b, c, d in sorted(joined))
            joints.append(f"    - {name}.joint + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                          f"      + PORT {ports} + FIXED ( {center_x} {center_y} ) N ;")
            reach.append((x1, y1, x2, y2))
            pins = pins + [("PIN", f"{name}.joint")]
        for instance, _ in pins:
            if instance != "PIN":
                reach.append(places[instance])
        routed_entries.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + f" {attributes} ;")

    # blockages: every other wire and via within reach, and a branch's own ones but its joint
    margin = arguments.margin * 1000
    window = (min(box[0] for box in reach) - margin, min(box[1] for box in reach) - margin,
              max(box[2] for box in reach) + margin, max(box[3] for box in reach) + margin)
    blockages = []
    for name, entry in nets.items():
        if name in routes and routes[name][0] != "branch":
            continue
        for layer, x1, y1, x2, y2 in wiring_shapes(entry, widths, vias, rules, cut_layers):
            if x2 < window[0] or x1 > window[2] or y2 < window[1] or y1 > window[3]:
                continue
            if (layer, x1, y1, x2, y2) in kept_out.get(name, ()):
                continue
            blockages.append(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
    # Ports of nets that are not routed here would meet their own wires' blockages: their shapes are
    # blockages too.
    kept_pins = []
    pins_text = text[parts["PINS"][0]:parts["PINS"][1]]
    for entry in pins_text.split("\n", 1)[1].rsplit("END PINS", 1)[0].split(";"):
        if not entry.strip():
            continue
        net = re.search(r"\+\s*NET\s+(\S+)", entry)
        if net and net.group(1) in routes:
            kept_pins.append(entry)
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        for layer, x1, y1, x2, y2 in re.findall(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            if not place or place.group(3) != "N":
                fail(f"port {entry.split()[1]} is not placed north up")
            x, y = int(place.group(1)), int(place.group(2))
            blockages.append(f"    - LAYER {layer} RECT ( {x + int(x1)} {y + int(y1)} ) ( {x + int(x2)} {y + int(y2)} ) ;")
    old_blockages = text[parts["BLOCKAGES"][0]:parts["BLOCKAGES"][1]].splitlines()[1:-1] if "BLOCKAGES" in parts else []
    blockages = old_blockages + blockages

    # the scratch DEF: header, vias, rules, components, pins, blockages, supplies and the nets to route
    keep = ["VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS"]
    first = min(span[0] for span in parts.values())
    output = [text[:first]]
    for key in keep:
        if key == "PINS":
            output.append(f"PINS {len(kept_pins) + len(joints)} ;\n" + "".join(pin + ";\n" for pin in kept_pins)
                          + "".join(joint + "\n" for joint in joints) + "END PINS\n")
        elif key in parts:
            output.append(text[parts[key][0]:parts[key][1]])
    output.append(f"BLOCKAGES {len(blockages)} ;\n" + "\n".join(blockages) + "\nEND BLOCKAGES\n")
    output.append(text[parts["SPECIALNETS"][0]:parts["SPECIALNETS"][1]])
    output.append(f"NETS {len(routed_entries)} ;\n" + "\n".join(routed_entries) + "\nEND NETS\n")
    output.append("END DESIGN\n")
    Path(arguments.out).write_text("".join(output))
    print(f"wires: {len(routed_entries)} nets to route, {len(blockages) - len(old_blockages)} held shapes and ports in "
          f"({window[0] / 1000:.1f} {window[1] / 1000:.1f}) to ({window[2] / 1000:.1f} {window[3] / 1000:.1f}) um")


def wiring_elements(wiring):
    """A regular net's wiring as single segments, vias and patches: (kind, layer, point, end, taper),
    where taper marks a path drawn at the layer's default width on a net with a wider rule."""
    elements = []
    text = re.sub(r"\+\s*(USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY)\s+\S+", " ", wiring)
    for path in re.split(r"\bNEW\b|\+\s*ROUTED\b", text)[1:]:
        tokens = re.findall(r"\(\s*[^)]*\)|[A-Za-z_][\w\[\]]*", path)
        if not tokens:
            continue
        layer = tokens[0]
        taper = False
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                taper = True
            elif token == "RECT":
                elements.append(("rect", layer, last, tokens[index + 1], taper))
                index += 1
            elif token.startswith("("):
                values = token.strip("()").split()
                if len(values) > 2:
                    fail(f"a wire end with its own extension in {path[:60]!r}")
                point = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                if last is not None:
                    elements.append(("segment", layer, last, point, taper))
                last = point
            elif token in ("MASK", "STYLE", "TAPERRULE", "VIRTUAL"):
                fail(f"{token} in a routed branch")
            else:
                elements.append(("via", layer, last, token, taper))
            index += 1
    return elements


def clean_branch(old_wiring, new_wiring):
    """The new wiring less what lies on the old: segments cut where they run along an old segment
    of their layer and line, and patches dropped where an old segment covers their point. The
    router draws over the joint it was given, and such doubled wires make loops that extraction
    reads as an open net."""
    covered = {}
    for kind, layer, start, end, _ in wiring_elements(old_wiring):
        if kind == "segment" and start != end:
            if start[0] == end[0]:
                covered.setdefault((layer, "x", start[0]), []).append(tuple(sorted((start[1], end[1]))))
            else:
                covered.setdefault((layer, "y", start[1]), []).append(tuple(sorted((start[0], end[0]))))

    def on_old(layer, point):
        return any(low <= point[1] <= high for low, high in covered.get((layer, "x", point[0]), ())) or \
            any(low <= point[0] <= high for low, high in covered.get((layer, "y", point[1]), ()))

    pieces = []
    for kind, layer, start, end, taper in wiring_elements(new_wiring):
        layer_text = f"{layer} TAPER" if taper else layer
        if kind == "segment":
            axis, across, along = ("x", start[0], sorted((start[1], end[1]))) if start[0] == end[0] else \
                ("y", start[1], sorted((start[0], end[0])))
            spans = [along]
            for low, high in sorted(covered.get((layer, axis, across), ())):
                spans = [piece for span in spans for piece in
                         ([(span[0], min(span[1], low)), (max(span[0], high), span[1])] if low < span[1] and high > span[0] else [span])
                         if piece[1] > piece[0]]
            for low, high in spans:
                first, second = ((across, low), (across, high)) if axis == "x" else ((low, across), (high, across))
                pieces.append(f"NEW {layer_text} ( {first[0]} {first[1]} ) ( {second[0]} {second[1]} )")
        elif kind == "via":
            pieces.append(f"NEW {layer_text} ( {start[0]} {start[1]} ) {end}")
        elif not on_old(layer, start):
            pieces.append(f"NEW {layer_text} ( {start[0]} {start[1]} ) RECT {end}")
    return "\n      ".join(pieces)


def splice(arguments):
    text = Path(arguments.def_path).read_text()
    parts = sections(text)
    routes = read_routes(arguments.routes)
    routed_text = Path(arguments.routed).read_text()
    routed_parts = sections(routed_text)
    routed = dict(split_nets(routed_text[routed_parts["NETS"][0]:routed_parts["NETS"][1]].split(";", 1)[1]))
    body_start, body_end = parts["NETS"]
    body = text[body_start:body_end]
    changed = 0

    def rewrite(match):
        nonlocal changed
        name = match.group(1)
        if name not in routes:
            return match.group(0)
        if name not in routed:
            fail(f"the router's DEF has no net {name}")
        wiring = re.search(r"(\+\s*ROUTED\s.*?)\s*;\s*$", routed[name], re.S)
        if not wiring:
            fail(f"the router left {name} without wires")
        entry = match.group(0).rstrip().rstrip(";").rstrip()
        new = wiring.group(1)
        if routes[name][0] == "branch":
            if not re.search(r"\+\s*ROUTED\s", entry):
                fail(f"branch {name} has no old wiring")
            new = clean_branch(entry, new)
        elif re.search(r"\+\s*ROUTED\s", entry):
            fail(f"{name} is to be routed whole but still has wires")
        changed += 1
        return f"{entry}\n      {new} ;\n"

    body = re.sub(r"^\s*-\s+(\S+)(.*?);\s*$\n?", rewrite, body, flags=re.M | re.S)
    if changed != len(routes):
        fail(f"{changed} of {len(routes)} nets spliced")
    Path(arguments.out).write_text(text[:body_start] + body + text[body_end:])
    print(f"wires: {changed} nets spliced into {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("scratch")
    first.add_argument("--def", dest="def_path", required=True)
    first.add_argument("--routes", required=True)
    first.add_argument("--lef", action="append", required=True)
    first.add_argument("--margin", type=float, default=10.0, help="um around the pins to route")
    first.add_argument("--join-layers", nargs="+", default=["M2", "M3", "M4"], help="layers on which a branch may join its net")
    first.add_argument("--join-length", type=float, default=0.5, help="shortest wire, in um, that a branch may join")
    first.add_argument("--join-penalty", type=float, default=3.0, help="um added to the distance of a joint on M2")
    first.add_argument("--out", required=True)
    second = commands.add_parser("splice")
    second.add_argument("--def", dest="def_path", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--routes", required=True)
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"scratch": scratch, "splice": splice}[arguments.command](arguments)


if __name__ == "__main__":
    main()
