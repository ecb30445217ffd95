#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

from used_spares import check_against, read_used_spares

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


class Failed(Exception):
    pass


def read_settings(path):
    """Plain `set name value` lines of a flow settings file; computed values are left out."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match or match.group(2).startswith("["):
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def setting(settings, name):
    if name not in settings:
        raise Failed(f"settings: {name} is missing")
    return settings[name]


def read_lef(paths):
    """Size, class and signal pin rectangles of every macro in the LEF files."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END (\S+)", body, re.M | re.S):
                if re.search(r"USE (POWER|GROUND)", pin.group(2)):
                    continue
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                if rects:
                    pins[pin.group(1)] = rects[0]
            macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                      "class": kind.group(1) if kind else "", "pins": pins}
    return macros


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status, "x": int(x) / units,
                                "y": int(y) / units, "orient": ORIENTATIONS[orient]}
        elif entry.strip():
            name = re.search(r"-\s+(\S+)", entry)
            raise Failed(f"def: component {name.group(1) if name else entry.strip()[:40]} is not placed")
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET.*?LAYER (\w+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          entry, re.S)
        if match and "USE SIGNAL" in entry:
            name, layer, _, x, y = match.groups()
            pins[name] = {"layer": layer, "x": int(x) / units, "y": int(y) / units}
        elif "USE SIGNAL" in entry:
            raise Failed(f"def: pin {entry.split()[1]} is not placed")
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    wire_layers = set()
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", special.group(1))) if special else set()
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "supply_layers": supply_layers}


def box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def transform(point, component, macros):
    """Point of a master in die coordinates, for the component's orientation."""
    x, y = point
    width, height = macros[component["master"]]["size"]
    x0, y0 = component["x"], component["y"]
    return {"R0": (x0 + x, y0 + y), "MY": (x0 + width - x, y0 + y), "MX": (x0 + x, y0 + height - y),
            "R180": (x0 + width - x, y0 + height - y), "R270": (x0 + y, y0 + width - x),
            "R90": (x0 + height - y, y0 + x), "MYR90": (x0 + y, y0 + x),
            "MXR90": (x0 + height - y, y0 + width - x)}[component["orient"]]


def pin_side(component, macros, patterns):
    """Edge of the placed macro that the signal pins matching patterns lie on."""
    left, bottom, right, top = box(component, macros)
    sides = set()
    for name, rect in macros[component["master"]]["pins"].items():
        if not any(fnmatch.fnmatchcase(name, p) for p in patterns):
            continue
        x, y = transform(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2), component, macros)
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        sides.add(min(distances, key=distances.get))
    return sides


def named_span(design, macros, targets, name):
    """Stretch of an edge given by the placed macros: the spine between the partition rows, the
    west block up to the east SRAM stack's east edge, or the stretch from that stack's west edge to
    the first partition column."""
    components = design["components"]
    blocks = [box(c, macros) for c in components.values() if c["master"] == targets["channels"]["block"]]
    stacks = sorted(box(c, macros) for c in components.values() if c["master"] == targets["spans"]["stack"])
    if not blocks or not stacks:
        raise Failed(f"pins: no partitions or SRAM stacks to place the {name} by")
    if name == "spine":
        return min(b[3] for b in blocks), max(b[1] for b in blocks)
    if name == "west_block":
        return design["die"][0], max(b[2] for b in stacks)
    if name == "spine_head":
        return stacks[-1][0], min(b[0] for b in blocks)
    raise Failed(f"pins: unknown span {name}")


def layer_number(name):
    return int(re.sub(r"\D", "", name))


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1


def overlap(a_low, a_high, b_low, b_high):
    return min(a_high, b_high) - max(a_low, b_low)


def check_channels(report, design, macros, block_master, limit):
    """Every gap that borders a block, to the nearest macro or die edge it faces."""
    components = design["components"]
    die = design["die"]
    boxes = {name: box(c, macros) for name, c in components.items()
             if macros[c["master"]]["class"] == "BLOCK"}
    for name in sorted(n for n, c in components.items() if c["master"] == block_master):
        left, bottom, right, top = boxes[name]
        gaps = {"west": left - die[0], "east": die[2] - right, "south": bottom - die[1], "north": die[3] - top}
        for other, (o_left, o_bottom, o_right, o_top) in boxes.items():
            if other == name:
                continue
            if overlap(bottom, top, o_bottom, o_top) > 0:
                if o_right <= left:
                    gaps["west"] = min(gaps["west"], left - o_right)
                if o_left >= right:
                    gaps["east"] = min(gaps["east"], o_left - right)
            if overlap(left, right, o_left, o_right) > 0:
                if o_top <= bottom:
                    gaps["south"] = min(gaps["south"], bottom - o_top)
                if o_bottom >= top:
                    gaps["north"] = min(gaps["north"], o_bottom - top)
        worst = max(gaps.values())
        report.item(f"channels/{name}", worst <= limit + 1e-6,
                    ", ".join(f"{side} {gap:.3f}" for side, gap in gaps.items()) + f" um (at most {limit})")


def check_keepouts(report, design, macros, halo):
    """No standard cell on a macro or within its halo."""
    blocks = [box(c, macros) for c in design["components"].values() if macros[c["master"]]["class"] == "BLOCK"]
    intruders = []
    for name, component in design["components"].items():
        if macros[component["master"]]["class"] == "BLOCK":
            continue
        cell = box(component, macros)
        for left, bottom, right, top in blocks:
            if (overlap(cell[0], cell[2], left - halo, right + halo) > 1e-6 and
                    overlap(cell[1], cell[3], bottom - halo, top + halo) > 1e-6):
                intruders.append(name)
                break
    report.item("keepouts", not intruders,
                f"{len(intruders)} cells within {halo} um of a macro" + (f", such as {intruders[:3]}" if intruders else ""))


def check_utilization(report, design, macros, core_margin_x, core_margin_y, target, tolerance):
    die = design["die"]
    core = (die[2] - die[0] - 2 * core_margin_x) * (die[3] - die[1] - 2 * core_margin_y)
    area = 0.0
    # Fill and decap cells take the rows that placement left, so a routed DEF is judged as placed.
    for component in design["components"].values():
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        left, bottom, right, top = box(component, macros)
        area += (right - left) * (top - bottom)
    percent = 100 * area / core
    report.item("utilization", abs(percent - target) <= tolerance,
                f"{percent:.1f} % of a {core:.0f} um2 core (target {target} +- {tolerance})")


def check_pins(report, design, name, patterns, side, low=None, high=None):
    die = design["die"]
    ports = [p for p in design["pins"] if any(fnmatch.fnmatchcase(p, pattern) for pattern in patterns)]
    wrong = []
    for port in ports:
        pin = design["pins"][port]
        on_edge = {"west": abs(pin["x"] - die[0]) < 0.2, "east": abs(pin["x"] - die[2]) < 0.2,
                   "south": abs(pin["y"] - die[1]) < 0.2, "north": abs(pin["y"] - die[3]) < 0.2}[side]
        along = pin["y"] if side in ("west", "east") else pin["x"]
        if not on_edge or (low is not None and along < low) or (high is not None and along > high):
            wrong.append(port)
    span = "" if low is None else f" between {low:.2f} and {high:.2f} um"
    report.item(f"pins/{name}", ports and not wrong,
                f"{len(ports) - len(wrong)} of {len(ports)} on the {side} edge{span}" +
                (f", not {wrong[:3]}" if wrong else ""))


def trace_chains(design, in_ports, out_ports, scan_pattern, excluded, repeaters, used=()):
    """Follow each chain from its input port through SI and QN to its output port, across the
    buffers and inverters that placement puts on chain nets."""
    components = design["components"]
    nets = design["nets"]
    output_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN" and pin in ("QN", "Y"):
                output_net[inst] = net
    port_net = {pin: net for net, connections in nets.items() for inst, pin in connections if inst == "PIN"}

    def reach(net):
        """Scan inputs and ports that a net reaches through repeaters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and any(fnmatch.fnmatchcase(components[inst]["master"], r) for r in repeaters):
                    if inst in output_net:
                        pending.append(output_net[inst])
        return found

    results = []
    for in_port, out_port in zip(in_ports, out_ports):
        net = port_net.get(in_port)
        flops = []
        reaches_out = False
        while net is not None:
            targets = reach(net)
            flop_inputs = [inst for inst, pin in targets if pin == "SI"]
            reaches_out = ("PIN", out_port) in targets
            if len(flop_inputs) != 1 or len(flops) > len(components):
                break
            flops.append(flop_inputs[0])
            net = output_net.get(flop_inputs[0])
        last_ok = bool(flops) and not fnmatch.fnmatchcase(flops[-1], excluded)
        results.append((in_port, out_port, flops, reaches_out, last_ok))
    # Spare flops are left out: their inputs are tied off until a metal-only change takes them.
    # Those that it has taken count as any other.
    total = sum(1 for name, c in components.items()
                if fnmatch.fnmatchcase(c["master"], scan_pattern) and (not name.startswith("spare_") or name in used))
    return results, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["part", "top"])
    parser.add_argument("--def", dest="def_file", help="placed DEF; default from the targets")
    parser.add_argument("--targets", help="targets file; default scripts/check_floorplan_LEVEL.toml")
    parser.add_argument("--unstitched", action="store_true",
                        help="the chains are not stitched yet: the chain items are reported as not judged")
    parser.add_argument("--used-spares", help="spare cells that a metal-only change has taken, one a line")
    options = parser.parse_args()

    targets = tomllib.loads(Path(options.targets or f"scripts/check_floorplan_{options.level}.toml").read_text())
    paths = targets["inputs"]
    settings = read_settings(paths["settings"])
    limits = tomllib.loads(Path(paths["limits"]).read_text())
    macros = read_lef([os.path.expandvars(p) for p in paths["lef"]])
    design = read_def(options.def_file or paths["def"])
    report = Report()

    missing = sorted({c["master"] for c in design["components"].values()} - set(macros))
    if missing:
        raise Failed(f"lef: no view of {missing[:5]}")

    used = {}
    if options.used_spares:
        used = read_used_spares(options.used_spares)
        check_against(used, {name: c["master"] for name, c in design["components"].items()}, options.used_spares)

    # outline
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    outline = targets["outline"]
    if "aspect" in outline:
        aspect = width / height
        report.item("outline", abs(aspect - outline["aspect"]) <= outline["tolerance"],
                    f"die {width:.3f} x {height:.3f} um, {aspect:.2f} to 1 (target {outline['aspect']} "
                    f"+- {outline['tolerance']} to 1)")
    else:
        report.item("outline", abs(width - outline["width"]) <= outline["tolerance"] and
                    abs(height - outline["height"]) <= outline["tolerance"],
                    f"die {width:.3f} x {height:.3f} um (target {outline['width']} x {outline['height']} "
                    f"+- {outline['tolerance']})")

    # utilization and keep-outs
    margin_x = float(settings.get("core_margin_x", settings.get("core_margin", "nan")))
    margin_y = float(settings.get("core_margin_y", settings.get("core_margin", "nan")))
    check_utilization(report, design, macros, margin_x, margin_y,
                      float(setting(settings, "utilization_target")),
                      float(setting(settings, "utilization_tolerance")))
    utilization = targets["utilization"]
    report.item("utilization/settings",
                abs(float(settings["utilization_target"]) - utilization["target"]) <= 1e-6 and
                float(settings["utilization_tolerance"]) <= utilization["tolerance"],
                f"flow aims at {settings['utilization_target']} +- {settings['utilization_tolerance']} "
                f"(target {utilization['target']} +- {utilization['tolerance']})")
    check_keepouts(report, design, macros, float(setting(settings, "macro_halo")))

    # channels
    if "channels" in targets:
        check_channels(report, design, macros, targets["channels"]["block"], targets["channels"]["max_um"])

    # macros: orientation and the side their pins face
    for rule in targets.get("macro", []):
        found = sorted(n for n, c in design["components"].items()
                       if fnmatch.fnmatchcase(c["master"], rule["master"]) and
                       fnmatch.fnmatchcase(n, rule.get("instance", "*")))
        if "ranks" in rule:
            found = [found[rank] for rank in rule["ranks"] if rank < len(found)]
        if len(found) != rule["count"]:
            report.item(f"macros/{rule['name']}", False, f"{len(found)} instances, expected {rule['count']}")
            continue
        for name in found:
            component = design["components"][name]
            faults = []
            if component["status"] not in ("FIXED", "FIRM"):
                faults.append(f"status {component['status']}")
            if "orientation" in rule and component["orient"] != rule["orientation"]:
                faults.append(f"orientation {component['orient']}, not {rule['orientation']}")
            sides = pin_side(component, macros, rule.get("pins", ["*"]))
            if "pins_face" in rule and sides != {rule["pins_face"]}:
                faults.append(f"pins face {sorted(sides)}, not {rule['pins_face']}")
            if "west_edge" in rule:
                left = box(component, macros)[0]
                if abs(left - die[0] - rule["west_edge"]) > 1e-3:
                    faults.append(f"west edge at {left:.3f}, not flush at {rule['west_edge']}")
            report.item(f"macros/{name}", not faults,
                        "; ".join(faults) or f"{component['orient']}, pins face {', '.join(sorted(sides))}")

    # pins
    for rule in targets.get("pins", []):
        patterns = setting(settings, rule["setting"]).split()
        low = high = None
        if "span" in rule:
            low, high = named_span(design, macros, targets, rule["span"])
        check_pins(report, design, rule["setting"], patterns, rule["side"], low, high)

    # routing layers
    routing = targets["routing"]
    signal_top = setting(settings, "signal_layers").split("-")[1]
    limit_top = limits.get("routing", {}).get("top_layer", routing.get("top_layer"))
    report.item("routing/signal_layers", signal_top == limit_top,
                f"flow routes signals up to {signal_top} (specification {limit_top})")
    above = sorted(l for l in design["wire_layers"] if layer_number(l) > layer_number(limit_top))
    report.item("routing/signal_wires", not above,
                f"no signal wire above {limit_top}" if not above else f"signal wires on {above}")
    supply_top = limits.get("routing", {}).get("top_supply_layer", routing.get("top_supply_layer"))
    supply = sorted(design["supply_layers"], key=layer_number)
    report.item("routing/supply_wires", bool(supply) and layer_number(supply[-1]) <= layer_number(supply_top) and
                supply[-1] == routing["supply_top_used"],
                f"supply grid on {', '.join(supply) or 'nothing'} (top {routing['supply_top_used']}, "
                f"at most {supply_top})")

    # scan chains
    scan = targets["scan"]
    chains = [int(c) for c in setting(settings, "scan_chains").split()]
    if len(chains) == 1 and scan.get("count_setting", False):
        chains = list(range(chains[0]))
    report.item("scan/settings", chains == scan["chains"], f"chains {chains} (target {scan['chains']})")
    if options.unstitched:
        print(f"NOT JUDGED  scan/chains: not stitched yet at this stage ({len(chains)} chains to come)")
    else:
        results, total = trace_chains(design, [f"scan_in[{c}]" for c in chains],
                                      [f"scan_out[{c}]" for c in chains], scan["flop"], scan["last_excluded"],
                                      scan.get("repeaters", ["BUF*", "INV*", "HB*"]), used)
        stitched = 0
        for in_port, out_port, flops, end_ok, last_ok in results:
            stitched += len(flops)
            report.item(f"scan/{in_port}", end_ok and last_ok and flops,
                        f"{len(flops)} flops to {out_port}" + ("" if end_ok else ", does not reach it") +
                        ("" if last_ok else ", ends on an excluded or missing flop"))
        report.item("scan/coverage", total > 0 and stitched == total, f"{stitched} of {total} scan flops in chains")
        if used:
            chained = {flop for _, _, flops, _, _ in results for flop in flops}
            used_flops = sorted(name for name, (master, _, _) in used.items()
                                if fnmatch.fnmatchcase(master, scan["flop"]))
            outside = [name for name in used_flops if name not in chained]
            report.item("scan/used_spares", not outside,
                        f"{len(used_flops) - len(outside)} of {len(used_flops)} used spare flops in chains"
                        + (f", not {outside[:5]}" if outside else ""))

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} items fail")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failed, OSError, KeyError, ValueError, AttributeError) as fault:
        print(f"FAIL  {type(fault).__name__}: {fault}")
        sys.exit(1)
