#!/usr/bin/env python3
"""Simulation models of the ASAP7 cells in all three threshold flavours, from the slow Liberty."""

import glob
import os
import subprocess
import sys
import tempfile

library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
output = sys.argv[1]

files = []
for vt in ("RVT", "LVT", "SLVT"):
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        found = sorted(glob.glob(f"{library}/asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))
        if not found:
            sys.exit(f"cell_models: no {group} {vt} library in {library}")
        files.append(found[0])
    files.append(f"{library}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib")

# Liberty gives no function to the clock gate (a state table), so its model is tests/models' own.
with tempfile.NamedTemporaryFile("w", suffix=".ys", delete=False) as script:
    for path in files:
        script.write(f"read_liberty -ignore_miss_func {path}\n")
    script.write("delete ICG*\n")
    script.write(f"write_verilog -noattr {output}\n")
result = subprocess.run(["yosys", "-q", "-s", script.name], capture_output=True, text=True)
os.unlink(script.name)
if result.returncode != 0:
    sys.exit(f"cell_models: yosys failed\n{result.stderr[-2000:]}")
text = open(output).read()

# fill, decap and tap cells have supply pins only
with open(output, "w") as models:
    models.write("`timescale 1ps/1ps\n" + text)
    for vt in ("R", "L", "SL"):
        for cell in ("DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10", "FILLER", "FILLERxp5", "TAPCELL"):
            models.write(f"module {cell}_ASAP7_75t_{vt}();\nendmodule\n")
count = open(output).read().count("\nmodule ")
print(f"cell_models: {count} cell models in {output}")
