#!/usr/bin/env python3
"""Hold buffers of a routed netlist by the pins that they delay: scan inputs, SRAM inputs or other.

hold_split.py NETLIST [NETLIST ...]
"""

import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)")
HOLD = re.compile(r"^hold\d+$")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}


def classify(path):
    text = Path(path).read_text()
    loads = defaultdict(list)
    hold_input = {}
    hold_output = {}
    for master, name, connections in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        for pin, nets in CONNECTION.findall(connections):
            for net in nets.strip("{}").split(","):
                net = net.strip()
                if HOLD.match(name):
                    (hold_output if pin == "Y" else hold_input)[name] = net
                elif pin not in OUTPUTS:
                    loads[net].append((master, name, pin))
    if not hold_output:
        sys.exit(f"FAIL  hold split: no hold buffer in {path}")

    # a buffer serves the pins that its net reaches through later hold buffers
    chained = defaultdict(list)
    for name, net in hold_input.items():
        chained[net].append(name)
    classes = Counter()
    ends = set()
    for buffer, net in hold_output.items():
        pins = set()
        queue = [net]
        while queue:
            net = queue.pop()
            queue += [hold_output[name] for name in chained[net]]
            pins |= set(loads[net])
        kinds = {"shift" if pin == "SI" else "SRAM inputs" if master.startswith("fakeram") else "functional"
                 for master, _, pin in pins}
        if not kinds:
            sys.exit(f"FAIL  hold split: {buffer} in {path} drives no cell pin")
        classes[kinds.pop() if len(kinds) == 1 else "mixed"] += 1
        ends |= pins

    print(f"hold split: {path}, {len(hold_output)} hold buffers, {len(ends)} pins behind them")
    for kind in ("shift", "functional", "SRAM inputs", "mixed"):
        print(f"  {kind:<12} {classes[kind]:6d}")


if len(sys.argv) < 2:
    sys.exit("usage: hold_split.py NETLIST [NETLIST ...]")
for netlist in sys.argv[1:]:
    classify(netlist)
