#!/usr/bin/env python3
"""Layout and size targets that sign-off does not measure."""
import argparse
import math
import re
import sys
from pathlib import Path

PARTITION = "dedisp_part"
SEARCH_OUTPUT = re.compile(r"so_(valid|trial\[\d+\]|sum\[\d+\])$")
REPEATER = re.compile(r"sg13g2_(buf|dlygate\w*|inv)_\d+$")
FLOP = re.compile(r"sg13g2_s?df\w*_\d+$")
FILL = re.compile(r"sg13g2_(fill|decap)_")
NOT_INSTANCES = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class InputError(Exception):
    pass


def read_lef(paths):
    """Size, class and pin directions of each macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise InputError(f"{path}: no units or die area")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "cells": {}, "pins": {},
              "nets": {}, "pin_nets": {}}
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        count_x, count_y, step_x = int(match.group(3)), int(match.group(4)), int(match.group(5))
        layout["rows"].append(count_x * count_y * max(step_x, 1) / scale)
    for words in section(text, "COMPONENTS"):
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        layout["cells"][words[1].replace("\\", "")] = (words[2], place)
    for words in section(text, "PINS"):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                layout["pins"][words[1]] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
    for words in section(text, "NETS"):
        connections = [(instance.replace("\\", ""), pin)
                       for instance, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(words))]
        layout["nets"][words[1]] = connections
        for connection in connections:
            layout["pin_nets"][connection] = words[1]
    if not layout["cells"]:
        raise InputError(f"{path}: no components")
    return layout


def box(macros, master, place):
    width, height = macros[master]["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def channels(layout, macros):
    """Gaps between neighbouring partitions, as (first, second, width)."""
    boxes = {name: box(macros, master, place) for name, (master, place) in layout["cells"].items()
             if master == PARTITION and place}
    if len(boxes) < 2:
        raise InputError(f"fewer than two placed {PARTITION} instances")
    found = []
    for name, (x0, y0, x1, y1) in boxes.items():
        above = [(other[1] - y1, other_name) for other_name, other in boxes.items()
                 if other_name != name and min(x1, other[2]) > max(x0, other[0]) and other[1] >= y0 + 1e-6]
        right = [(other[0] - x1, other_name) for other_name, other in boxes.items()
                 if other_name != name and min(y1, other[3]) > max(y0, other[1]) and other[0] >= x0 + 1e-6]
        for candidates in (above, right):
            if candidates:
                gap, other_name = min(candidates)
                found.append((name, other_name, gap))
    return found


def output_flops(layout, macros):
    """For each search output pin, the flip-flop behind it, through repeaters."""
    result = {}
    for pin in sorted(layout["pins"]):
        if not SEARCH_OUTPUT.match(pin):
            continue
        net = layout["pin_nets"].get(("PIN", pin))
        flop = None
        for _ in range(20):
            drivers = [(instance, name) for instance, name in layout["nets"].get(net, [])
                       if instance != "PIN" and instance in layout["cells"]
                       and name in macros.get(layout["cells"][instance][0], {}).get("outputs", ())]
            if len(drivers) != 1:
                break
            instance, name = drivers[0]
            master = layout["cells"][instance][0]
            if FLOP.match(master):
                flop = instance
                break
            if not REPEATER.match(master):
                break
            net = layout["pin_nets"].get((instance, "A"))
        result[pin] = flop
    if not result:
        raise InputError("no so_* pins")
    return result


def count_cells(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    match = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no module {module}")
    body = re.sub(r"\(\*.*?\*\)", " ", match.group(1), flags=re.S)
    count = 0
    for statement in body.split(";"):
        words = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if words and words.group(1) not in NOT_INSTANCES:
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True, help="the tile's latest layout")
    parser.add_argument("--part-def", required=True, help="the partition's placed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, SRAM and partition LEF")
    parser.add_argument("--tile-synth", required=True)
    parser.add_argument("--part-synth", required=True)
    parser.add_argument("--max-channel", type=float, default=40.0, help="um")
    parser.add_argument("--utilization", type=float, default=62.0, help="start, percent")
    parser.add_argument("--utilization-below", type=float, default=3.0, help="points allowed under the start")
    parser.add_argument("--utilization-above", type=float, default=8.0, help="points allowed for scan and repair")
    parser.add_argument("--max-flop-distance", type=float, default=100.0, help="um, flop to its so_* pin")
    parser.add_argument("--max-die-area", type=float, default=5.2, help="mm2, ceiling of the area-recovered outline")
    parser.add_argument("--max-slot", type=float,
                        help="um, width and height of a slot that the die must fit, in place of the area target")
    parser.add_argument("--max-aspect", type=float, default=1.5)
    parser.add_argument("--planned-part-cells", type=int, default=13140, help="first synthesis at SUBBANDS = 4")
    parser.add_argument("--planned-tile-cells", type=int, default=4978, help="first synthesis at SUBBANDS = 4")
    parser.add_argument("--cell-margin", type=float, default=1.25, help="spread of synthesis settings")
    args = parser.parse_args()

    results = []

    def record(name, ok, text):
        results.append((name, ok))
        print(f"{'ok  ' if ok else 'FAIL'} {name}: {text}")

    try:
        for path in [args.tile_def, args.part_def, args.tile_synth, args.part_synth] + args.lef:
            if not Path(path).is_file():
                raise InputError(f"{path}: no such file")
        macros = read_lef(args.lef)
        tile = read_def(args.tile_def)
        part = read_def(args.part_def)
        unknown = sorted({master for master, place in list(tile["cells"].values()) + list(part["cells"].values())
                          if master not in macros})
        if unknown:
            raise InputError(f"masters without LEF: {', '.join(unknown[:5])}")
    except (InputError, OSError) as error:
        print(f"TARGETS FAIL: input not read: {error}")
        return 1

    # Channels between partitions
    try:
        gaps = channels(tile, macros)
        widest = max(gap for first, second, gap in gaps)
        narrowest = min(gap for first, second, gap in gaps)
        detail = ", ".join(f"{first}-{second} {gap:.2f}" for first, second, gap in gaps)
        record("channels", 0 <= narrowest and widest <= args.max_channel,
               f"{detail} um (at most {args.max_channel:g}, no overlap)")
    except InputError as error:
        record("channels", False, str(error))

    # Partition utilization: cells over the rows, which leave out the SRAMs and their halos
    row_height = min((macro["size"][1] for macro in macros.values() if macro["class"] == "CORE"), default=0.0)
    row_area = sum(part["rows"]) * row_height
    cell_area = sum(macros[master]["size"][0] * macros[master]["size"][1]
                    for master, place in part["cells"].values()
                    if macros[master]["class"] == "CORE" and not FILL.match(master))
    low = args.utilization - args.utilization_below
    high = args.utilization + args.utilization_above
    utilization = 100.0 * cell_area / row_area if row_area else 0.0
    record("partition utilization", low <= utilization <= high,
           f"{utilization:.1f}% ({cell_area:.0f} of {row_area:.0f} um2 of rows, allowed {low:g} to {high:g})")

    # Final adder's output flops near their east pins
    try:
        flops = output_flops(tile, macros)
        missing = [pin for pin, flop in flops.items() if flop is None]
        distances = []
        for pin, flop in flops.items():
            if flop is None:
                continue
            master, place = tile["cells"][flop]
            x0, y0, x1, y1 = box(macros, master, place)
            pin_x, pin_y = tile["pins"][pin]
            distances.append((abs((x0 + x1) / 2 - pin_x) + abs((y0 + y1) / 2 - pin_y), pin, flop))
        east = tile["die"][2]
        far_from_east = [pin for pin in flops if abs(tile["pins"][pin][0] - east) > 1.0]
        if distances:
            distance, pin, flop = max(distances)
            text = f"farthest {distance:.1f} um ({flop} to {pin}), {len(distances)} flops"
        else:
            distance, text = math.inf, "no flop found"
        if missing:
            text += f", no flop behind {len(missing)} pins such as {missing[0]}"
        if far_from_east:
            text += f", {len(far_from_east)} pins off the east edge such as {far_from_east[0]}"
        record("output flops", distance <= args.max_flop_distance and not missing and not far_from_east,
               f"{text} (at most {args.max_flop_distance:g}, Manhattan)")
    except InputError as error:
        record("output flops", False, str(error))

    # Die area and aspect
    x0, y0, x1, y1 = tile["die"]
    width, height = x1 - x0, y1 - y0
    area = width * height / 1e6
    aspect = max(width, height) / min(width, height)
    if args.max_slot is None:
        record("die area", area <= args.max_die_area, f"{width:.2f} x {height:.2f} um, {area:.3f} mm2 "
               f"(at most {args.max_die_area:g})")
    else:
        record("die slot", max(width, height) <= args.max_slot, f"{width:.2f} x {height:.2f} um, {area:.3f} mm2 "
               f"(width and height at most {args.max_slot:g})")
    record("die aspect", aspect <= args.max_aspect, f"{aspect:.3f} (at most {args.max_aspect:g})")

    # Synthesized size of each level
    for level, path, module, planned in (("partition", args.part_synth, "dedisp_part", args.planned_part_cells),
                                         ("tile", args.tile_synth, "dedisp_tile", args.planned_tile_cells)):
        limit = args.cell_margin * planned
        try:
            cells = count_cells(path, module)
            record(f"{level} cells", 0 < cells <= limit, f"{cells} in {module} (at most {limit:.0f})")
        except InputError as error:
            record(f"{level} cells", False, str(error))

    failed = [name for name, ok in results if not ok]
    if failed:
        print(f"TARGETS FAIL: {len(failed)} of {len(results)} ({', '.join(failed)})")
        return 1
    print(f"TARGETS PASS: {len(results)} targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
