#!/usr/bin/env python3
"""Count the routed nets that cross a horizontal line east of the partitions, by region and layer."""
import argparse
import re
import sys

PARTITION = "dedisp_part"
SIDEWAYS = {"E", "W", "FE", "FW"}
PATH_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
SKIPPED_USES = {"POWER", "GROUND"}


class InputError(Exception):
    pass


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"{path} has no {name} section")
    return match.group(1)


def read_layout(path, sizes):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or no rectangular DIEAREA")
    dbu = int(units.group(1))
    layout = {
        "dbu": dbu,
        "die": tuple(int(value) / dbu for value in die.groups()),
        "macros": [],
        "nets": section(text, "NETS", path),
    }

    # placed macros, with their sizes from the LEFs
    placement = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for statement in section(text, "COMPONENTS", path).split(";"):
        match = placement.search(statement)
        if not match or match.group(2) not in sizes:
            continue
        name, master, x, y, orientation = match.groups()
        width, height = sizes[master]
        if orientation in SIDEWAYS:
            width, height = height, width
        x0, y0 = int(x) / dbu, int(y) / dbu
        layout["macros"].append({"name": name, "master": master, "box": (x0, y0, x0 + width, y0 + height)})
    return layout


def wires(nets_text, dbu):
    """Yield (net, layer, x0, y0, x1, y1) in um for each wire segment of a signal or clock net."""
    for statement in nets_text.split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        net = tokens[1]
        uses = {tokens[i + 2] for i in range(len(tokens) - 2) if tokens[i] == "+" and tokens[i + 1] == "USE"}
        if uses & SKIPPED_USES:
            continue

        layer = None
        previous = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                layer = None
                previous = None
                index += 1
                continue
            if token in PATH_STARTS and index + 1 < len(tokens):
                layer = tokens[index + 1]
                previous = None
                index += 2
                continue
            if layer is None:
                index += 1
                continue
            if token == "RECT":
                index += 6
                continue
            if token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
                continue
            if token == "VIRTUAL":
                previous = None
                index += 1
                continue
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) < 2:
                    raise InputError(f"net {net}: point without two coordinates")
                x = previous[0] if values[0] == "*" and previous else values[0]
                y = previous[1] if values[1] == "*" and previous else values[1]
                if "*" in (x, y):
                    raise InputError(f"net {net}: '*' without a point before it")
                point = (int(x), int(y))
                if previous and previous != point:
                    x0, x1 = sorted((previous[0], point[0]))
                    y0, y1 = sorted((previous[1], point[1]))
                    yield net, layer, x0 / dbu, y0 / dbu, x1 / dbu, y1 / dbu
                previous = point
                index = end + 1
                continue
            index += 1


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the partition and the table SRAMs")
    parser.add_argument("--y", type=float, default=1300.0, help="line to cross, um")
    parser.add_argument("--band", type=float, default=5.0, help="depth of the outline band, um")
    parser.add_argument("--layout", help="name of the layout in the header, for example a flow run")
    parser.add_argument("--output", help="file for the table")
    args = parser.parse_args()

    try:
        sizes = macro_sizes(args.lef)
        if PARTITION not in sizes:
            raise InputError(f"no LEF gives the size of {PARTITION}")
        layout = read_layout(args.def_file, sizes)
        die_x0, die_y0, die_x1, die_y1 = layout["die"]
        if not die_y0 < args.y < die_y1:
            raise InputError(f"y = {args.y:.2f} um lies outside the die ({die_y0:.2f} to {die_y1:.2f} um)")

        partitions = [macro for macro in layout["macros"] if macro["master"] == PARTITION]
        if not partitions:
            raise InputError(f"no placed {PARTITION} instance in {args.def_file}")
        east_edge = max(macro["box"][2] for macro in partitions)

        # The table column is every other macro east of the partitions, whatever its height.
        tables = [macro for macro in layout["macros"] if macro["master"] != PARTITION and macro["box"][0] >= east_edge]
        if not tables:
            raise InputError(f"no macro east of the partitions (x >= {east_edge:.2f} um)")
        # Tables whose x spans overlap make one column.
        columns = []
        for macro in sorted(tables, key=lambda macro: macro["box"][0]):
            if columns and macro["box"][0] < columns[-1][1]:
                columns[-1][1] = max(columns[-1][1], macro["box"][2])
            else:
                columns.append([macro["box"][0], macro["box"][2]])
        column_x0, column_x1 = columns[0][0], columns[-1][1]
        under_line = [macro["name"] for macro in tables if macro["box"][1] <= args.y <= macro["box"][3]]

        regions = [("east logic region", east_edge, column_x0)]
        if len(columns) == 1:
            regions.append(("over the table SRAMs", column_x0, column_x1))
        else:
            names = (["over the inner column", "over the outer column"] if len(columns) == 2
                     else [f"over table column {number + 1}" for number in range(len(columns))])
            for number, (x0, x1) in enumerate(columns):
                if number:
                    regions.append(("between the table columns", columns[number - 1][1], x0))
                regions.append((names[number], x0, x1))
        regions.append(("strip to the outline", column_x1, die_x1))
        band_x0 = die_x1 - args.band
        crossings = {name: {} for name, _, _ in regions}
        in_band = {}
        over_tables = {}
        vertical = 0
        for net, layer, left, bottom, right, top in wires(layout["nets"], layout["dbu"]):
            # Pin access reaches less than 1 um into an SRAM, so only longer runs count as over it.
            if bottom == top:
                boxes = [macro["box"] for macro in tables if macro["box"][1] <= bottom <= macro["box"][3]]
                if any(min(right, box[2]) - max(left, box[0]) >= 1.0 for box in boxes):
                    over_tables.setdefault(layer, set()).add(net)
                continue
            vertical += 1
            if left < east_edge or not bottom <= args.y < top:
                continue
            for name, x0, x1 in regions:
                if x0 <= left < x1 or (name == regions[-1][0] and left == x1):
                    crossings[name].setdefault(net, set()).add(layer)
            if left >= band_x0:
                in_band.setdefault(net, set()).add(layer)
        if vertical == 0:
            raise InputError(f"{args.def_file} has no routed vertical wire")
    except InputError as error:
        print(f"CROSSING COUNT FAIL: {error}")
        return 1

    every_net = set().union(*(set(nets) for nets in crossings.values()))
    if not every_net:
        print(f"CROSSING COUNT FAIL: no net crosses y = {args.y:.2f} um east of x = {east_edge:.2f} um "
              f"({vertical} vertical wire segments read)")
        return 1

    layers = sorted({layer for nets in crossings.values() for found in nets.values() for layer in found}, key=natural)
    header = f"{'region':<28} {'x (um)':<17} {'nets':>5} " + " ".join(f"{layer:>7}" for layer in layers)
    lines = [
        f"crossing of y = {args.y:.2f} um on {args.layout or args.def_file}",
        f"partitions' east edge x = {east_edge:.2f} um ({len(partitions)} {PARTITION}), "
        + (f"table column {column_x0:.2f} to {column_x1:.2f} um" if len(columns) == 1 else
           "table columns " + ", ".join(f"{x0:.2f} to {x1:.2f}" for x0, x1 in columns) + " um")
        + f", die edge {die_x1:.2f} um",
        "macros under the line: " + (", ".join(under_line) if under_line else "none (gap in the table column)"
                                     if len(columns) == 1 else "none (a gap in each table column)"),
        "",
        header,
        "-" * len(header),
    ]

    def row(label, x0, x1, nets):
        counts = " ".join(f"{sum(1 for found in nets.values() if layer in found):>7}" for layer in layers)
        return f"{label:<28} {x0:>7.2f}-{x1:<9.2f} {len(nets):>5} {counts}"

    for name, x0, x1 in regions:
        lines.append(row(name, x0, x1, crossings[name]))
    lines.append(row(f"  of which in the {args.band:g} um band", band_x0, die_x1, in_band))
    merged = {}
    for nets in crossings.values():
        for net, found in nets.items():
            merged.setdefault(net, set()).update(found)
    lines.append(row("east of the partitions", east_edge, die_x1, merged))
    lines += [
        "",
        "A net counts once in a region, and once on each layer on which it crosses there.",
        "nets with a horizontal wire 1 um or more over a table SRAM, anywhere along the column: "
        + (", ".join(f"{len(over_tables[layer])} on {layer}" for layer in sorted(over_tables, key=natural)) or "none"),
        f"CROSSING COUNT: {len(merged)} nets cross y = {args.y:.2f} um east of the partitions",
    ]

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
