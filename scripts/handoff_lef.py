#!/usr/bin/env python3
"""Pins, supply straps and outline of a hard macro's LEF, checked against the sides they belong on."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLUSTER_GAP = 500.0
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", None: "?"}


def parse_lef(path):
    macro = None
    pins = {}
    obstructions = set()
    pin = None
    layer = None
    in_obstruction = False
    for raw in Path(path).read_text().splitlines():
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"name": words[1], "size": None}
        elif words[0] == "SIZE" and macro:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif words[0] == "DIRECTION" and pin:
            pin["direction"] = words[1]
        elif words[0] == "USE" and pin:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructions.add(layer)
        elif words[0] == "RECT" and pin and not in_obstruction:
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif words[0] == "OBS":
            in_obstruction = True
            pin = None
        elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
            pin = None
        elif words[0] == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
    if not macro or not macro["size"]:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro, pins, obstructions


def sides_of(shapes, width, height):
    sides = set()
    for _, x0, y0, x1, y1 in shapes:
        if x0 <= 0:
            sides.add("west")
        if x1 >= width:
            sides.add("east")
        if y0 <= 0:
            sides.add("south")
        if y1 >= height:
            sides.add("north")
    return sides


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


def straps(shapes, width):
    """Straps that run the whole width, as (centre, width) pairs."""
    found = sorted({((y0 + y1) / 2, round(y1 - y0, 3)) for _, x0, y0, x1, y1 in shapes if x0 <= 0 and x1 >= width})
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--side", nargs=2, action="append", metavar=("SIDE", "PATTERN"), required=True,
                        help="pins whose name matches PATTERN belong on SIDE; the first match counts")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--supplies", nargs=2, default=["VDD", "VSS"])
    parser.add_argument("--table", help="write the pin and supply tables (reStructuredText) here")
    parser.add_argument("--doc", help="fail unless this document holds the pin table unchanged")
    args = parser.parse_args()

    failures = []
    macro, pins, obstructions = parse_lef(args.lef)
    width, height = macro["size"]

    # Supplies on the top layer
    supply_rows = []
    for net, use in zip(args.supplies, ("POWER", "GROUND")):
        pin = pins.get(net)
        if not pin:
            failures.append(f"no supply pin {net}")
            continue
        if pin["use"] != use:
            failures.append(f"{net} is USE {pin['use']}, not {use}")
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {args.supply_layer}:
            failures.append(f"{net} is on {', '.join(sorted(layers)) or 'no layer'}, not on {args.supply_layer} alone")
        found = straps([shape for shape in pin["shapes"] if shape[0] == args.supply_layer], width)
        if not found:
            failures.append(f"{net} has no {args.supply_layer} strap across the macro")
            continue
        centres = [centre for centre, _ in found]
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        widths = sorted({strap_width for _, strap_width in found})
        supply_rows.append((net, args.supply_layer, len(found), widths, pitches, centres[0], centres[-1]))

    # Signal pins on their sides
    rules = [(side, re.compile(pattern)) for side, pattern in args.side]
    used_rules = set()
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            failures.append(f"{name} has no shape")
            continue
        wanted = next((side for side, pattern in rules if pattern.fullmatch(name)), None)
        if wanted is None:
            failures.append(f"{name} matches no side")
            continue
        used_rules.add(wanted)
        sides = sides_of(pin["shapes"], width, height)
        if sides != {wanted}:
            failures.append(f"{name} is on {', '.join(sorted(sides)) or 'no edge'}, not on the {wanted} side")
            continue
        along = [(x0 + x1) / 2 if wanted in ("south", "north") else (y0 + y1) / 2 for _, x0, y0, x1, y1 in pin["shapes"]]
        layers = sorted({shape[0] for shape in pin["shapes"]})
        bus, _ = bus_of(name)
        groups[(wanted, bus)].append((name, pin["direction"], layers, min(along), max(along)))
    for side, _ in rules:
        if side not in used_rules:
            failures.append(f"no pin belongs on the {side} side")
    missing = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", args.supply_layer} - obstructions
    if missing:
        failures.append(f"no obstruction on {', '.join(sorted(missing))}")

    # Tables, a bus split where its pins lie more than CLUSTER_GAP apart
    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    clusters = []
    for (side, bus), members in groups.items():
        members.sort(key=lambda member: member[3])
        cluster = [members[0]]
        for member in members[1:]:
            if member[3] - cluster[-1][4] > CLUSTER_GAP:
                clusters.append((side, bus, cluster))
                cluster = []
            cluster.append(member)
        clusters.append((side, bus, cluster))
    rows = []
    for side, bus, members in sorted(clusters, key=lambda item: (order[item[0]], item[2][0][3])):
        indices = sorted(index for _, index in (bus_of(member[0]) for member in members) if index is not None)
        label = bus
        if indices and indices == list(range(indices[0], indices[-1] + 1)):
            label = f"{bus}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"{bus}[{indices[0]}]"
        elif indices:
            label = f"{bus}[{','.join(map(str, indices))}]"
        layers = sorted({layer for member in members for layer in member[2]})
        direction = "/".join(sorted({DIRECTIONS[member[1]] for member in members}))
        low = min(member[3] for member in members)
        high = max(member[4] for member in members)
        position = f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"
        rows.append((label, direction, side, ", ".join(layers), position))
    header = ("Pins", "Dir", "Side", "Layer", "Position (um)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width_ for width_ in widths)
    lines = [rule, " ".join(cell.ljust(width_) for cell, width_ in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width_) for cell, width_ in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    pin_table = "\n".join(lines)

    supply_lines = [f"{macro['name']} {width:.2f} x {height:.2f} um, obstructions on {', '.join(sorted(obstructions))}"]
    for net, layer, count, strap_widths, pitches, first, last in supply_rows:
        supply_lines.append(f"{net} {layer}: {count} straps across, width {'/'.join(f'{w:g}' for w in strap_widths)} um, "
                            f"pitch {'/'.join(f'{p:g}' for p in pitches)} um, centres {first:.2f} to {last:.2f} um")

    text = pin_table + "\n\n" + "\n".join(supply_lines) + "\n"
    if args.table:
        Path(args.table).write_text(text)
    if args.doc and pin_table not in Path(args.doc).read_text():
        failures.append(f"{args.doc} does not hold the pin table of {args.lef}")

    print(text)
    for failure in failures:
        print(f"  {failure}")
    pin_count = sum(len(members) for members in groups.values())
    verdict = "FAIL" if failures else "PASS"
    print(f"HANDOFF LEF {verdict}: {macro['name']}, {pin_count} signal pins on their sides, "
          f"{len(supply_rows)} supplies on {args.supply_layer}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
