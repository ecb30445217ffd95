# GDS of a routed block: the DEF's wires and vias with the cells' drawn layouts, in KLayout.
#   klayout -zz -rd def=F.def -rd top=NAME -rd out=F.gds -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds"
#       -rd empty=REGEX -r flow/common/gds.py
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file if "def_file" in globals() else globals()["def"], options)
top_index = layout.cell(top).cell_index()

# cells from the LEF are outlines: drop their shapes and take the drawn ones
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

faults = []
allowed = re.compile(empty) if "empty" in globals() and empty else None
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        faults.append(f"{cell.name} has no drawn layout")
    if cell.name != top and cell.parent_cells() == 0:
        faults.append(f"{cell.name} is an orphan")
if faults:
    print("gds: " + "; ".join(faults[:10]))
    sys.exit(1)
result.write(out)
print(f"gds: wrote {out} with {sum(1 for _ in result.each_cell())} cells")
