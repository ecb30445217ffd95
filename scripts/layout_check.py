#!/usr/bin/env python3
"""Utilization of both levels, SLVT share over the whole block, and clock insertion delay and skew."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
PARTITIONS = 4


def read(path, level):
    if not Path(path).is_file():
        return None, f"{level}: no log {path}"
    text = Path(path).read_text()
    if not re.search(r"^LAYOUT end$", text, re.M):
        return None, f"{level}: the session in {path} did not finish"
    line = re.search(r"^LAYOUT (.*)$", text, re.M).group(1).split()
    figures = {line[i]: float(line[i + 1]) for i in range(0, len(line) - 1, 2)}
    for name in ("core_um2", "cells", "slvt", "cell_um2", "tap_um2", "macro_um2", "spares", "spare_um2"):
        if name not in figures:
            return None, f"{level}: {path} has no {name}"
    clocks = {}
    for clock, block in re.findall(r"^Clock (\w+)\nrise -> rise\n(.*?)\n\n", text, re.M | re.S):
        latency = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", block, re.M)
        skew = re.search(r"^\s*(-?[\d.]+) skew$", block, re.M)
        if not latency or not skew:
            return None, f"{level}: unreadable clock {clock} in {path}"
        clocks[clock] = (float(latency.group(1)), float(latency.group(2)), float(skew.group(1)))
    if "clk" not in clocks:
        return None, f"{level}: no insertion delay of clk in {path}"
    figures["clocks"] = clocks
    return figures, None


parser = argparse.ArgumentParser()
parser.add_argument("--part", required=True)
parser.add_argument("--top", required=True)
arguments = parser.parse_args()

faults = []
parts = []
levels = {}
for level, path in (("part", arguments.part), ("top", arguments.top)):
    figures, fault = read(path, level)
    if fault:
        faults.append(fault)
        continue
    levels[level] = figures
    target = tomllib.loads(Path(f"scripts/check_floorplan_{level}.toml").read_text())["utilization"]
    used = 100 * (figures["cell_um2"] + figures["tap_um2"] + figures["macro_um2"]) / figures["core_um2"]
    if abs(used - target["target"]) > target["tolerance"]:
        faults.append(f"{level} utilization {used:.1f}% outside {target['target']} +- {target['tolerance']}")
    parts.append(f"{level} utilization {used:.1f}%")
    parts.append(f"{level} cell area {figures['cell_um2'] - figures['spare_um2']:.1f} um2 and "
                 f"{figures['spare_um2']:.1f} um2 in {figures['spares']:.0f} spare cells")
    for clock, (early, late, skew) in sorted(figures["clocks"].items()):
        parts.append(f"{level} {clock} insertion {early:.0f} to {late:.0f} ps, skew {skew:.0f} ps")

# Utilization counts the spare cells, which take their sites, while the SLVT share leaves them out:
# they are no part of the logic until a metal-only change takes them.
if len(levels) == 2:
    cells = (PARTITIONS * (levels["part"]["cells"] - levels["part"]["spares"])
             + levels["top"]["cells"] - levels["top"]["spares"])
    slvt = PARTITIONS * levels["part"]["slvt"] + levels["top"]["slvt"]
    share = 100 * slvt / cells
    if share > SLVT_LIMIT_PCT:
        faults.append(f"SLVT {share:.1f}% over {SLVT_LIMIT_PCT:.0f}%")
    parts.append(f"SLVT {share:.1f}% of {cells:.0f} cells (limit {SLVT_LIMIT_PCT:.0f}%)")
elif "part" in levels:
    logic = levels["part"]["cells"] - levels["part"]["spares"]
    parts.append(f"SLVT of the partition alone {100 * levels['part']['slvt'] / logic:.1f}%")

summary = "layout: " + ", ".join(parts)
if faults:
    print("FAIL  " + "; ".join(([summary] if parts else ["layout"]) + faults))
    sys.exit(1)
print(f"PASS  {summary}")
