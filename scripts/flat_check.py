#!/usr/bin/env python3
"""Flat setup and hold of the top with its partitions, against the top's sign-off figures."""

import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL  flat timing: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--logs", nargs="+", required=True)
parser.add_argument("--signoff", required=True)
arguments = parser.parse_args()

parts = []
faults = []
figures = {}
if not Path(arguments.signoff).is_file():
    faults.append(f"no sign-off report {arguments.signoff} to compare with")
else:
    try:
        figures = json.loads(Path(arguments.signoff).read_text())["figures"]
    except (ValueError, KeyError):
        faults.append(f"{arguments.signoff} holds no figures")
for log in arguments.logs:
    corner = re.search(r"flat_(\w+)\.log$", log)
    if not corner or not Path(log).is_file():
        fail(f"no log {log}")
    corner = corner.group(1)
    text = Path(log).read_text()
    if not re.search(rf"^FLAT {corner} end$", text, re.M):
        fail(f"the {corner} session in {log} did not finish")
    values = {}
    for kind, pattern in (("worst", r"^worst slack (max|min) (-?[\d.]+)$"), ("total", r"^tns (max|min) (-?[\d.]+)$"),
                          ("registers", r"^registers slack (max|min) (-?[\d.]+)$")):
        for side, value in re.findall(pattern, text, re.M):
            values[(kind, side)] = float(value)
    if len(values) != 6:
        fail(f"{log} lacks a worst, total or register slack line")
    for side, check in (("max", "setup"), ("min", "hold")):
        key = f"{check}_slack_func_{corner}_ns"
        if figures and key not in figures:
            faults.append(f"{arguments.signoff} has no {key}")
        reference = f"sign-off {figures[key] * 1000:+.1f}" if key in figures else "no sign-off figure"
        worst = values[("worst", side)]
        if worst < 0:
            faults.append(f"{corner} {check} missed")
        parts.append(f"{corner} {check} {worst:+.1f} ps (TNS {values[('total', side)]:.1f}, "
                     f"flop to flop {values[('registers', side)]:+.1f}, {reference})")
    for clock, block in re.findall(r"^Clock (\w+)\nrise -> rise\n(.*?)\n\n", text, re.M | re.S):
        latency = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", block, re.M)
        if not latency:
            fail(f"unreadable insertion delay of {clock} in {log}")
        parts.append(f"{corner} {clock} insertion {float(latency.group(1)):.0f} to {float(latency.group(2)):.0f} ps")

print(("FAIL" if faults else "PASS") + "  flat timing: " + ", ".join(parts) + "".join(f"; {fault}" for fault in faults))
sys.exit(1 if faults else 0)
