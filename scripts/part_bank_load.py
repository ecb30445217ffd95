#!/usr/bin/env python3
"""Table of the partition's register banks from the BANK lines of a workload run with part_bank_load.sv.

part_bank_load.py LOG   the table on standard output; fails on a run that did not pass or counted nothing
"""

import re
import sys
from pathlib import Path

PARTITIONS = 4
GATE_LIMIT = 0.25
GATE_BITS = 8
GATES = {"own": "own", "unit": "unit only", "none": "none"}


def fail(message):
    print(f"part_bank_load: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 2 or not Path(sys.argv[1]).is_file():
        fail("give the log of the workload run")
    text = Path(sys.argv[1]).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        fail(f"the workload run in {sys.argv[1]} does not pass")
    window = re.search(r"^BANK WINDOW (\d+) (\d+) ns$", text, re.M)
    if not window:
        fail(f"{sys.argv[1]} has no counting window")

    # banks in order of appearance, summed over partitions and entries
    banks = {}
    for line in text.splitlines():
        if not line.startswith("BANK|"):
            continue
        fields = line.split("|")
        if len(fields) != 9:
            fail(f"unparsed line: {line}")
        path, name, bits, gate = fields[1], fields[2], int(fields[3]), fields[4]
        clocked, loads, changes, cycles = (int(field) for field in fields[5:])
        partition = re.search(r"\.u_part(\d)\.", path)
        if not partition or gate not in GATES or cycles == 0:
            fail(f"unparsed line: {line}")
        bank = banks.setdefault(name, {"bits": bits, "gate": gate, "paths": set(), "counts": [0, 0, 0, 0]})
        if bank["bits"] != bits or bank["gate"] != gate:
            fail(f"copies of {name} differ in size or gate")
        bank["paths"].add(path)
        for index, count in enumerate((clocked, loads, changes, cycles)):
            bank["counts"][index] += count
    if not banks:
        fail(f"{sys.argv[1]} counts no bank")

    rows = []
    total_bits = 0
    edges = 0
    for name, bank in banks.items():
        copies = len(bank["paths"])
        if copies % PARTITIONS:
            fail(f"{name} was counted in {copies} places, not in each of {PARTITIONS} partitions")
        entries = copies // PARTITIONS
        clocked, loads, changes = (count / bank["counts"][3] for count in bank["counts"][:3])
        bits = bank["bits"]
        total_bits += bits * entries
        edges += bits * entries * clocked
        size = f"{entries} x {bits}" if entries > 1 else f"{bits}"
        wanted = bits >= GATE_BITS and changes < GATE_LIMIT and bank["gate"] != "own"
        rows.append((name, size, f"{100 * clocked:.1f}", f"{100 * loads:.1f}", f"{100 * changes:.1f}",
                     GATES[bank["gate"]], "yes" if wanted else ""))

    header = ("bank", "bits", "clocked %", "loads %", "changes %", "gate", "needs a gate")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(f"Window {window.group(1)} to {window.group(2)} ns of the workload run, "
          f"{bank['counts'][3] // copies} cycles, {PARTITIONS} partitions")
    print(f"A partition holds {total_bits} bits in these banks, which see {edges:.0f} clock edges a cycle.")
    print()
    print(rule)
    print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
