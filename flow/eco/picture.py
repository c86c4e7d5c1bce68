"""Picture of the ECO's corner of the routed top: every spare cell that the ECO put to use, in red.

Run with the KLayout Python module:
picture.py GDS DEF CHANGE_LIST PNG [WIDTH]
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, def_file, summary_file, image_file = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 1000

added = set()
with open(summary_file) as handle:
    for line in handle:
        if line.startswith("spare "):
            added.add(line.split()[1])
if not added:
    raise SystemExit(f"picture: no spare cell listed in {summary_file}")
places = {}
with open(def_file) as handle:
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", handle.read(), re.M):
        name = match.group(1).replace("\\", "")
        if name in added:
            places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
if len(places) != len(added):
    raise SystemExit(f"picture: {len(added) - len(places)} used spares not found in {def_file}")

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
scale = round(1 / layout.dbu) / 1000

# Used spares: the instance of the same cell whose box starts within 0.5 um of its DEF origin
marks = layout.layer(db.LayerInfo(1000, 0, "eco"))
found = 0
wanted = {}
for name, (master, x, y) in places.items():
    wanted.setdefault(master, []).append(db.Point(round(x * scale), round(y * scale)))
for inst in top.each_inst():
    points = wanted.get(inst.cell.name, [])
    for point in points:
        if inst.bbox().p1.distance(point) < 500 * scale:
            top.shapes(marks).insert(inst.bbox())
            points.remove(point)
            found += 1
            break
if found != len(added):
    raise SystemExit(f"picture: {found} of {len(added)} used spares found in {gds_file}")

# A window round them, 40 um wider on each side
region = db.Region(top.begin_shapes_rec(marks)).bbox().enlarged(40 * round(1 / layout.dbu), 40 * round(1 / layout.dbu))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, True)
view.active_cellview().layout().layer(db.LayerInfo(1000, 0, "eco"))
view.active_cellview().cell.shapes(view.active_cellview().layout().layer(db.LayerInfo(1000, 0, "eco"))).insert(
    db.Region(top.begin_shapes_rec(marks)))
view.add_missing_layers()
# the base's layout in light grey, under the used spares
for layer in view.each_layer():
    layer.visible = True
    layer.fill_color = 0xd8d8d8
    layer.frame_color = 0xb0b0b0
    layer.dither_pattern = 2
    layer.width = 1
eco = lay.LayerProperties()
eco.source = "1000/0@1"
eco.frame_color = 0xd00000
eco.fill_color = 0xd00000
eco.dither_pattern = 0
eco.width = 2
view.insert_layer(view.end_layers(), eco)
view.max_hier()
view.zoom_box(db.DBox(region.left * layout.dbu, region.bottom * layout.dbu, region.right * layout.dbu,
                      region.top * layout.dbu))
height = int(width * region.height() / region.width())
view.save_image(image_file, width, height)
print(f"picture: {found} used spares in a window of {region.width() * layout.dbu:.0f} x "
      f"{region.height() * layout.dbu:.0f} um, {image_file}")
