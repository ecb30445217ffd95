# Picture of the ECO'd top from the DEFs, of a region or of the die: the start's cells grey, the
# cells that the ECO added red, macros dark.
#   klayout -zz -rd base=BASE.def -rd eco=ECO.def -rd lefs="A.lef B.lef" -rd region=north_strip|die
#       -rd out=F.png -r flow/eco/picture.py
import re

import pya


def components(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    found = {}
    for entry in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if name and place:
            found[name.group(1)] = (name.group(2), int(place.group(1)), int(place.group(2)), place.group(3))
    return text, units, found


sizes = {}
for path in lefs.split():
    for master, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.M | re.S):
        sizes[master] = (float(width), float(height))

_, _, start = components(base)
text, units, final = components(eco)
if region == "die":
    box = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
else:
    box = re.search(rf"^\s*-\s+{region}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
x0, y0, x1, y1 = (int(value) for value in box.groups())

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("strip")
old_layer = layout.layer(1, 0)
new_layer = layout.layer(2, 0)
macro_layer = layout.layer(3, 0)
for name, (master, x, y, orient) in final.items():
    if master not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    width, height = (int(round(value * units)) for value in sizes[master])
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    if x > x1 or y > y1 or x + width < x0 or y + height < y0:
        continue
    layer = new_layer if name not in start else macro_layer if width > 20 * units else old_layer
    top.shapes(layer).insert(pya.Box(x, y, x + width, y + height))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview = view.show_layout(layout, False)
view.select_cell(top.cell_index(), cellview)
for number, fill, frame, pattern in ((1, "#b0b0b0", "#808080", 0), (2, "#e02020", "#a00000", 0),
                                     (3, "#404040", "#202020", 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(x0 / units, y0 / units, x1 / units, y1 / units))
view.save_image(out, 1600, int(1600 * (y1 - y0) / (x1 - x0)))
print(f"picture: {sum(1 for name in final if name not in start and not re.match(r'(FILLER|DECAP)', final[name][0]))} new cells in {out}")
