"""Picture of the routed partition: its SRAM row and the pins of the long buses in colour.

Run with the KLayout Python module:
picture.py GDS DEF PNG [WIDTH]
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, def_file, image_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1000

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
um = round(1 / layout.dbu)
with open(def_file) as handle:
    text_of_def = handle.read()

# SRAMs by subband, and the pins of each bus
srams = {}
for match in re.finditer(r"- g_subband\\\[(\d)\\\]\S*u_macro (RM_IHPSG13\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)",
                         text_of_def):
    subband, master, x, y = match.groups()
    srams[(int(x), int(y))] = int(subband)
pins = {"smp_*": [], "trl_*": [], "psum_*": []}
section = text_of_def[text_of_def.index("\nPINS"):text_of_def.index("\nEND PINS")]
for match in re.finditer(r"- (\w+)\S* \+ NET[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
    name, x, y = match.groups()
    bus = name.split("_")[0] + "_*"
    if bus in pins:
        pins[bus].append(db.Point(int(x), int(y)))
if len(srams) != 4 or not all(pins.values()):
    raise SystemExit(f"expected four SRAMs and pins of every bus, found {len(srams)} SRAMs and {pins.keys()}")

# Registers by subband, other cells in grey
cells = {"logic": [], "other registers": [], 0: [], 1: [], 2: [], 3: []}
for match in re.finditer(r"- (\S+) (sg13g2_\w+) \+ (?:SOURCE \w+ \+ )?(?:PLACED|FIXED) \( (\d+) (\d+) \)",
                         text_of_def):
    name, master, x, y = match.groups()
    if re.match(r"sg13g2_(fill|decap|antenna)", master):
        continue
    size = layout.cell(master).bbox() if layout.cell(master) else None
    if size is None:
        continue
    box = db.Box(int(x), int(y), int(x) + size.width(), int(y) + size.height())
    if not re.match(r"sg13g2_s?df", master):
        cells["logic"].append(box)
        continue
    subband = re.match(r"g_subband\\\[(\d)\\\]", name)
    cells[int(subband.group(1)) if subband else "other registers"].append(box)
cell_numbers = {"logic": 1020, "other registers": 1021, 0: 1022, 1: 1023, 2: 1024, 3: 1025}
cell_colours = {"logic": 0xdadada, "other registers": 0x707070, 0: 0x8ab6e0, 1: 0xa6d49a, 2: 0xe6a3a3, 3: 0xc5a8dc}
for group, boxes in cells.items():
    layer = layout.layer(cell_numbers[group], 0)
    for box in boxes:
        top.shapes(layer).insert(box)

outline = layout.layer(1000, 0)
labels = layout.layer(1001, 0)
sram_fill = layout.layer(1002, 0)
bus_numbers = {"smp_*": 1010, "trl_*": 1011, "psum_*": 1012}
bus_colours = {"smp_*": 0xd62728, "trl_*": 0x2ca02c, "psum_*": 0x1f5fbf}
font = db.TextGenerator.default_generator()


def text(string, x, y, size, align="center"):
    shape = font.text(string, layout.dbu, size / um / font.dheight())
    box = shape.bbox()
    anchor = db.Point({"left": box.left, "right": box.right, "center": box.center().x}[align], box.center().y)
    top.shapes(labels).insert(shape.moved(x - anchor.x, y - anchor.y))


die = top.bbox()
top.shapes(outline).insert(die)
for inst in top.each_inst():
    if not inst.cell.name.startswith("RM_IHPSG13"):
        continue
    box = inst.bbox()
    subband = next(index for (x, y), index in srams.items() if box.enlarged(um, um).contains(db.Point(x, y)))
    top.shapes(sram_fill).insert(box)
    text(f"SUBBAND {subband} SRAM", box.center().x, box.center().y, 24 * um)

# Pins drawn as marks reaching into the partition, with the bus name beside each group
places = []
for bus, points in pins.items():
    layer = layout.layer(bus_numbers[bus], 0)
    for point in points:
        inward = 1 if point.x < die.center().x else -1
        top.shapes(layer).insert(db.Box(point.x, point.y - 2 * um, point.x + inward * 40 * um, point.y + 2 * um))
    ys = sorted(point.y for point in points)
    places.append([points[0].x < die.center().x, ys[len(ys) // 2], bus])

# Labels on one edge kept apart
size = 26 * um
places.sort()
for previous, place in zip(places, places[1:]):
    if previous[0] == place[0] and abs(place[1] - previous[1]) < 1.5 * size:
        place[1] = previous[1] - round(1.5 * size)
for west, y, bus in places:
    if west:
        text(bus, die.left + 50 * um, y, size, "left")
    else:
        text(bus, die.right - 50 * um, y, size, "right")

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


for group, number in cell_numbers.items():
    show(f"{number}/0@1", cell_colours[group], cell_colours[group])
show("1002/0@1", 0xf3d9b1, 0xb07a2a)
for bus, number in bus_numbers.items():
    show(f"{number}/0@1", bus_colours[bus], bus_colours[bus])
show("1000/0@1", 0xffffff, 0x202020, 1, 2)
show("1001/0@1", 0x000000, 0x000000)

view.zoom_box(die.to_dtype(layout.dbu).enlarged(10, 10))
height = round(width * (die.height() + 20 * um) / (die.width() + 20 * um))
view.save_image_with_options(image_file, width, height, 0, 1, 0, db.DBox(), False)
