#!/usr/bin/env python3
"""Power ratios of the top from a gate-level simulation of the final netlists under the testbench.

power_check.py window TEST RTL_LOG "FROM TO"   the dump window of a run, as plusargs
power_check.py judge WORKLOAD_LOG IDLE_LOG ONE_PART_LOG
power_check.py figures WORKLOAD_LOG IDLE_LOG ONE_PART_LOG   standard cells and SRAMs apart, SRAM enables when idle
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


SRAM_COUNT = 13
LOADS = ("full load", "idle", "one partition")


def srams(log):
    text = Path(log).read_text()
    corner = re.search(r"^POWER corner (\S+)$", text, re.M)
    views = dict(re.findall(r"^POWER sram_view (\S+) (\S+)$", text, re.M))
    section = re.search(r"^SRAMS begin$(.*?)^SRAMS end$", text, re.M | re.S)
    if not corner or not views or not section:
        fail(f"{log} lacks the corner, the SRAM views or the SRAM section")
    number = r"([-+0-9.e]+)"
    activity = "".join(rf" {port} {number} {number} (\S+)" for port in ("ce_in", "we_in", "clk"))
    found = re.findall(rf"^SRAM (\S+) (\S+){activity}$", section.group(1), re.M)
    powers = re.findall(rf"^\s*{number}\s+{number}\s+{number}\s+{number}\s+(\S+)$", section.group(1), re.M)
    table = {}
    for name, kind, *fields in found:
        table[name] = {"kind": kind, "enable": (float(fields[0]), float(fields[1]), fields[2])}
    for *values, name in powers:
        name = name.replace("\\", "")
        if name in table:
            table[name]["mw"] = float(values[3]) * 1000
    if len(table) != SRAM_COUNT or any("mw" not in sram for sram in table.values()):
        fail(f"{log}: {len(found)} SRAMs with activity and {len(powers)} with power, not {SRAM_COUNT} of each")
    if set(sram["kind"] for sram in table.values()) != set(views):
        fail(f"{log}: SRAM views {sorted(views)} do not match the SRAMs placed")
    return corner.group(1), views, table


def figures(*logs):
    rows = []
    for load, log in zip(LOADS, logs):
        cells, macros, _ = standard_cells(log)
        corner, views, table = srams(log)
        if abs(sum(sram["mw"] for sram in table.values()) - macros) > 1e-3 * max(macros, 1):
            fail(f"{log}: the SRAMs' own figures do not add up to the macro group's {macros:.3f} mW")
        window = re.search(r"^POWER DUMP END (\d+) (\d+) ns, (\d+) cycles, (\d+) results$", Path(log).read_text(), re.M)
        rows.append((load, cells, macros, corner, window.groups(), table))
    corners = set(row[3] for row in rows)
    if len(corners) != 1:
        fail(f"the three runs were read at corners {sorted(corners)}")
    if corners != {"TT"}:
        fail(f"the runs were read at {sorted(corners)[0]}, not at the typical corner TT that the ratios name")

    # every SRAM disabled for the whole idle window: enable low, and no edge on it
    idle = rows[1][5]
    active = [f"{name} ({' '.join(str(field) for field in sram['enable'])})" for name, sram in idle.items()
              if sram["enable"] != (0.0, 0.0, "vcd")]
    print(f"{'load':<14} {'cells mW':>9} {'SRAMs mW':>9} {'total mW':>9}  window")
    for load, cells, macros, corner, (start, end, cycles, results), _ in rows:
        print(f"{load:<14} {cells:9.2f} {macros:9.2f} {cells + macros:9.2f}  {start} to {end} ns, {cycles} cycles, "
              f"{results} results, corner {corner}")
    kinds = sorted(set(sram["kind"] for sram in idle.values()))
    print(f"{'SRAM kind':<18} {'count':>5} " + " ".join(f"{load + ' mW':>18}" for load in LOADS))
    for kind in kinds:
        count = sum(sram["kind"] == kind for sram in idle.values())
        print(f"{kind:<18} {count:5d} " + " ".join(
            f"{sum(sram['mw'] for sram in row[5].values() if sram['kind'] == kind):18.2f}" for row in rows))
    print("SRAM views: " + ", ".join(sorted(views.values())))
    verdict = "FAIL" if active else "PASS"
    idle_text = (f"SRAMs not seen disabled in the idle window: {', '.join(sorted(active))}" if active else
                 f"all {SRAM_COUNT} SRAMs disabled throughout the idle window (ce_in low, no edge, from the dump)")
    print(f"{verdict}  power figures at corner {corners.pop()}: standard cells "
          + ", ".join(f"{row[1]:.2f}" for row in rows) + " mW and SRAMs "
          + ", ".join(f"{row[2]:.2f}" for row in rows) + f" mW at {', '.join(LOADS)}; {idle_text}; "
          "the SRAM figures are estimates, since the kit's macro views have one corner")
    sys.exit(1 if active else 0)


if len(sys.argv) == 5 and sys.argv[1] == "window":
    window(*sys.argv[2:])
elif len(sys.argv) == 5 and sys.argv[1] == "judge":
    judge(*sys.argv[2:])
elif len(sys.argv) == 5 and sys.argv[1] == "figures":
    figures(*sys.argv[2:])
else:
    fail("usage: power_check.py window TEST LOG 'FROM TO' | judge|figures WORKLOAD IDLE ONE_PART")
