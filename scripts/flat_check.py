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

if not Path(arguments.signoff).is_file():
    fail(f"no sign-off report {arguments.signoff} to compare with")
try:
    figures = json.loads(Path(arguments.signoff).read_text())["figures"]
except (ValueError, KeyError):
    fail(f"{arguments.signoff} holds no figures")

parts = []
missed = False
for log in arguments.logs:
    corner = re.search(r"flat_(\w+)\.log$", log)
    if not corner or not Path(log).is_file():
        fail(f"no log {log}")
    corner = corner.group(1)
    text = Path(log).read_text()
    if not re.search(rf"^FLAT {corner} end$", text, re.M):
        fail(f"the {corner} session in {log} did not finish")
    values = {}
    for kind, pattern in (("worst", r"^worst slack (max|min) (-?[\d.]+)$"), ("total", r"^tns (max|min) (-?[\d.]+)$")):
        for side, value in re.findall(pattern, text, re.M):
            values[(kind, side)] = float(value)
    if len(values) != 4:
        fail(f"{log} lacks a worst or total slack line")
    for side, check in (("max", "setup"), ("min", "hold")):
        key = f"{check}_slack_func_{corner}_ns"
        if key not in figures:
            fail(f"{arguments.signoff} has no {key}")
        reference = figures[key] * 1000
        worst = values[("worst", side)]
        missed |= worst < 0
        parts.append(f"{corner} {check} {worst:+.1f} ps (TNS {values[('total', side)]:.1f}, "
                     f"sign-off {reference:+.1f})")
    for clock, block in re.findall(r"^Clock (\w+)\nrise -> rise\n(.*?)\n\n", text, re.M | re.S):
        latency = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", block, re.M)
        if not latency:
            fail(f"unreadable insertion delay of {clock} in {log}")
        parts.append(f"{corner} {clock} insertion {float(latency.group(1)):.0f} to {float(latency.group(2)):.0f} ps")

print(("FAIL" if missed else "PASS") + "  flat timing: " + ", ".join(parts))
sys.exit(1 if missed else 0)
