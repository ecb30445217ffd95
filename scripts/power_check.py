#!/usr/bin/env python3
"""Power ratios of the top from a gate-level simulation of the final netlists under the testbench.

power_check.py window TEST RTL_LOG "FROM TO"   the dump window of a run, as plusargs
power_check.py judge WORKLOAD_LOG IDLE_LOG ONE_PART_LOG
"""

import re
import sys
from pathlib import Path

IDLE_LIMIT_PCT = 18.0
ONE_PART_LIMIT_PCT = 40.0
METHOD = ("gate-level simulation of the final netlists under the testbench, net activity over a window "
          "of each run, extracted parasitics, typical corner")


def fail(message):
    print(f"FAIL  power: {message}")
    sys.exit(1)


def window(test, log, workload_window):
    if not Path(log).is_file():
        fail(f"no testbench log {log}")
    text = Path(log).read_text()
    if not text.rstrip().endswith("BENCH PASS"):
        fail(f"the RTL run of {test} in {log} does not pass")
    if test == "workload":
        start, end = (int(value) for value in workload_window.split())
        cycles = re.search(r"^FIGURE cycles (\d+)$", text, re.M)
        if not cycles or int(cycles.group(1)) * 1.01725 < end:
            fail(f"the workload run in {log} is shorter than its window")
    else:
        found = [re.search(rf"^FIGURE {test}_{edge}_ns (\d+)$", text, re.M) for edge in ("start", "end")]
        if not all(found):
            fail(f"{log} gives no {test} window")
        start, end = (int(match.group(1)) for match in found)
    print(f"+dump_from_ns={start} +dump_to_ns={end}")


def standard_cells(log):
    if not Path(log).is_file():
        fail(f"no report {log}")
    text = Path(log).read_text()
    report = re.search(r"^POWER begin$(.*?)^POWER end$", text, re.M | re.S)
    annotated = re.search(r"^vcd\s+(\d+)$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not report or not annotated or not missing:
        fail(f"{log} lacks the power report or the activity annotation")
    pins = int(annotated.group(1)) + int(missing.group(1))
    if pins == 0 or int(missing.group(1)) > 0.05 * pins:
        fail(f"{log}: activity on only {annotated.group(1)} of {pins} pins")
    window = re.search(r"^POWER DUMP END (\d+) (\d+) ns, (\d+) cycles, (\d+) results$", text, re.M)
    if not window or int(window.group(3)) == 0:
        fail(f"{log} does not say what its window held")
    rows = {}
    for group, total in re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", report.group(1), re.M):
        rows[group] = float(total)
    if len(rows) != 6:
        fail(f"{log}: unreadable power report")
    load = int(window.group(4)) / int(window.group(3))
    return (rows["Total"] - rows["Macro"] - rows["Pad"]) * 1000, rows["Macro"] * 1000, load


def judge(workload_log, idle_log, one_part_log):
    full, full_macros, full_load = standard_cells(workload_log)
    idle, _, idle_load = standard_cells(idle_log)
    one, _, one_load = standard_cells(one_part_log)
    if full <= 0:
        fail(f"no standard-cell power at full load in {workload_log}")
    # four partitions give one result every 8 cycles at full load, one partition every 32
    if full_load < 0.9 / 8 or idle_load > 0 or one_load > 1.1 / 32:
        fail(f"the windows hold {full_load:.3f}, {idle_load:.3f} and {one_load:.3f} results a cycle, "
             "not full load, idle and one partition")
    idle_pct = 100 * idle / full
    one_pct = 100 * one / full
    missed = idle_pct > IDLE_LIMIT_PCT or one_pct > ONE_PART_LIMIT_PCT
    print(("FAIL" if missed else "PASS")
          + f"  power ({METHOD}): standard cells at full load {full:.2f} mW (SRAMs {full_macros:.2f} mW beside), "
          + f"idle {idle:.2f} mW = {idle_pct:.1f}% (limit {IDLE_LIMIT_PCT:.0f}%), "
          + f"one partition {one:.2f} mW = {one_pct:.1f}% (limit {ONE_PART_LIMIT_PCT:.0f}%); "
          + f"{full_load * 8:.2f} of full rate in the workload window")
    sys.exit(1 if missed else 0)


if len(sys.argv) == 5 and sys.argv[1] == "window":
    window(*sys.argv[2:])
elif len(sys.argv) == 5 and sys.argv[1] == "judge":
    judge(*sys.argv[2:])
else:
    fail("usage: power_check.py window TEST LOG 'FROM TO' | judge WORKLOAD IDLE ONE_PART")
