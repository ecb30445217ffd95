"""Verdict on the read-back of the hand-off views: the logs of handoff-check against the sign-off
reports of both levels. Prints one line a figure and PASS or FAIL at the end."""
import argparse
import json
import re
import sys
from pathlib import Path

from readback import WAIVED_PORTS

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True, type=Path)
parser.add_argument("--top-signoff", required=True, type=Path)
parser.add_argument("--part-signoff", required=True, type=Path)
parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
arguments = parser.parse_args()

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS  {text}")


def read(path):
    if not path.is_file():
        miss(f"no {path}")
        return ""
    return path.read_text(errors="replace")


def figures(path):
    try:
        return json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        miss(f"no figures in {path}: {error}")
        return {}


# worst slacks against sign-off
signoff = {"meq_top": figures(arguments.top_signoff), "meq_part": figures(arguments.part_signoff)}
print(f"{'level':9} {'mode':5} {'corner':6} {'setup':>8} {'sign-off':>8} {'hold':>8} {'sign-off':>8}  (ps)")
for level in ("meq_top", "meq_part"):
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            log = arguments.work / f"timing_{level}_{mode}_{corner.lower()}.log"
            found = re.search(rf"^HANDOFF slack {level} {mode} {corner} setup (\S+) hold (\S+)$", read(log), re.M)
            keys = [f"{side}_slack_{mode}_{corner}_ns" for side in ("setup", "hold")]
            if not found:
                miss(f"{log}: no slack line")
                continue
            if not all(key in signoff[level] for key in keys):
                miss(f"{level} {mode} {corner}: no sign-off figure {keys}")
                continue
            ours = [float(value) for value in found.groups()]
            theirs = [signoff[level][key] * 1000 for key in keys]
            print(f"{level:9} {mode:5} {corner:6} {ours[0]:8.2f} {theirs[0]:8.2f} {ours[1]:8.2f} {theirs[1]:8.2f}")
            for side, mine, signed in zip(("setup", "hold"), ours, theirs):
                if abs(mine - signed) > arguments.tolerance:
                    miss(f"{level} {mode} {corner} {side}: {mine:.2f} ps against sign-off's {signed:.2f} ps")


# port timing of the top's Liberty against the session with the netlist
def port_slacks(path):
    slacks = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        try:
            slacks[(fields[0], fields[1])] = float(fields[2])
        except (IndexError, ValueError):
            miss(f"{path}:{number}: unread line {line!r}")
    return slacks


for corner in ("ss", "tt", "ff"):
    session = port_slacks(arguments.work / f"ports_session_{corner}.txt")
    model = port_slacks(arguments.work / f"ports_model_{corner}.txt")
    if not session or not model:
        miss(f"{corner.upper()}: no port slacks to compare")
        continue
    for key in sorted(set(session) ^ set(model)):
        if key not in WAIVED_PORTS:
            miss(f"{corner.upper()}: {key[0]} {key[1]} is timed {'only with the netlist' if key in session else 'only with the Liberty model'}")
    gaps = sorted(((model[key] - session[key], key) for key in set(session) & set(model) if key not in WAIVED_PORTS),
                  key=lambda item: -abs(item[0]))
    gap, (port, side) = gaps[0]
    print(f"Liberty {corner.upper()}: {len(gaps)} port sides, largest gap {gap:+.2f} ps ({port} {side}); "
          f"{sum(abs(value) > 2 for value, _ in gaps)} over 2 ps")
    for key, reason in WAIVED_PORTS.items():
        if key in session and key in model:
            print(f"Liberty {corner.upper()}: {key[0]} {key[1]} not compared ({model[key] - session[key]:+.1f} ps): {reason}")
    for gap, (port, side) in gaps:
        if abs(gap) > arguments.tolerance:
            miss(f"Liberty {corner.upper()}: {port} {side} {gap:+.2f} ps from the session")


# abstracts, netlists and GDS
views = read(arguments.work / "views.log")
gds = read(arguments.work / "gds.log")
lef_size = {name: tuple(map(float, size)) for name, *size in re.findall(r"^HANDOFF lef (\S+) size (\S+) (\S+) pins", views, re.M)}
gds_size = re.search(r"^HANDOFF gds meq_top size (\S+) (\S+) against", gds, re.M)
if "meq_top" not in lef_size or not gds_size:
    miss("no size of the top in the LEF or GDS read-back")
elif any(abs(a - b) > 0.001 for a, b in zip(lef_size["meq_top"], map(float, gds_size.groups()))):
    miss(f"top LEF size {lef_size['meq_top']} against GDS {gds_size.groups()}")
else:
    print(f"Top LEF and GDS: {lef_size['meq_top'][0]:.3f} x {lef_size['meq_top'][1]:.3f} um")

shapes = re.search(r"^HANDOFF lef meq_top shapes (.*)$", views, re.M)
obstructions = re.search(r"^HANDOFF lef meq_top obstructions (.*)$", views, re.M)
if not shapes or not obstructions:
    miss("no pin shapes or obstructions of the top LEF")
else:
    layers = dict(item.rsplit(":", 1) for item in shapes.group(1).split())
    for net in ("POWER", "GROUND"):
        for layer in ("M8", "M9", "Pad"):
            if int(layers.get(f"{net},{layer}", 0)) == 0:
                miss(f"top LEF: no {net} shapes on {layer}")
    blocked = obstructions.group(1).split(",")
    for layer in [f"M{number}" for number in range(1, 8)]:
        if layer not in blocked:
            miss(f"top LEF: no obstruction on {layer}")
    for layer in ("M8", "M9", "Pad"):
        if layer in blocked:
            miss(f"top LEF: {layer} is obstructed")
    print(f"Top LEF: obstructions on {obstructions.group(1)}; supply shapes "
          + ", ".join(f"{key} {value}" for key, value in sorted(layers.items()) if not key.startswith("SIGNAL")))

for level in ("meq_top", "meq_part"):
    found = re.search(rf"^HANDOFF netlist {level} (\d+) logic (\d+) physical$", views, re.M)
    if not found:
        miss(f"no cell count of the {level} netlist with physical-only cells")
        continue
    logic, physical = map(int, found.groups())
    print(f"Netlist {level}: {logic} cells with timing views, {physical} physical-only")
    if physical == 0:
        miss(f"{level}: the physical netlist holds no physical-only cells")
    if level == "meq_top":
        placed = re.search(r"^HANDOFF gds meq_top (\d+) standard cells placed", gds, re.M)
        blocks = sum(int(count) for count in re.findall(r"^HANDOFF gds (?:meq_part|fakeram\S*) placed (\d+) in top", gds, re.M))
        if not placed or int(placed.group(1)) + blocks != logic + physical:
            miss(f"top GDS places {placed.group(1) if placed else '?'} standard cells and {blocks} blocks, the netlist {logic + physical} cells")

for name, expected in (("meq_part", "drawn"), ("fakeram7_256x256", "empty"), ("fakeram_256x64", "empty")):
    found = re.search(rf"^HANDOFF gds {name} placed (\d+) in top, (\d+) shapes, (\w+),", gds, re.M)
    if not found or found.group(3) != expected or int(found.group(1)) == 0:
        miss(f"top GDS: {name} is not placed and {expected}")
    else:
        print(f"Top GDS: {found.group(1)} x {name}, {expected} ({found.group(2)} shapes)")

print(f"{'FAIL' if misses else 'PASS'}  handoff views read back: {len(misses)} misses (tolerance {arguments.tolerance:g} ps)")
sys.exit(1 if misses else 0)
