"""Picture of the routed top: partitions, table SRAMs and the long buses in colour.

Run with the KLayout Python module:
picture.py GDS DEF BUS_WIRES PNG [WIDTH]
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, def_file, wires_file, image_file = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 1000

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
um = round(1 / layout.dbu)

# Named macros from the DEF, matched to the GDS by position
components = {}
with open(def_file) as handle:
    for match in re.finditer(r"- (\S+) (dedisp_part|RM_IHPSG13\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", handle.read()):
        name, master, x, y = match.groups()
        components[(int(x), int(y))] = name.replace("\\", "")


def name_of(box):
    for (x, y), name in components.items():
        if box.enlarged(um, um).contains(db.Point(x, y)):
            return name
    raise SystemExit(f"no DEF component at {box}")


partitions = []
tables = []
for inst in top.each_inst():
    if inst.cell.name == "dedisp_part":
        partitions.append((name_of(inst.bbox()), inst.bbox()))
    elif inst.cell.name.startswith("RM_IHPSG13_1P_256x48"):
        tables.append((name_of(inst.bbox()), inst.bbox()))
if len(partitions) != 4 or len(tables) != 4:
    raise SystemExit(f"expected four partitions and four table SRAMs, found {len(partitions)} and {len(tables)}")

# Overlay layers
outline = layout.layer(1000, 0)
labels = layout.layer(1001, 0)
sram_fill = layout.layer(1002, 0)
bus_numbers = {"smp_*": 1010, "trl_*": 1011, "psum_*": 1012, "so_*": 1013}
bus_layers = {bus: layout.layer(number, 0) for bus, number in bus_numbers.items()}
bus_colours = {"smp_*": 0xd62728, "trl_*": 0x2ca02c, "psum_*": 0x1f5fbf, "so_*": 0x9c27b0}


# Labels as polygons, which render at any scale and carry no origin mark
font = db.TextGenerator.default_generator()


def text(string, x, y, size, rotate=False, left=False):
    shape = font.text(string, layout.dbu, size / um / font.dheight())
    if rotate:
        shape.transform(db.Trans(db.Trans.R90))
    box = shape.bbox()
    anchor = db.Point(box.left if left else box.center().x, box.center().y)
    top.shapes(labels).insert(shape.moved(x - anchor.x, y - anchor.y))


for name, box in partitions:
    top.shapes(outline).insert(box)
    index = name.removeprefix("u_part")
    text(f"P{index}", box.center().x, box.center().y, 90 * um)
for name, box in tables:
    top.shapes(outline).insert(box)
    top.shapes(sram_fill).insert(box)
    index = re.search(r"\[(\d)\]", name).group(1)
    text(f"table SRAM {index}", box.center().x, box.center().y, 34 * um, rotate=True)

# The partitions' own SRAM rows
part_cell = layout.cell("dedisp_part")
for inst in top.each_inst():
    if inst.cell.name != "dedisp_part":
        continue
    for child in part_cell.each_inst():
        if child.cell.name.startswith("RM_IHPSG13"):
            top.shapes(sram_fill).insert(child.bbox().transformed(inst.cplx_trans))

# Bus wires, drawn wider than routed so that they show at this scale
half = 2 * um
with open(wires_file) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 7 or fields[0] not in bus_layers:
            continue
        x0, y0, x1, y1 = map(int, fields[3:])
        box = db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        top.shapes(bus_layers[fields[0]]).insert(box)

# Key, in the band under P3
die = top.bbox()
south = min(box.bottom for name, box in partitions)
left = min(box.left for name, box in partitions)
key = [("smp_*", "sample buses"), ("trl_*", "trial buses"), ("psum_*", "partial sums"), ("so_*", "search output")]
step = (max(box.right for name, box in partitions) - left) // len(key)
for position, (bus, words) in enumerate(key):
    x = left + position * step + 60 * um
    y = (south + die.bottom) // 2
    top.shapes(bus_layers[bus]).insert(db.Box(x - 50 * um, y - 12 * um, x - 10 * um, y + 12 * um))
    text(words, x, y, 28 * um, left=True)

# View
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(source, fill, frame, dither=0, line=1):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)


# Metal1 to Metal5 in pale grey, the layout underneath the overlay
for number in (8, 10, 30, 50, 67):
    show(f"{number}/0@1", 0xd8d8d8, 0xd8d8d8)
show("1002/0@1", 0xf3d9b1, 0xb07a2a)
for bus in ("so_*", "trl_*", "psum_*", "smp_*"):
    show(f"{bus_numbers[bus]}/0@1", bus_colours[bus], bus_colours[bus])
show("1000/0@1", 0xffffff, 0x202020, 1, 2)
show("1001/0@1", 0x000000, 0x000000)

view.zoom_box(die.to_dtype(layout.dbu).enlarged(10, 10))
height = round(width * die.height() / die.width())
view.save_image_with_options(image_file, width, height, 0, 1, 0, db.DBox(), False)
