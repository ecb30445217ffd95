#!/usr/bin/env python3
"""Each of the project's own checks, fed a bad input, must fail; fed a good one, must pass."""

import json
import os
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

work = Path(tempfile.mkdtemp(prefix="checks_selftest_"))
faults = 0


def expect(name, passes, command, runs=None, env=None, reason=None):
    global faults
    result = subprocess.run(command, capture_output=True, text=True, env=None if env is None else {**os.environ, **env})
    verdict = result.stdout.strip().splitlines()[-1:] or ["(no output)"]
    # A check with one verdict line a run passes only if every run has its PASS line.
    if runs is not None:
        judged = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
        failed = [line for line in judged if line.startswith("FAIL")]
        verdict = failed[:1] or (judged[-1:] if len(judged) == runs else [f"{len(judged)} verdicts for {runs} runs"])
    # A bad input must fail for its own fault, where the case names it.
    if ((result.returncode == 0) != passes or not verdict[0].startswith("PASS" if passes else "FAIL")
            or (reason and reason not in result.stdout)):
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
def layout(name, core, cells, slvt, cell_area, macro_area, spares=0):
    return write(name, f"LAYOUT core_um2 {core} cells {cells} slvt {slvt} taps 10 macros 2 cell_um2 {cell_area} "
                       f"tap_um2 50 macro_um2 {macro_area} spares {spares} spare_um2 {spares * 0.1}\n"
                       "Clock clk\nrise -> rise\n    min     max\n"
                       " 180.00  210.00 latency\n          30.00 skew\n\nLAYOUT end\n")


part_good = layout("layout_part.log", 15000, 40000, 3000, 6000, 2000)
top_good = layout("layout_top.log", 100000, 30000, 2000, 9000, 63000)
layout_check = ["python3", "scripts/layout_check.py", "--part"]
expect("layout, on target", True, layout_check + [part_good, "--top", top_good])
expect("layout, SLVT over its limit", False,
       layout_check + [layout("layout_part_slvt.log", 15000, 40000, 15000, 6000, 2000), "--top", top_good])
expect("layout, SLVT over its limit once the spares are left out", False,
       layout_check + [layout("layout_part_spares.log", 15000, 40000, 12500, 6000, 2000, spares=4000), "--top", top_good])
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


# power figures: standard cells and the 13 SRAMs apart, every SRAM disabled when idle
SRAMS = ([(f"u_est_mem.g_sram[{index}].u_sram.u_ram", "fakeram7_256x256") for index in range(4)]
         + [("u_noise_mem.u_sram.u_ram", "fakeram_256x64")]
         + [(f"u_part{index}/u_{memory}.u_ram", kind) for index in range(4)
            for memory, kind in (("hmem", "fakeram7_64x256"), ("smem", "fakeram7_128x64"))])
SRAM_MW = {"fakeram7_256x256": 6.0, "fakeram_256x64": 2.0, "fakeram7_64x256": 4.0, "fakeram7_128x64": 2.0}
BUSY = "4.91520e+08 0.250 vcd"
QUIET = "0.00000e+00 0.000 vcd"


def figures_log(name, load, corner="TT", enables=None, section=True, drop=None, macro_extra=0.0, views=None):
    cells_mw, (start, end, cycles, results) = {"workload": (90.0, (20000, 22000, 1966, 246)),
                                               "idle": (5.0, (81, 3132, 3000, 0)),
                                               "one_part": (24.0, (20000, 22000, 1966, 61))}[load]
    rows = []
    for sram, kind in SRAMS:
        busy = load == "workload" or (load == "one_part" and sram.startswith("u_part0/"))
        enable = (enables or {}).get(sram, BUSY if busy else QUIET)
        mw = SRAM_MW[kind] if busy else 0.2
        rows.append((sram, kind, enable, mw))
    macro_mw = sum(row[3] for row in rows) + macro_extra
    rows = [row for row in rows if row[0] != drop]
    text = f"vcd 872663\nunannotated 0\nPOWER corner {corner}\n"
    text += "".join(f"POWER sram_view {kind} /kit/lib/{kind}.lib\n" for kind in (views or SRAM_MW))
    cells = cells_mw / 1000
    text += ("POWER begin\n"
             f"Sequential 0 0 0 {cells / 2:e} 0%\nCombinational 0 0 0 {cells / 4:e} 0%\n"
             f"Clock 0 0 0 {cells / 4:e} 0%\nMacro 0 0 0 {macro_mw / 1000:e} 0%\nPad 0 0 0 0 0%\n"
             f"Total 0 0 0 {cells + macro_mw / 1000:e} 100%\nPOWER end\n")
    if section:
        text += "SRAMS begin\n"
        text += "".join(f"SRAM {sram} {kind} ce_in {enable} we_in 0.00000e+00 1.000 vcd clk 1.96608e+09 0.500 clock\n"
                        for sram, kind, enable, _ in rows)
        text += ("     Internal    Switching      Leakage        Total\n"
                 "        Power        Power        Power        Power (Watts)\n" + "-" * 52 + "\n")
        text += "".join(f" {mw / 2000:e} 0.000000e+00 {mw / 2000:e} {mw / 1000:e} "
                        + sram.replace("[", "\\[").replace("]", "\\]") + "\n" for sram, _, _, mw in rows)
        text += "SRAMS end\n"
    text += f"POWER DUMP END {start} {end} ns, {cycles} cycles, {results} results\n"
    return write(name, text)


figures = ["python3", "scripts/power_check.py", "figures", figures_log("figures_workload.log", "workload")]
figures_one = figures_log("figures_one_part.log", "one_part")
expect("power figures, every SRAM disabled when idle", True,
       figures + [figures_log("figures_idle.log", "idle"), figures_one])
expect("power figures, one SRAM enable toggling when idle", False,
       figures + [figures_log("figures_idle_toggle.log", "idle", enables={"u_part2/u_smem.u_ram": "2.45760e+07 0.010 vcd"}),
                  figures_one])
expect("power figures, one SRAM enable held high when idle", False,
       figures + [figures_log("figures_idle_high.log", "idle", enables={"u_noise_mem.u_sram.u_ram": "0.00000e+00 1.000 vcd"}),
                  figures_one])
expect("power figures, idle enable not from the dump", False,
       figures + [figures_log("figures_idle_default.log", "idle",
                              enables={"u_est_mem.g_sram[3].u_sram.u_ram": "0.00000e+00 0.000 propagated"}), figures_one])
expect("power figures, no SRAM section", False,
       figures + [figures_log("figures_idle_nosection.log", "idle", section=False), figures_one])
expect("power figures, one run at another corner", False,
       figures + [figures_log("figures_idle.log", "idle"), figures_log("figures_one_part_ff.log", "one_part", corner="FF")])
expect("power figures, all three runs at another corner", False,
       [figures[0], figures[1], figures[2], figures_log("figures_workload_ff.log", "workload", corner="FF"),
        figures_log("figures_idle_ff.log", "idle", corner="FF"), figures_log("figures_one_part_ff.log", "one_part", corner="FF")])
expect("power figures, one SRAM left out", False,
       figures + [figures_log("figures_idle_twelve.log", "idle", drop="u_part3/u_hmem.u_ram"), figures_one])
expect("power figures, SRAMs short of the macro group", False,
       figures + [figures_log("figures_idle_short.log", "idle", macro_extra=0.5), figures_one])
expect("power figures, one SRAM view not named", False,
       figures + [figures_log("figures_idle_views.log", "idle", views=["fakeram7_256x256", "fakeram_256x64", "fakeram7_64x256"]),
                  figures_one])
expect("power figures, no report", False, figures + [figures_log("figures_idle.log", "idle"), str(work / "none.log")])

# make targets on the project's own make files
included = "include scripts/checks.mk" in Path("Makefile").read_text()
make = ["make", "--no-print-directory", "-s"] + ([] if included else ["-f", str(write("both.mk", "include Makefile\ninclude scripts/checks.mk\n"))])

# BIST judge: the simulator is replaced by a copy of a written log, so make checks-bist judges these
# logs exactly as it judges the runs; the cell models are a stub that keeps make from building them
BIST_FAULTS = {"u_est_mem.g_sram[2]": 0x004, "u_noise_mem": 0x010, "u_s": 0x155F}
(work / "bist_checks").mkdir()
write("bist_checks/cells.v", "")
netlist = write("bist_netlist.v", "module stub; endmodule\n")


def bist_log(bits, status=None, verdict="BENCH PASS", lines=None, shown=True):
    word = (bits << 4) | ((bits != 0) << 1) | 1 if status is None else status
    text = ["case smoke: 1 jobs, 100 estimate words, 48 REs"] + [f"bist status 0x{word:08x}"] * shown
    text += ["FIGURE cycles 5675", verdict]
    return "".join(line + "\n" for line in text[:lines])


def bist(name, passes, changed=None, faults=None, stale=None):
    faults = faults or BIST_FAULTS
    folder = work / "bist" / name.replace(" ", "_").replace(",", "")
    folder.mkdir(parents=True)
    for fault, bits in {"clean": 0, **faults}.items():
        text = (changed or {}).get(fault, bist_log(bits))
        if text is not None:
            (folder / ("bist_" + re.sub(r"[^A-Za-z0-9_]", "_", fault) + ".log")).write_text(text)
    for log in (work / "bist_checks").glob("bist_*.log"):
        log.unlink()
    if stale:
        write(f"bist_checks/{stale}", bist_log(0x010))
    expect(f"bist, {name}", passes,
           make + ["checks-bist", f"CHECKS={work}/bist_checks", f"TOP_FINAL_V={netlist}", f"PART_FINAL_V={netlist}",
                   "BIST_FAULTS=" + " ".join(f"{fault}:{bits:03x}" for fault, bits in faults.items()),
                   f"simulate=cp {folder}/$$(basename $(4)) $(4)"],
           runs=len(faults) + 1)


bist("every status as expected", True)
bist("wrong fail bit", False, {"u_noise_mem": bist_log(0x008)})
bist("fail bit in the clean run", False, {"clean": bist_log(0x004)})
bist("status right, bench failed", False, {"u_s": bist_log(0x155F, verdict="BENCH FAIL")})
bist("fault names no SRAM", False, {"u_part2.u_nomem": bist_log(0x040, status=0x1, verdict="BENCH FAIL")},
     faults={**BIST_FAULTS, "u_part2.u_nomem": 0x040})
bist("no status", False, {"u_est_mem.g_sram[2]": bist_log(0x004, shown=False)})
bist("run cut short after the status", False, {"u_noise_mem": bist_log(0x010, lines=2)})
bist("run cut short before the status", False, {"u_noise_mem": bist_log(0x010, lines=1)})
bist("no log, stale one beside", False, {"u_noise_mem": None}, stale="bist_u_noise_mem.log")
bist("empty log", False, {"clean": ""})

# a missing final netlist stops each make target before any tool runs
for target, variable in (("checks-scan-part", "PART_FINAL_V"), ("checks-scan-top", "TOP_FINAL_V"),
                         ("checks-flat-timing", "TOP_FINAL_LAYOUT"), ("checks-power", "TOP_FINAL_V"),
                         ("checks-layout", "PART_FINAL_LAYOUT"), ("checks-bist", "PART_FINAL_V")):
    expect(f"make {target}, no input", False,
           make + [target, f"{variable}={work}/missing", f"CHECKS={work}/checks"])


# Spare cells that a metal-only change has taken. A small placed design: one chain of flops f0 to f3
# from scan_in[0] to scan_out[0], and a spare cluster whose flops are tied to its tie cell. In the
# changed design spare_0_sdfh0 is stitched between f1 and f2.
def spare_design(name, stitched):
    chain = ["f0", "f1"] + (["spare_0_sdfh0"] if stitched else []) + ["f2", "f3"]
    cells = [("f0", "SDFHx1_ASAP7_75t_R"), ("f1", "SDFHx1_ASAP7_75t_R"), ("f2", "SDFHx1_ASAP7_75t_R"),
             ("f3", "SDFHx1_ASAP7_75t_R"), ("spare_0_tie", "TIELOx1_ASAP7_75t_R"),
             ("spare_0_sdfh0", "SDFHx1_ASAP7_75t_R"), ("spare_0_sdfh1", "SDFHx1_ASAP7_75t_R"),
             ("spare_0_inv0", "INVx2_ASAP7_75t_R")]
    components = [f"- {cell} {master} + PLACED ( {1000 + 1000 * index} 2000 ) N ;" for index, (cell, master) in enumerate(cells)]
    nets = ["- scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL + ROUTED M2 ( 0 5000 ) ( 1000 * ) ;"]
    nets += [f"- chain_{index} ( {cell} QN ) ( {chain[index + 1]} SI ) ;" for index, cell in enumerate(chain[:-1])]
    nets += [f"- scan_out[0] ( {chain[-1]} QN ) ( PIN scan_out[0] ) ;"]
    low = [("spare_0_tie", "L"), ("spare_0_sdfh1", "SI"), ("spare_0_sdfh1", "D"), ("spare_0_sdfh1", "CLK"),
           ("spare_0_inv0", "A"), ("spare_0_sdfh0", "D"), ("spare_0_sdfh0", "CLK")] + ([] if stitched else [("spare_0_sdfh0", "SI")])
    nets += ["- spare_0_low " + " ".join(f"( {cell} {pin} )" for cell, pin in low) + " ;"]
    pins = [f"- {port} + NET {port} + DIRECTION {direction} + USE SIGNAL + LAYER M3 ( -10 -10 ) ( 10 10 ) + PLACED ( {x} 5000 ) N ;"
            for port, direction, x in (("scan_in[0]", "INPUT", 0), ("scan_out[0]", "OUTPUT", 10000))]
    return write(name, "VERSION 5.8 ;\nDESIGN selftest ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\n"
                 + f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
                 + f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n"
                 + "SPECIALNETS 1 ;\n- VDD ( * VDD ) + USE POWER + ROUTED M2 100 + SHAPE STRIPE ( 0 0 ) ( 10000 0 ) ;\nEND SPECIALNETS\n"
                 + f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")


def shift_log(name, flops):
    """A shift run through one chain of SDFH flops, each of which inverts."""
    shifted = ["x"] * (flops - 1) + [str(bit ^ (flops % 2)) for bit in given[:len(given) - flops + 1]]
    return write(name, "".join(f"SHIFT {c} {given[c]} {shifted[c]}\n" for c in range(len(given))) + "SHIFT END\n")


base_def = spare_design("spares_base.def", stitched=False)
changed_def = spare_design("spares_changed.def", stitched=True)
used_flop = write("used.txt", "# spares of the change\nspare_0_sdfh0 SDFHx1_ASAP7_75t_R 0 u_regs.queue_was_full\n")
used_inverter = write("used_inverter.txt", "spare_0_inv0 INVx2_ASAP7_75t_R 0 u_regs.queue_space_n\n")
used_both = write("used_both.txt", "spare_0_sdfh0 SDFHx1_ASAP7_75t_R 0 u_regs.queue_was_full\n"
                                   "spare_0_sdfh1 SDFHx1_ASAP7_75t_R 0 u_regs.irq_status[3]\n")
used_missing = write("used_missing.txt", "spare_7_sdfh0 SDFHx1_ASAP7_75t_R 7 u_regs.queue_was_full\n")
used_short = write("used_short.txt", "spare_0_sdfh0 SDFHx1_ASAP7_75t_R 0\n")
used_cluster = write("used_cluster.txt", "spare_0_sdfh0 SDFHx1_ASAP7_75t_R 3 u_regs.queue_was_full\n")
used_master = write("used_master.txt", "spare_0_sdfh0 SDFHx2_ASAP7_75t_R 0 u_regs.queue_was_full\n")
used_twice = write("used_twice.txt", "spare_0_sdfh0 SDFHx1_ASAP7_75t_R 0 u_regs.queue_was_full\n"
                                     "spare_0_sdfh0 SDFHx1_ASAP7_75t_R 0 u_regs.irq_status[3]\n")
used_empty = write("used_empty.txt", "# no spare\n")


# scan flush: the trace, then the judge on a shift run of the traced length
def flush(name, passes, design, flops, used=None, reason=None):
    chains = str(work / "spares_chains.txt")
    trace = ["python3", "scripts/scan_flush.py", "trace", "--def", design, "--out", chains]
    trace += ["--used-spares", used] if used else []
    judge = ["python3", "scripts/scan_flush.py", "judge", "--chains", chains, "--log", shift_log(f"shift{flops}.log", flops),
             "--netlist", "selftest"]
    Path(chains).unlink(missing_ok=True)
    expect(f"scan, {name}", passes, ["sh", "-c", " ".join(f"'{word}'" for word in trace) + " && "
                                     + " ".join(f"'{word}'" for word in judge)], reason=reason)


flush("spares unused and off the chain", True, base_def, 4)
flush("used spare flop traced in its chain", True, changed_def, 5, used_flop, "1 of the 1 used spare flops")
flush("spare flop in a chain but not on the used list", False, changed_def, 5, reason="stops after 2 flops")
flush("used spare traced, shift run one flop short", False, changed_def, 4, used_flop, "5 flops placed, 4 shifted")
flush("used list names a spare the DEF lacks", False, changed_def, 5, used_missing, "spare_7_sdfh0, which is not")
flush("used list line without its role", False, changed_def, 5, used_short, "3 fields")
flush("used list gives the wrong master", False, changed_def, 5, used_master, "as SDFHx2")
flush("used list names no spare", False, changed_def, 5, used_empty, "names no spare")
flush("no used list", False, changed_def, 5, str(work / "missing_used.txt"), "no used-spare list")

# floorplan and scan targets: every used spare flop in a chain and counted
(work / "floorplan").mkdir()
write("floorplan/settings.tcl", "set utilization_target 50\nset utilization_tolerance 50\nset macro_halo 1\n"
                                "set core_margin 0\nset signal_layers M2-M3\nset scan_chains 0\n")
write("floorplan/limits.toml", '[routing]\ntop_layer = "M3"\ntop_supply_layer = "M2"\n')
write("floorplan/cells.lef", "".join(f"MACRO {master}\n  CLASS CORE ;\n  SIZE 1 BY 1 ;\n  PIN A\n    PORT\n      LAYER M1 ;\n"
                                     f"        RECT 0 0 0.1 0.1 ;\n    END\n  END A\nEND {master}\n"
                                     for master in ("SDFHx1_ASAP7_75t_R", "TIELOx1_ASAP7_75t_R", "INVx2_ASAP7_75t_R")))
targets = write("floorplan/targets.toml", f'[inputs]\nsettings = "{work}/floorplan/settings.tcl"\n'
                f'limits = "{work}/floorplan/limits.toml"\nlef = ["{work}/floorplan/cells.lef"]\n'
                "[outline]\nwidth = 10.0\nheight = 10.0\ntolerance = 0.01\n[utilization]\ntarget = 50\ntolerance = 50\n"
                '[routing]\nsupply_top_used = "M2"\n[scan]\nchains = [0]\nflop = "SDFH*"\nlast_excluded = "*first_stage*"\n')


def floorplan(name, passes, design, used=None, reason=None):
    command = ["python3", "scripts/check_floorplan.py", "--level", "top", "--targets", targets, "--def", design]
    expect(f"floorplan, {name}", passes, command + (["--used-spares", used] if used else []), reason=reason)


floorplan("spares unused and off the chain", True, base_def, reason="PASS  scan/coverage: 4 of 4")
floorplan("used spare flop stitched and counted", True, changed_def, used_flop, "PASS  scan/coverage: 5 of 5")
floorplan("used spare inverter, no flop to count", True, base_def, used_inverter, "PASS  scan/used_spares: 0 of 0")
floorplan("spare flop in a chain but not on the used list", False, changed_def, reason="FAIL  scan/coverage: 5 of 4")
floorplan("used spare flop left out of the chain", False, base_def, used_flop,
          "FAIL  scan/used_spares: 0 of 1 used spare flops in chains, not ['spare_0_sdfh0']")
floorplan("one of two used spare flops left out of the chain", False, changed_def, used_both,
          "FAIL  scan/coverage: 5 of 6")
floorplan("used list names a spare the DEF lacks", False, changed_def, used_missing, "spare_7_sdfh0, which is not")
floorplan("used list cluster that the name does not give", False, changed_def, used_cluster, "cluster 3 does not match")
floorplan("used list names a spare twice", False, changed_def, used_twice, "listed twice")

# Constraint checks of the layout stages, in a plain Tcl shell: the timer's report is given, the
# block holds the spare cluster's cells, and no port is found, so every pin that is not passed by
# is a fault.
unclocked = write("unclocked.txt", "Warning: There are 2 unclocked register/latch pins.\n  spare_0_sdfh0/CLK\n"
                                   "  spare_0_sdfh1/CLK\nWarning: There are 2 unclocked register/latch pins.\n")
unconstrained = write("unconstrained.txt", "Warning: There is 1 unconstrained endpoint.\n  spare_0_sdfh0/D\n"
                      "[WARNING STA-9764] check_setup: 1 unconstrained endpoint(s), first spare_0_sdfh0/D.\n")
constraints_driver = write("constraints.tcl", """
set report [lindex $argv 1]
proc check_setup {args} { file copy -force $::report [lindex $args end] }
proc get_ports {args} { return {} }
set cells {spare_0_sdfh0 SDFHx1_ASAP7_75t_R spare_0_sdfh1 SDFHx1_ASAP7_75t_R spare_0_inv0 INVx2_ASAP7_75t_R}
namespace eval ord { proc get_db_block {} { return block } }
proc block {method args} {
    if {$method eq "getName"} { return selftest }
    set name [lindex $args 0]
    if {![dict exists $::cells $name]} { return NULL }
    interp alias {} cell_$name {} cell [dict get $::cells $name]
    return cell_$name
}
proc cell {master method} {
    interp alias {} master_$master {} master $master
    return master_$master
}
proc master {name method} { return $name }
source flow/common/checks.tcl
source flow/top/timing.tcl
if {[lindex $argv 0] eq "common"} {
    set failed [catch { check_constraints [file rootname $report].seen } message]
} else {
    set failed [catch { check_top_constraints [file rootname $report].seen } message]
}
if {$failed} {
    puts "FAIL  constraints: [string map {"\n" "; "} $message]"
    exit 1
}
puts "PASS  constraints: no fault in $report"
""")
# The common check keeps a warning of unconstrained endpoints as a fault even when it lists spare
# pins alone, so only the top's takes that report.
for check in ("common", "top"):
    for name, passes, report, used, reason in (
            ("spare flops unclocked, no used list", True, unclocked, "", None),
            ("spare flops unclocked, used list of an inverter", True, unclocked, used_inverter, None),
            ("used spare flop unclocked", False, unclocked, used_flop, "spare_0_sdfh0/CLK"),
            ("spare flop's input unconstrained, no used list", True, unconstrained, "", None),
            ("used spare flop's input unconstrained", False, unconstrained, used_flop, "spare_0_sdfh0/D"),
            ("used list names a spare the layout lacks", False, unclocked, used_missing, "spare_7_sdfh0 is not in selftest"),
            ("used list gives the wrong master", False, unclocked, used_master, "the list gives SDFHx2_ASAP7_75t_R"),
            ("used list names a spare twice", False, unclocked, used_twice, "line 2"),
            ("used list line without its role", False, unclocked, used_short, "line 1"),
            ("used list names no spare", False, unclocked, used_empty, "names no spare"),
            ("no used list", False, unclocked, str(work / "missing_used.txt"), "no list")):
        if check == "top" or report == unclocked:
            expect(f"{check} constraints, {name}", passes, ["tclsh", constraints_driver, check, report],
                   env={"ECO_USED_SPARES": used}, reason=reason)


# hand-off spare list: the used spares marked with their function, the free ones counted
def spare_list(name, passes, used=None, rows=None):
    global faults
    out = work / "spares.csv"
    out.unlink(missing_ok=True)
    command = ["python3", "flow/handoff/spares.py", "--def", changed_def, "--out", str(out)]
    result = subprocess.run(command + (["--used-spares", used] if used else []), capture_output=True, text=True)
    written = out.read_text().splitlines() if out.is_file() else []
    wrong = (result.returncode == 0) != passes or (passes and not all(row in written for row in rows or []))
    if not passes and out.is_file():
        wrong = True
    verdict = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["(no output)"]
    faults += wrong
    print(f"{'WRONG' if wrong else 'ok   '} spare list, {name}: {verdict[0][:150]} (exit {result.returncode})")


spare_list("no used list", True, rows=["instance,cell,cluster,role,x_um,y_um,orientation",
                                       "spare_0_sdfh0,SDFHx1_ASAP7_75t_R,0,sdfh0,6.000,2.000,N"])
spare_list("used flop marked", True, used_flop,
           rows=[f"# 1 used by the metal-only change ({used_flop}), 3 of 4 free",
                 "instance,cell,cluster,role,x_um,y_um,orientation,state,used_as",
                 "spare_0_sdfh0,SDFHx1_ASAP7_75t_R,0,sdfh0,6.000,2.000,N,used,u_regs.queue_was_full",
                 "spare_0_sdfh1,SDFHx1_ASAP7_75t_R,0,sdfh1,7.000,2.000,N,free,"])
spare_list("used list names a spare the DEF lacks", False, used_missing)
spare_list("used list gives the wrong master", False, used_master)
spare_list("used list line without its role", False, used_short)
spare_list("used list cluster that the name does not give", False, used_cluster)
spare_list("used list names no spare", False, used_empty)
spare_list("no used list file", False, str(work / "missing_used.txt"))

# GDS layers: a small top with a cell of active, gate and M1 placed twice and an M2-M3 via placed
# once, and copies of it with one change each, written by the Python that has the klayout module
klayout_python = os.environ.get("PYTHON_EXE") or "python3"
layer_map = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp")
gds_writer = write("gds_writer.py", """
import sys
import klayout.db as db

for change in sys.argv[2:]:
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("meq_top")
    cell = layout.create_cell("INVx2_ASAP7_75t_R")
    for layer, box in (((11, 0), (0, 200, 400, 600)), ((7, 0), (150, 0, 250, 1080)), ((19, 0), (0, 500, 400, 580))):
        cell.shapes(layout.layer(*layer)).insert(db.Box(*box))
    via = layout.create_cell("VIA_VIA23")
    for layer in ((20, 0), (25, 0), (30, 0)):
        via.shapes(layout.layer(*layer)).insert(db.Box(-36, -36, 36, 36))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Trans.M0, 2000, 0)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(1000, 3000)))
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 2964, 4000, 3036))
    if change == "metal":
        top.shapes(layout.layer(30, 0)).insert(db.Box(964, 3000, 1036, 6000))
    elif change == "active":
        top.shapes(layout.layer(11, 0)).insert(db.Box(3000, 200, 3400, 600))
    elif change == "gate":
        cell.shapes(layout.layer(7, 0)).insert(db.Box(300, 0, 340, 1080))
    elif change == "placement":
        next(instance for instance in top.each_inst() if instance.cell.name == cell.name).transform(db.Trans(216, 0))
    elif change == "via":
        next(instance for instance in top.each_inst() if instance.cell.name == via.name).transform(db.Trans(0, 216))
    elif change == "region":
        top.shapes(layout.layer(31, 0)).insert(db.Box(0, 0, 4000, 1000))
    elif change == "orphan":
        layout.create_cell("stray").shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 10, 10))
    layout.write(f"{sys.argv[1]}/top_{change}.gds")
""")
(work / "gds").mkdir()
gds_changes = ["base", "metal", "active", "gate", "placement", "via", "region", "orphan"]
written = subprocess.run([klayout_python, gds_writer, str(work / "gds")] + gds_changes, capture_output=True, text=True)
if written.returncode:
    faults += 1
    print(f"WRONG gds layers: the sample GDS files were not written: {(written.stdout + written.stderr).strip()[-150:]}")
else:
    def gds(change):
        return str(work / "gds" / f"top_{change}.gds")

    def layers(name, passes, eco, base=gds("base"), lyp=layer_map, reason=None):
        expect(f"gds layers, {name}", passes,
               [klayout_python, "scripts/gds_layers.py", "--base", base, "--eco", eco, "--layers", lyp], reason=reason)

    layers("the same file", True, gds("base"), reason="no layer differs")
    layers("a metal bar added", True, gds("metal"), reason="1 layer differs, all metal or via (M3 drawing 30/0)")
    layers("a via moved", True, gds("via"), reason="(M2 drawing 20/0, V2 drawing 25/0, M3 drawing 30/0)")
    layers("active added", False, gds("active"), reason="(Active drawing 11/0)")
    layers("a gate added inside the cell", False, gds("gate"), reason="(Gate drawing 7/0)")
    layers("a cell moved", False, gds("placement"), reason="2 of 3 differing layers")
    layers("a layer the kit does not name", False, gds("region"), reason="unnamed in the kit 31/0")
    layers("a second top cell", False, gds("orphan"), reason="top cells beside meq_top")
    layers("no ECO file", False, str(work / "gds" / "missing.gds"), reason="no GDS")
    layers("an unreadable base file", False, gds("base"), base=write("gds/text.gds", "no layout\n"), reason="cannot read")
    layers("no layer map", False, gds("metal"), lyp=str(work / "missing.lyp"), reason="cannot read the layer map")
    layers("a layer map without metal", False, gds("metal"), lyp=write("gds/bare.lyp", "<layer-properties/>\n"),
           reason="names no metal or via layer")

print(f"checks selftest: {'every check behaved' if faults == 0 else f'{faults} checks misbehaved'}")
sys.exit(1 if faults else 0)
