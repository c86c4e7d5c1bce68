#!/usr/bin/env python3
"""Sort the global router's congestion entries of the top by region and draw them over the floorplan."""
import argparse
import collections
import re
import struct
import sys
import zlib

PARTITION = "dedisp_part"
SIDEWAYS = {"E", "W", "FE", "FW"}
ENTRY = re.compile(
    r"violation type: (\w+) congestion\s*\n\s*srcs:[^\n]*\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n"
    r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
REGIONS = [
    "outline band, west", "outline band, east", "outline band, south", "outline band, north",
    "west strip", "channels", "inside partitions", "east region", "over table SRAMs", "table column gaps",
]


class InputError(Exception):
    pass


def read_text(path, kind):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError(f"cannot read {kind} {path}: {error.strerror}")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = read_text(path, "LEF")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_floorplan(path, sizes):
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    components = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not die or not components:
        raise InputError(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    dbu = int(units.group(1))
    floorplan = {"die": tuple(int(value) / dbu for value in die.groups()), "partitions": [], "tables": [], "pins": []}

    placement = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    macros = []
    for statement in components.group(1).split(";"):
        match = placement.search(statement)
        if not match or match.group(2) not in sizes:
            continue
        name, master, x, y, orientation = match.groups()
        width, height = sizes[master]
        if orientation in SIDEWAYS:
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        macros.append((name, master, (x0, y0, x0 + width, y0 + height)))
    floorplan["partitions"] = sorted((box for _, master, box in macros if master == PARTITION), key=lambda box: -box[1])
    if not floorplan["partitions"]:
        raise InputError(f"no placed {PARTITION} instance in {path}")
    east_edge = max(box[2] for box in floorplan["partitions"])
    floorplan["tables"] = sorted((box for _, master, box in macros if master != PARTITION and box[0] >= east_edge),
                                 key=lambda box: -box[1])
    if not floorplan["tables"]:
        raise InputError(f"no macro east of the partitions in {path}")

    # signal pins, as boxes in die coordinates
    pins = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
    for statement in (pins.group(1).split(";") if pins else []):
        if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not shape or not place:
            continue
        x0, y0, x1, y1 = (int(value) for value in shape.groups())
        if place.group(3) in SIDEWAYS:
            x0, y0, x1, y1 = y0, x0, y1, x1
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        floorplan["pins"].append(tuple(value / dbu for value in (origin_x + min(x0, x1), origin_y + min(y0, y1),
                                                                  origin_x + max(x0, x1), origin_y + max(y0, y1))))
    return floorplan


def read_entries(path):
    text = read_text(path, "congestion report")
    entries = []
    for match in ENTRY.finditer(text):
        direction, capacity, usage, excess = match.group(1), *(int(value) for value in match.group(2, 3, 4))
        box = tuple(float(value) for value in match.group(5, 6, 7, 8))
        entries.append({"direction": direction, "capacity": capacity, "usage": usage, "excess": excess, "box": box})
    stated = text.count("violation type:")
    if stated != len(entries):
        raise InputError(f"{path}: read {len(entries)} of {stated} entries")
    return entries


def inside(x, y, box):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def region_of(entry, floorplan, band):
    die_x0, die_y0, die_x1, die_y1 = floorplan["die"]
    x0, y0, x1, y1 = entry["box"]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    if x0 < die_x0 + band:
        return "outline band, west"
    if x1 > die_x1 - band:
        return "outline band, east"
    if y0 < die_y0 + band:
        return "outline band, south"
    if y1 > die_y1 - band:
        return "outline band, north"
    partitions = floorplan["partitions"]
    stack_x0 = min(box[0] for box in partitions)
    stack_x1 = max(box[2] for box in partitions)
    column_x0 = min(box[0] for box in floorplan["tables"])
    if x < stack_x0:
        return "west strip"
    if x < stack_x1:
        return "inside partitions" if any(inside(x, y, box) for box in partitions) else "channels"
    if x < column_x0:
        return "east region"
    return "over table SRAMs" if any(inside(x, y, box) for box in floorplan["tables"]) else "table column gaps"


def at_pin(entry, floorplan, band):
    """True for an edge entry whose gcell lies along a pin of that edge."""
    x0, y0, x1, y1 = entry["box"]
    return any(x0 < pin[2] + band and pin[0] - band < x1 and y0 < pin[3] + band and pin[1] - band < y1
               for pin in floorplan["pins"])


def summary(entries, floorplan, band, name):
    counts = collections.defaultdict(collections.Counter)
    for entry in entries:
        region = region_of(entry, floorplan, band)
        counts[region][entry["direction"]] += 1
        counts[region]["excess"] += entry["excess"]
        if region.startswith("outline band") and at_pin(entry, floorplan, band):
            counts[region]["at pins"] += 1
    header = f"{'region':<22} {'entries':>7} {'vertical':>8} {'horizontal':>10} {'excess':>7} {'at pins':>7}"
    lines = [f"congestion entries of {name}", header, "-" * len(header)]
    total = collections.Counter()
    for region in REGIONS:
        row = counts[region]
        entries_here = row["Vertical"] + row["Horizontal"]
        total.update(row)
        pins = f"{row['at pins']:>7}" if region.startswith("outline band") else f"{'':>7}"
        lines.append(f"{region:<22} {entries_here:>7} {row['Vertical']:>8} {row['Horizontal']:>10} {row['excess']:>7} {pins}")
    lines.append(f"{'all':<22} {total['Vertical'] + total['Horizontal']:>7} {total['Vertical']:>8} "
                 f"{total['Horizontal']:>10} {total['excess']:>7} {total['at pins']:>7}")
    return "\n".join(lines) + "\n"


# Picture

GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "P": "111101111100100", "T": "111010010010010",
    "+": "000010111010000",
}
WHITE, BLACK, GREY, BLUE = (255, 255, 255), (0, 0, 0), (225, 225, 225), (40, 90, 200)


def heat(fraction):
    """Yellow to dark red as the count rises."""
    fraction = min(max(fraction, 0.0), 1.0)
    if fraction < 0.5:
        return (255, int(235 - 260 * fraction), int(120 - 240 * fraction))
    return (int(255 - 250 * (fraction - 0.5)), int(105 - 200 * (fraction - 0.5)), 0)


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [bytearray(WHITE * width) for _ in range(height)]

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, int(x0)), min(self.width, int(x1))
        for row in range(max(0, int(y0)), min(self.height, int(y1))):
            self.pixels[row][3 * x0:3 * x1] = bytes(colour) * max(0, x1 - x0)

    def frame(self, x0, y0, x1, y1, colour, width=2):
        self.fill(x0, y0, x1, y0 + width, colour)
        self.fill(x0, y1 - width, x1, y1, colour)
        self.fill(x0, y0, x0 + width, y1, colour)
        self.fill(x1 - width, y0, x1, y1, colour)

    def text(self, x, y, string, colour, scale=4):
        for character in string:
            glyph = GLYPHS[character]
            for index, bit in enumerate(glyph):
                if bit == "1":
                    column, row = index % 3, index // 3
                    self.fill(x + column * scale, y + row * scale, x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 4 * scale

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as output:
            output.write(b"\x89PNG\r\n\x1a\n")
            output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            output.write(chunk(b"IEND", b""))


def draw(entries, floorplan, band, block, peak, path):
    die_x0, die_y0, die_x1, die_y1 = floorplan["die"]
    scale = 0.4
    margin, legend = 20, 90
    width = int((die_x1 - die_x0) * scale) + 2 * margin + legend
    height = int((die_y1 - die_y0) * scale) + 2 * margin
    canvas = Canvas(width, height)

    def to_pixel(x, y):
        return margin + (x - die_x0) * scale, margin + (die_y1 - y) * scale

    def box(rectangle):
        left, top = to_pixel(rectangle[0], rectangle[3])
        right, bottom = to_pixel(rectangle[2], rectangle[1])
        return left, top, right, bottom

    for rectangle in floorplan["partitions"]:
        canvas.fill(*box(rectangle), GREY)

    # entries per block of block x block um, both directions
    density = collections.Counter()
    for entry in entries:
        x0, y0, x1, y1 = entry["box"]
        density[(int(((x0 + x1) / 2 - die_x0) // block), int(((y0 + y1) / 2 - die_y0) // block))] += 1
    peak = peak or max(density.values(), default=1)
    for (column, row), count in density.items():
        x0, y0 = die_x0 + column * block, die_y0 + row * block
        canvas.fill(*box((x0, y0, min(x0 + block, die_x1), min(y0 + block, die_y1))), heat(count / peak))

    for rectangle in floorplan["partitions"]:
        canvas.frame(*box(rectangle), BLACK)
    for rectangle in floorplan["tables"]:
        canvas.frame(*box(rectangle), BLUE)
    band_box = box((die_x0 + band, die_y0 + band, die_x1 - band, die_y1 - band))
    canvas.frame(*band_box, (150, 150, 150), 1)
    canvas.frame(*box(floorplan["die"]), BLACK)
    for index, rectangle in enumerate(floorplan["partitions"]):
        left, top, right, bottom = box(rectangle)
        canvas.text((left + right) / 2 - 14, (top + bottom) / 2 - 10, f"P{index}", BLACK)
    for index, rectangle in enumerate(floorplan["tables"]):
        left, top, right, bottom = box(rectangle)
        canvas.text((left + right) / 2 - 14, (top + bottom) / 2 - 10, f"T{index}", BLUE)

    # scale of entries per block
    left = width - legend + 25
    steps = 10
    top = margin + 30
    for step in range(steps):
        canvas.fill(left, top + step * 40, left + 30, top + (step + 1) * 40, heat((steps - 1 - step + 0.5) / steps))
    canvas.frame(left, top, left + 30, top + steps * 40, BLACK, 1)
    canvas.text(left, top - 26, f"{peak}+" if max(density.values(), default=0) > peak else str(peak), BLACK, 3)
    canvas.text(left + 10, top + steps * 40 + 8, "1", BLACK, 3)
    canvas.write(path)
    return peak


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", nargs="+", required=True, help="congestion reports of global route")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same top, any stage after the floorplan")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the partition and the table SRAMs")
    parser.add_argument("--band", type=float, default=5.0, help="depth of the outline band, um")
    parser.add_argument("--block", type=float, default=36.0, help="side of a square of the picture, um")
    parser.add_argument("--png", help="picture of the first report")
    parser.add_argument("--peak", type=int, help="entries a square at the top of the colour scale, to compare pictures")
    parser.add_argument("--output", help="file for the tables")
    args = parser.parse_args()

    try:
        floorplan = read_floorplan(args.def_file, macro_sizes(args.lef))
        reports = [(path, read_entries(path)) for path in args.report]
    except InputError as error:
        print(f"CONGESTION MAP FAIL: {error}")
        return 1

    text = "\n".join(summary(entries, floorplan, args.band, path) for path, entries in reports)
    if args.png:
        peak = draw(reports[0][1], floorplan, args.band, args.block, args.peak, args.png)
        text += f"\npicture {args.png}: entries of {reports[0][0]} per {args.block:g} um square, 1 to {peak}\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
