#!/usr/bin/env python3
"""Standard-cell power of one run by level: the timer's groups, leakage by threshold flavour, hold
buffers, and the clock-pin power of each register bank (flops grouped by their RTL register name).

power_banks.py LOG [BANKS_TSV]
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_HZ = 1e9 / 1.01725
PARTITION = re.compile(r"^u_part\d/")
LEVELS = ("top", "partition")


def fail(message):
    print(f"FAIL  power banks: {message}")
    sys.exit(1)


def section(text, name):
    found = re.search(rf"^{name} begin$(.*?)^{name} end$", text, re.M | re.S)
    if not found or not found.group(1).strip():
        fail(f"no {name} section")
    return found.group(1).strip().splitlines()


def level(name):
    return "partition" if PARTITION.match(name) else "top"


def bank(name):
    name = PARTITION.sub("", name).lstrip("\\")
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


# The timer puts clock gates and tree buffers in its clock group and flops in its sequential one.
def group(name, master):
    if master.startswith("ICG") or PARTITION.sub("", name).startswith("clkbuf_"):
        return "clock"
    return "sequential" if re.match(r"^(DFF|SDF)", master) else "combinational"


if len(sys.argv) not in (2, 3):
    fail("usage: power_banks.py LOG [BANKS_TSV]")
text = Path(sys.argv[1]).read_text()
annotation = re.search(r"^vcd\s+(\d+)$.*?^unannotated\s+(\d+)$", text, re.M | re.S)
if not annotation or int(annotation.group(2)) > 0.05 * int(annotation.group(1)):
    fail(f"{sys.argv[1]} lacks the activity of most pins")

# groups, leakage by flavour and hold buffers, in mW
power = defaultdict(float)
holds = defaultdict(lambda: [0, 0.0])
for line in section(text, "CELLS"):
    fields = line.split()
    if len(fields) != 6 or fields[0] != "CELL":
        fail(f"unread line: {line}")
    name, master = fields[1], fields[2]
    internal, switching, leakage = (float(value) * 1e3 for value in fields[3:])
    flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    if not flavour:
        fail(f"{name} is a {master}, of no threshold flavour")
    where = level(name)
    power[where, group(name, master)] += internal + switching + leakage
    power[where, flavour.group(1)] += leakage
    if re.match(r"^hold\d+$", name.split("/")[-1]):
        holds[where][0] += 1
        holds[where][1] += internal + switching + leakage

columns = ("sequential", "combinational", "clock", "R", "L", "SL")
print(f"{'level':<10} {'seq mW':>8} {'comb mW':>8} {'clock mW':>8} {'total mW':>9} "
      f"{'leak R':>8} {'leak L':>8} {'leak SL':>8} {'holds':>6} {'hold mW':>8}")
for where in LEVELS:
    total = sum(power[where, column] for column in columns[:3])
    print(f"{where:<10} " + " ".join(f"{power[where, column]:8.3f}" for column in columns[:3]) + f" {total:9.3f} "
          + " ".join(f"{power[where, column]:8.4f}" for column in columns[3:])
          + f" {holds[where][0]:6d} {holds[where][1]:8.3f}")

# clock pins by bank; a free-running clock has two edges a cycle
banks = defaultdict(lambda: [0, 0.0, 0.0])
for line in section(text, "CLOCK_PINS"):
    fields = line.split()
    if len(fields) != 4 or fields[0] != "CLOCK_PIN":
        fail(f"unread line: {line}")
    row = banks[level(fields[1]), bank(fields[1])]
    row[0] += 1
    row[1] += float(fields[2]) * 1e3
    row[2] += float(fields[3]) / (2 * CLOCK_HZ)
for where in LEVELS:
    rows = [row for key, row in banks.items() if key[0] == where]
    print(f"{where}: {sum(row[0] for row in rows)} flops, clock pins {sum(row[1] for row in rows):.3f} mW")
if len(sys.argv) == 3:
    lines = [f"{where}\t{name}\t{flops}\t{clock:.4f}\t{runs / flops:.3f}"
             for (where, name), (flops, clock, runs) in sorted(banks.items(), key=lambda item: -item[1][1])]
    Path(sys.argv[2]).write_text("level\tbank\tflops\tclock_pin_mw\tclock_runs\n" + "\n".join(lines) + "\n")
