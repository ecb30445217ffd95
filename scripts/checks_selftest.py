#!/usr/bin/env python3
"""Each of the project's own checks, fed a bad input, must fail; fed a good one, must pass."""

import json
import random
import subprocess
import sys
import tempfile
from pathlib import Path

work = Path(tempfile.mkdtemp(prefix="checks_selftest_"))
faults = 0


def expect(name, passes, command):
    global faults
    result = subprocess.run(command, capture_output=True, text=True)
    verdict = result.stdout.strip().splitlines()[-1:] or ["(no output)"]
    if (result.returncode == 0) != passes or not verdict[0].startswith("PASS" if passes else "FAIL"):
        faults += 1
        print(f"WRONG {name}: {verdict[0]} (exit {result.returncode})")
    else:
        print(f"ok    {name}: {verdict[0][:150]}")


def write(name, text):
    path = work / name
    path.write_text(text)
    return str(path)


# scan flush: a chain of five flops inverts, so its output is the input of five cycles before, inverted
random.seed(1)
given = [random.randint(0, 1) for _ in range(200)]
seen = ["x"] * 4 + [str(1 - bit) for bit in given[:-4]]
good_shift = write("shift.log", "".join(f"SHIFT {c} {given[c]} {seen[c]}\n" for c in range(200)) + "SHIFT END\n")
flipped = seen.copy()
flipped[120] = str(1 - int(flipped[120]))
bad_shift = write("shift_bit.log", "".join(f"SHIFT {c} {given[c]} {flipped[c]}\n" for c in range(200)) + "SHIFT END\n")
unknown = seen.copy()
unknown[150] = "x"
x_shift = write("shift_x.log", "".join(f"SHIFT {c} {given[c]} {unknown[c]}\n" for c in range(200)) + "SHIFT END\n")
five = write("chains5.txt", "scan_in[0] 5 0\n")
six = write("chains6.txt", "scan_in[0] 6 0\n")
scan = ["python3", "scripts/scan_flush.py", "judge", "--netlist", "selftest", "--chains"]
expect("scan, good chain", True, scan + [five, "--log", good_shift])
expect("scan, one length more than shifted", False, scan + [six, "--log", good_shift])
expect("scan, one wrong bit", False, scan + [five, "--log", bad_shift])
expect("scan, one unknown bit", False, scan + [five, "--log", x_shift])
expect("scan, run cut short", False, scan + [five, "--log", write("shift_cut.log", "SHIFT 0 1 x\n")])
expect("scan, no log", False, scan + [five, "--log", str(work / "missing.log")])
expect("scan, no placed DEF", False, ["python3", "scripts/scan_flush.py", "trace", "--def", str(work / "missing.def"),
                                      "--out", str(work / "chains.txt")])

# reset from unknown
known = "".join(f"RESET {c} out_valid=0 bist_fail=00 scan_out=0000\n" for c in range(15, 32)) + "RESET END\n"
expect("reset, all known", True, ["python3", "scripts/reset_check.py", write("reset.log", known), "selftest"])
expect("reset, one unknown bit", False, ["python3", "scripts/reset_check.py",
                                         write("reset_x.log", known.replace("scan_out=0000\n", "scan_out=0x00\n", 1)), "selftest"])
expect("reset, run cut short", False, ["python3", "scripts/reset_check.py",
                                       write("reset_cut.log", known.replace("RESET END\n", "")), "selftest"])
expect("reset, unreadable field", False, ["python3", "scripts/reset_check.py",
                                          write("reset_odd.log", known.replace("out_valid=0", "out_valid 0", 1)), "selftest"])

# flat timing
signoff = write("report.json", json.dumps({"figures": {"setup_slack_func_SS_ns": 0.02, "hold_slack_func_SS_ns": 0.03,
                                                       "setup_slack_func_FF_ns": 0.3, "hold_slack_func_FF_ns": 0.005}}))


def flat(corner, setup, hold, tns=True):
    lines = [f"worst slack max {setup}", f"worst slack min {hold}"]
    lines += ["tns max 0.0", "tns min 0.0"] if tns else []
    lines += [f"registers slack max {setup}", f"registers slack min {hold}"]
    (work / "flat").mkdir(exist_ok=True)
    return write(f"flat/flat_{corner}.log", "\n".join(lines + [f"FLAT {corner} end", ""]))


flat_check = ["python3", "scripts/flat_check.py", "--signoff", signoff, "--logs"]
expect("flat timing, met", True, flat_check + [flat("SS", 12.5, 20.1), flat("FF", 300.0, 4.2)])
expect("flat timing, hold missed at FF", False, flat_check + [flat("SS", 12.5, 20.1), flat("FF", 300.0, -1.5)])
expect("flat timing, no total slack", False, flat_check + [flat("SS", 12.5, 20.1, tns=False), flat("FF", 300.0, 4.2)])
expect("flat timing, no sign-off report", False, ["python3", "scripts/flat_check.py", "--signoff", str(work / "none.json"),
                                                  "--logs", flat("SS", 12.5, 20.1), flat("FF", 300.0, 4.2)])


# layout figures
def layout(name, core, cells, slvt, cell_area, macro_area):
    return write(name, f"LAYOUT core_um2 {core} cells {cells} slvt {slvt} taps 10 macros 2 cell_um2 {cell_area} "
                       f"tap_um2 50 macro_um2 {macro_area}\nClock clk\nrise -> rise\n    min     max\n"
                       " 180.00  210.00 latency\n          30.00 skew\n\nLAYOUT end\n")


part_good = layout("layout_part.log", 15000, 40000, 3000, 6000, 2000)
top_good = layout("layout_top.log", 100000, 30000, 2000, 9000, 63000)
layout_check = ["python3", "scripts/layout_check.py", "--part"]
expect("layout, on target", True, layout_check + [part_good, "--top", top_good])
expect("layout, SLVT over its limit", False,
       layout_check + [layout("layout_part_slvt.log", 15000, 40000, 15000, 6000, 2000), "--top", top_good])
expect("layout, partition too full", False,
       layout_check + [layout("layout_part_full.log", 15000, 40000, 3000, 8000, 2000), "--top", top_good])
expect("layout, no top", False, layout_check + [part_good, "--top", str(work / "none.log")])
expect("layout, no clock", False,
       layout_check + [write("layout_noclock.log", Path(part_good).read_text().split("Clock")[0] + "LAYOUT end\n"),
                       "--top", top_good])


# power ratios
def power(name, total_mw, macro_mw, annotated=1000, missing=0, results=0):
    cells = (total_mw - macro_mw) / 1000
    return write(name, f"vcd {annotated}\nunannotated {missing}\nPOWER DUMP END 0 1000 ns, 800 cycles, {results} results\n"
                       "POWER begin\n"
                       f"Sequential 0 0 0 {cells / 2:e} 0%\nCombinational 0 0 0 {cells / 4:e} 0%\n"
                       f"Clock 0 0 0 {cells / 4:e} 0%\nMacro 0 0 0 {macro_mw / 1000:e} 0%\nPad 0 0 0 0 0%\n"
                       f"Total 0 0 0 {total_mw / 1000:e} 100%\nPOWER end\n")


full = power("power_workload.log", 120, 20, results=100)
one_part = power("power_one_part.log", 45, 10)
power_check = ["python3", "scripts/power_check.py", "judge", full]
expect("power, within limits", True, power_check + [power("power_idle.log", 30, 15), one_part])
expect("power, idle over 18%", False, power_check + [power("power_idle_high.log", 40, 15), one_part])
expect("power, one partition over 40%", False,
       power_check + [power("power_idle.log", 30, 15), power("power_one_high.log", 55, 10)])
expect("power, activity on too few pins", False,
       power_check + [power("power_idle_few.log", 30, 15, annotated=900, missing=100), one_part])
expect("power, workload window not at full load", False,
       power_check[:-1] + [power("power_workload_slow.log", 120, 20, results=50), power("power_idle.log", 30, 15), one_part])
expect("power, no report", False, power_check + [str(work / "none.log"), one_part])

# a missing final netlist stops each make target before any tool runs
included = "include scripts/checks.mk" in Path("Makefile").read_text()
make = ["make", "--no-print-directory", "-s"] + ([] if included else ["-f", str(write("both.mk", "include Makefile\ninclude scripts/checks.mk\n"))])
for target, variable in (("checks-scan-part", "PART_FINAL_V"), ("checks-scan-top", "TOP_FINAL_V"),
                         ("checks-flat-timing", "TOP_FINAL_LAYOUT"), ("checks-power", "TOP_FINAL_V"),
                         ("checks-layout", "PART_FINAL_LAYOUT")):
    expect(f"make {target}, no input", False,
           make + [target, f"{variable}={work}/missing", f"CHECKS={work}/checks"])

print(f"checks selftest: {'every check behaved' if faults == 0 else f'{faults} checks misbehaved'}")
sys.exit(1 if faults else 0)
