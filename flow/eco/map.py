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

    # connections for the edit stage, in the change file's order
    order = {id(item): index for index, item in enumerate(change["flop"] + gates)}
    used.sort(key=lambda entry: order[id(entry[4])])
    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# written by flow/eco/map.py from {arguments.change}\n")
        tcl.write(f"set eco_clock {{{change['clock']}}}\n")
        tcl.write(f"set eco_chain_after {{{change['chain_after']}}}\n")
        tcl.write("set eco_flops {\n")
        for name, master, cluster, role, item in used:
            if item in change["flop"]:
                tcl.write(f"    {{{name} {{{item['register']}}} {{D {item['D']} QN {item['QN']}}}}}\n")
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
