# Read-back of the top GDS: klayout -zz -rd gds=F.gds -rd width=UM -rd height=UM -r gds_check.py
import pya

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
top = layout.cell("meq_top")
if tops != ["meq_top"] or top is None:
    raise SystemExit(f"gds: top cells {tops}, not meq_top alone")

box = top.dbbox()
print(f"HANDOFF gds meq_top size {box.width():.3f} {box.height():.3f} against {float(width):.3f} {float(height):.3f}")

placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
for name in ["meq_part", "fakeram7_256x256", "fakeram_256x64", "fakeram7_64x256", "fakeram7_128x64"]:
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"gds: no cell {name}")
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    within = sum(1 for _ in cell.each_parent_cell())
    print(f"HANDOFF gds {name} placed {placed.get(name, 0)} in top, {shapes} shapes, "
          f"{'empty' if cell.is_empty() else 'drawn'}, {within} parent cells")
standard = sum(count for name, count in placed.items() if name.endswith("_ASAP7_75t_R") or name.endswith("_ASAP7_75t_L") or name.endswith("_ASAP7_75t_SL"))
print(f"HANDOFF gds meq_top {standard} standard cells placed, {layout.cells()} cells in all")
