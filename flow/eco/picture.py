# Picture of the changed top from its DEF: cells grey, macros dark, the spares that the change uses
# red, the others orange, and the wires of the routed nets blue.
#   klayout -zz -rd layout_def=FINAL.def -rd routes=ROUTES.txt -rd used=USED.txt -rd lefs="A.lef B.lef"
#       -rd region=die|x0,y0,x1,y1 (um) -rd out=F.png -r flow/eco/picture.py
import re

import pya

text = open(layout_def).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
routed = {line.split()[1] for line in open(routes).read().splitlines() if line.strip()}
used_spares = {line.split()[0] for line in open(used).read().splitlines() if line.strip() and not line.startswith("#")}

sizes = {}
for path in lefs.split():
    for master, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.M | re.S):
        sizes[master] = (float(width), float(height))

if region == "die":
    box = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    x0, y0, x1, y1 = (int(value) for value in box.groups())
else:
    x0, y0, x1, y1 = (int(float(value) * units) for value in region.split(","))

layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
cell_layer, used_layer, spare_layer, macro_layer, wire_layer = (layout.layer(number, 0) for number in range(1, 6))

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
for entry in section.split(";"):
    name = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
    place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
    if not name or not place or name.group(2) not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", name.group(2)):
        continue
    x, y = int(place.group(1)), int(place.group(2))
    width, height = (int(round(value * units)) for value in sizes[name.group(2)])
    if place.group(3) in ("W", "E", "FW", "FE"):
        width, height = height, width
    if x > x1 or y > y1 or x + width < x0 or y + height < y0:
        continue
    instance = name.group(1).replace("\\", "")
    layer = (used_layer if instance in used_spares else spare_layer if instance.startswith("spare_")
             else macro_layer if width > 20 * units else cell_layer)
    top.shapes(layer).insert(pya.Box(x, y, x + width, y + height))

# the routed nets' wires, drawn as paths of a fixed width so that they show at die scale
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
width = int((x1 - x0) / 800)
for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", nets, re.M | re.S):
    if entry.group(1) not in routed:
        continue
    for path in re.split(r"\bNEW\b|\+\s*ROUTED", entry.group(2))[1:]:
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if len(points) > 1:
            top.shapes(wire_layer).insert(pya.Path([pya.Point(*point) for point in points], width))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview = view.show_layout(layout, False)
view.select_cell(top.cell_index(), cellview)
for number, fill, frame in ((1, "#c8c8c8", "#a0a0a0"), (2, "#e02020", "#a00000"), (3, "#f0a040", "#c07000"),
                            (4, "#404040", "#202020"), (5, "#2040e0", "#1020a0")):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(x0 / units, y0 / units, x1 / units, y1 / units))
view.save_image(out, 1600, int(1600 * (y1 - y0) / (x1 - x0)))
print(f"picture: {len(used_spares)} used spares and {len(routed)} routed nets in {out}")
