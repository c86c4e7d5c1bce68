#!/usr/bin/env python3
"""Largest distance from a placed standard cell to the nearest spare group.

Every cell of spare group N is an instance named spare_g<N>_<anything>. A group's
centre is the mean of its cells' centres, and distances are Manhattan, centre to centre.
"""
import argparse
import collections
import fnmatch
import re
import sys

SPARE_NAME = re.compile(r"^spare_g(\d+)_\S+$")
SIDEWAYS = {"E", "W", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
PERCENTILES = (50, 90, 99)


class InputError(Exception):
    pass


def read_lefs(paths):
    """Class and size in um of every macro."""
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            name = None
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1].rstrip(";") if len(words) > 1 else None
                elif words[0] == "SIZE":
                    try:
                        masters[name]["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                elif words[:2] == ["END", name]:
                    if masters[name]["size"] is None:
                        raise InputError(f"{path}:{number}: macro {name} has no SIZE")
                    name = None
    if not masters:
        raise InputError(f"no MACRO in {' '.join(paths)}")
    return masters


def read_components(path):
    """Units, component count as declared, and (name, master, x, y, orientation or None) of each component.

    Reads the file line by line and stops at END COMPONENTS, so the nets of a large DEF are never read.
    """
    units = None
    declared = None
    components = []
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                declared = int(words[1])
                break
        if units is None or declared is None:
            raise InputError(f"{path}: no UNITS DISTANCE MICRONS or no COMPONENTS section")

        tokens = []
        first = None
        ended = False
        for number, line in enumerate(handle, number + 1):
            words = line.split()
            if words[:2] == ["END", "COMPONENTS"]:
                ended = True
                break
            for word in words:
                if first is None:
                    first = number
                if word.endswith(";"):
                    if word != ";":
                        tokens.append(word[:-1])
                    components.append(component(tokens, path, first))
                    tokens = []
                    first = None
                else:
                    tokens.append(word)
        if not ended:
            raise InputError(f"{path}: COMPONENTS has no END COMPONENTS, so the file is cut short")
        if tokens:
            raise InputError(f"{path}:{first}: component without ';'")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} components but {len(components)} were read")
    return units, components


def component(tokens, path, number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"{path}:{number}: cannot read component '{' '.join(tokens[:4])}'")
    name, master = tokens[1], tokens[2]
    for index in range(3, len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in PLACEMENTS:
            try:
                if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                    raise ValueError
                return name, master, int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: cannot read the placement of {name}")
    return name, master, None, None, None


def percentile(values, share):
    return values[min(len(values) - 1, max(0, round(share / 100 * len(values)) - 1))]


def parse_region(text):
    try:
        name, corners = text.split(":", 1)
        x0, y0, x1, y1 = (float(value) for value in corners.split(","))
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME:x0,y0,x1,y1")
    return name, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEF")
    parser.add_argument("--max-um", type=float, required=True, help="largest distance allowed")
    parser.add_argument("--exclude", nargs="*", default=["sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_filltap*"],
                        help="masters that are not measured (shell patterns)")
    parser.add_argument("--region", action="append", type=parse_region, default=[],
                        help="NAME:x0,y0,x1,y1 in um, for a count of groups and cells by region")
    parser.add_argument("--bin-um", type=float, default=50.0, help="width of a histogram bin")
    parser.add_argument("--report", help="file for the whole report")
    args = parser.parse_args()

    lines = []
    try:
        masters = read_lefs(args.lef)
        units, components = read_components(args.def_path)

        missing = collections.Counter(master for _, master, _, _, _ in components if master not in masters)
        if missing:
            raise InputError(f"{sum(missing.values())} components of {len(missing)} masters not in any LEF, "
                             f"for example {sorted(missing)[0]}")
        unplaced = [name for name, _, x, _, _ in components if x is None]
        if unplaced:
            raise InputError(f"{len(unplaced)} components have no placement, for example {unplaced[0]}")

        groups = collections.defaultdict(list)
        cells = []
        excluded = 0
        for name, master, x, y, orientation in components:
            width, height = masters[master]["size"]
            if orientation in SIDEWAYS:
                width, height = height, width
            centre = (x / units + width / 2, y / units + height / 2)
            spare = SPARE_NAME.match(name)
            if spare:
                groups[int(spare.group(1))].append(centre)
            elif masters[master]["class"] != "CORE":
                continue
            elif any(fnmatch.fnmatchcase(master, pattern) for pattern in args.exclude):
                excluded += 1
            else:
                cells.append((name, centre))
        if not groups:
            raise InputError(f"no spare group (no instance named spare_g<N>_...) among {len(components)} components")
        if not cells:
            raise InputError("no standard cell to measure outside the spare groups")
    except InputError as error:
        print(f"SPARE DISTANCE FAIL: {error}")
        return 1

    # Group centres and distances
    centres = {}
    for number, members in groups.items():
        centres[number] = (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
    points = [(number, x, y) for number, (x, y) in sorted(centres.items())]
    distances = []
    worst = None
    for name, (x, y) in cells:
        distance, number = min((abs(x - group_x) + abs(y - group_y), number) for number, group_x, group_y in points)
        distances.append(distance)
        if worst is None or distance > worst[0]:
            worst = (distance, name, x, y, number)
    distances.sort()

    sizes = collections.Counter(len(members) for members in groups.values())
    lines += [
        f"spare distance on {args.def_path}",
        f"{len(cells)} standard cells measured, {excluded} fill, decap and tap cells not measured "
        f"({' '.join(args.exclude) or 'none excluded'})",
        f"{len(groups)} spare groups: "
        + ", ".join(f"{count} of {size} cells" for size, count in sorted(sizes.items())),
        "",
        f"{'group':>6} {'cells':>6} {'centre x':>10} {'centre y':>10}",
    ]
    for number, x, y in points:
        lines.append(f"{number:>6} {len(groups[number]):>6} {x:>10.2f} {y:>10.2f}")

    lines += ["", "distance to the nearest group: "
              + ", ".join(f"p{share} {percentile(distances, share):.2f} um" for share in PERCENTILES)
              + f", largest {distances[-1]:.2f} um", "",
              f"{'distance (um)':<18} {'cells':>7}"]
    bins = collections.Counter(int(distance // args.bin_um) for distance in distances)
    for index in range(max(bins) + 1):
        lines.append(f"{index * args.bin_um:>7.0f} - {(index + 1) * args.bin_um:<7.0f} {bins.get(index, 0):>8}")

    if args.region:
        lines += ["", f"{'region':<16} {'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8} {'groups':>7} {'cells':>7} "
                  f"{'cells per group':>16}"]
        for name, box in args.region:
            group_count = sum(1 for centre in centres.values() if inside(centre, box))
            cell_count = sum(1 for _, centre in cells if inside(centre, box))
            ratio = f"{cell_count / group_count:.0f}" if group_count else "no group"
            lines.append(f"{name:<16} {box[0]:>8.1f} {box[1]:>8.1f} {box[2]:>8.1f} {box[3]:>8.1f} "
                         f"{group_count:>7} {cell_count:>7} {ratio:>16}")

    distance, name, x, y, number = worst
    where = f"{name} at ({x:.2f}, {y:.2f}) um, nearest group {number}"
    if distance > args.max_um:
        verdict = f"SPARE DISTANCE FAIL: largest distance {distance:.2f} um exceeds {args.max_um:.2f} um, {where}"
    else:
        verdict = (f"SPARE DISTANCE PASS: largest distance {distance:.2f} um within {args.max_um:.2f} um, "
                   f"{len(groups)} groups for {len(cells)} cells, {where}")
    lines += ["", verdict]

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as output:
            output.write(text)
    return 1 if distance > args.max_um else 0


if __name__ == "__main__":
    sys.exit(main())
