#!/usr/bin/env python3
"""Map the change onto named spare cells of the routed top.

The new flops take the free spare flops of the clusters nearest to the register block's interrupt
flops; each gate then takes the free spare of its kind in the cluster nearest to its load, loads
first, so that a gate follows the gate or flop that it feeds. Ties go to the lower cluster number, so
every run maps the same way. Writes the connections for the edit stage and the list of used spares.
"""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

SPARE_KIND = {"flop": "sdfh", "nand2": "nand2", "nor2": "nor2", "aoi22": "aoi22", "oai22": "oai22",
              "ao22": "ao22", "xor2": "xor2", "inv": "inv", "buf": "buf"}
OUTPUT_PIN = {"flop": "QN"}


def fail(message):
    sys.exit(f"map: {message}")


def read_places(def_path):
    text = Path(def_path).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"{def_path} has no COMPONENTS section")
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text[start:end]):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def read_net_pins(def_path, change):
    """The instances on each base net that the change taps, the clock leaf's and the loads' own."""
    wanted = {signal.split(":", 1)[1] for item in change["gate"] + change["flop"] for pin, signal in item.items()
              if isinstance(signal, str) and signal.startswith("base:")}
    wanted.update(clock.split(":", 1)[1] for clock in change["clocks"])
    text = Path(def_path).read_text()
    start = text.find("\nNETS ")
    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text[start:text.find("\nEND NETS", start)], re.M | re.S):
        if match.group(1) in wanted:
            pins[match.group(1)] = [instance.replace("\\", "") for instance, _ in
                                    re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0]) if instance != "PIN"]
    missing = wanted - set(pins)
    if missing:
        fail(f"the base has no net {sorted(missing)[0]}")
    return pins


def clock_of(point, change, net_pins, location):
    """The qualified hclk leaf with a sink nearest to a point, and that sink's distance."""
    return min((min(math.dist(point, location(sink)) for sink in net_pins[clock.split(":", 1)[1]]), clock)
               for clock in change["clocks"])[::-1]


def improve(used, change, places, free, net_pins):
    """Moves of single cells between clusters, and swaps of cells of one kind, that shorten the
    wiring: the half perimeter of each new net, and for each base net the way from the cell to its
    nearest pin. Taken best first, in a fixed order, until no move shortens it."""

    # A spare flop's output is its weakest driver, so its nets count three times.
    flop_weight = 3
    flop_outputs = {flop["QN"].split(":", 1)[1] for flop in change["flop"]}

    def location(name):
        return places[name][1:]

    def cost(assignment):
        total = 0.0
        nets = {}
        for name, _, _, _, item in assignment:
            point = location(name)
            for pin, signal in item.items():
                if not isinstance(signal, str) or ":" not in signal or pin in ("register", "kind", "load"):
                    continue
                kind, net = signal.split(":", 1)
                if kind == "eco":
                    nets.setdefault(net, []).append(point)
                else:
                    total += min(math.dist(point, location(other)) for other in net_pins[net] if other in places)
            if "load" in item:
                total += math.dist(point, location(item["load"].split("/")[0]))
            if "register" in item:
                total += clock_of(point, change, net_pins, location)[1]
        for net, points in nets.items():
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            total += (max(xs) - min(xs) + max(ys) - min(ys)) * (flop_weight if net in flop_outputs else 1)
        return total

    current = list(used)
    best = cost(current)
    for _ in range(100):
        choice = None
        for index, (name, master, cluster, role, item) in enumerate(current):
            kind = SPARE_KIND["flop" if "register" in item else item["kind"]]
            options = [(other, int(other.split("_")[1])) for cluster_free in free.values() for other in cluster_free.get(kind, [])]
            options += [(entry[0], entry[2]) for entry in current if entry[0] != name and entry[1] == master]
            for other, other_cluster in sorted(options):
                trial = list(current)
                swap = next((position for position, entry in enumerate(trial) if entry[0] == other), None)
                trial[index] = (other, master, other_cluster, role, item)
                if swap is not None:
                    entry = trial[swap]
                    trial[swap] = (name, entry[1], cluster, entry[3], entry[4])
                value = cost(trial)
                if value < best - 1e-6 and (choice is None or value < choice[0]):
                    choice = (value, trial, name, other)
        if choice is None:
            break
        best, trial, old, new = choice
        for cluster_free in free.values():
            for names in cluster_free.values():
                if new in names:
                    names[names.index(new)] = old
                    names.sort()
        current = trial
    return current


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the base's routed DEF")
    parser.add_argument("--tcl", required=True, help="connections for the edit stage")
    parser.add_argument("--used", required=True, help="the list of used spares")
    parser.add_argument("--limit", type=int, default=45, help="most spares the change may use")
    arguments = parser.parse_args()

    change = tomllib.loads(Path(arguments.change).read_text())
    places = read_places(arguments.def_path)

    # free spares by cluster and kind, each cluster at the mean of its cells
    free = {}
    cells_at = {}
    for name, (master, x, y) in places.items():
        found = re.fullmatch(r"spare_(\d+)_(sdfh|inv|buf|nand2|nor2|aoi22|oai22|ao22|xor2)\d?", name)
        if not found:
            continue
        cluster, kind = int(found.group(1)), found.group(2)
        free.setdefault(cluster, {}).setdefault(kind, []).append(name)
        cells_at.setdefault(cluster, []).append((x, y))
    if not free:
        fail(f"{arguments.def_path} has no spare cells")
    for kinds in free.values():
        for names in kinds.values():
            names.sort()
    center = {cluster: (sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells))
              for cluster, cells in cells_at.items()}

    def place_of(instance):
        if instance not in places:
            fail(f"the base has no instance {instance}")
        return places[instance][1:]

    def take(kind, point, role):
        choices = sorted((math.dist(center[cluster], point), cluster) for cluster in free
                         if free[cluster].get(SPARE_KIND[kind]))
        if not choices:
            fail(f"no free spare {SPARE_KIND[kind]} is left for {role}")
        cluster = choices[0][1]
        name = free[cluster][SPARE_KIND[kind]].pop(0)
        return name, cluster

    # flops first, nearest to the interrupt flops
    near = [place_of(name) for name in change["near"]]
    target = (sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near))
    used = []
    placed_signal = {}
    for flop in change["flop"]:
        name, cluster = take("flop", target, flop["register"])
        used.append((name, places[name][0], cluster, flop["register"], flop))
        placed_signal[flop["QN"]] = center[cluster]

    # gates, loads first: a gate's point is its base load's, or the mean of its new loads'
    gates = change["gate"]
    readers = {}
    for flop in change["flop"]:
        readers.setdefault(flop["D"], []).append(("flop", flop))
    for gate in gates:
        for pin, signal in gate.items():
            if re.fullmatch(r"[A-Z]\d?", pin) and pin != "Y":
                readers.setdefault(signal, []).append(("gate", gate))
    mapped = {}
    pending = list(gates)
    while pending:
        progress = False
        for gate in list(pending):
            if "load" in gate:
                point = place_of(gate["load"].split("/")[0])
            else:
                points = []
                for kind, reader in readers.get(gate["Y"], []):
                    if kind == "flop":
                        points.append(placed_signal[reader["QN"]])
                    elif id(reader) in mapped:
                        points.append(mapped[id(reader)])
                    else:
                        points = None
                        break
                if points is None:
                    continue
                if not points:
                    fail(f"{gate['Y']} has no reader")
                point = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            name, cluster = take(gate["kind"], point, gate["Y"])
            used.append((name, places[name][0], cluster, gate["Y"].split(":", 1)[1], gate))
            mapped[id(gate)] = center[cluster]
            pending.remove(gate)
            progress = True
        if not progress:
            fail("the gates form a loop without a flop")
    if len(used) > arguments.limit:
        fail(f"the change takes {len(used)} spares, more than {arguments.limit}")
    net_pins = read_net_pins(arguments.def_path, change)
    used = improve(used, change, places, free, net_pins)

    # connections for the edit stage, in the change file's order
    order = {id(item): index for index, item in enumerate(change["flop"] + gates)}
    used.sort(key=lambda entry: order[id(entry[4])])
    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# written by flow/eco/map.py from {arguments.change}\n")
        tcl.write(f"set eco_chain_after {{{change['chain_after']}}}\n")
        tcl.write("set eco_flops {\n")
        for name, master, cluster, role, item in used:
            if item in change["flop"]:
                clock = clock_of(places[name][1:], change, net_pins, lambda instance: places[instance][1:])[0]
                tcl.write(f"    {{{name} {{{item['register']}}} {{D {item['D']} QN {item['QN']} CLK {clock}}}}}\n")
        tcl.write("}\nset eco_gates {\n")
        for name, master, cluster, role, item in used:
            if item in gates:
                pins = " ".join(f"{pin} {signal}" for pin, signal in item.items() if re.fullmatch(r"[A-Z]\d?", pin))
                tcl.write(f"    {{{name} {{{pins}}} {{{item.get('load', '')}}}}}\n")
        tcl.write("}\n")
    with open(arguments.used, "w") as listing:
        listing.write(f"# spares used by the metal-only change; written by flow/eco/map.py from {arguments.change}\n")
        listing.write("# instance master cluster role\n")
        for name, master, cluster, role, item in sorted(used, key=lambda entry: (entry[2], entry[0])):
            listing.write(f"{name} {master} {cluster} {role}\n")
    clusters = sorted({entry[2] for entry in used})
    print(f"map: {len(used)} spares in clusters {', '.join(map(str, clusters))}")


if __name__ == "__main__":
    main()
