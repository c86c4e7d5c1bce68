#!/usr/bin/env python3
"""Metal density of a layout, over its die area and in the kit's density windows.

The limits, the window and the shapes that count come from the kit's density
deck and its rule values, looked up by rule name. Run with the KLayout Python
module. A layer outside the limits is reported, not refused, because fill is
added at chip level. The script fails only when it cannot measure.
"""
import argparse
import json
import math
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KLAYOUT_TECH = "ihp-sg13g2/libs.tech/klayout/tech"

# layer, deck layer name, global rules (min, max) and their value keys, window rules
METALS = [
    ("Metal1", "metal1", ("M1.j", "M1_j"), ("M1.k", "M1_k"), ("M1Fil.h", "M1Fil.k")),
    ("Metal2", "metal2", ("M2.j", "Mn_j"), ("M2.k", "Mn_k"), ("M2Fil.h", "M2Fil.k")),
    ("Metal3", "metal3", ("M3.j", "Mn_j"), ("M3.k", "Mn_k"), ("M3Fil.h", "M3Fil.k")),
    ("Metal4", "metal4", ("M4.j", "Mn_j"), ("M4.k", "Mn_k"), ("M4Fil.h", "M4Fil.k")),
    ("Metal5", "metal5", ("M5.j", "Mn_j"), ("M5.k", "Mn_k"), ("M5Fil.h", "M5Fil.k")),
    ("TopMetal1", "topmetal1", ("TM1.c", "TM1_c"), ("TM1.d", "TM1_d"), None),
    ("TopMetal2", "topmetal2", ("TM2.c", "TM2_c"), ("TM2.d", "TM2_d"), None),
]
WINDOW_KEYS = ("MFil_h", "MFil_k", "MFil_h_w")
PURPOSES = {"drw": "drawing", "filler": "filler", "slit": "slit"}

# Die area from the top cell's own shapes, in the deck's order, then the flow's boundary. Cells below
# the top carry their own 189/4 outlines, so these layers are never read through the hierarchy.
DIE_LAYERS = ["prBoundary.drawing", "EdgeSeal.boundary", "prBoundary.boundary"]


class Refusal(Exception):
    pass


def read_layer_map(path):
    if not os.path.isfile(path):
        raise Refusal(f"no layer map {path}")
    try:
        tree = ElementTree.parse(path)
    except ElementTree.ParseError as error:
        raise Refusal(f"layer map {path} does not parse: {error}")
    layers = {}
    for entry in tree.getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if not match:
            raise Refusal(f"layer map {path}: source '{source}' of {name} is not layer/datatype")
        layers[name.strip()] = (int(match.group(1)), int(match.group(2)))
    return layers


def read_rules(deck_path, values_path, override_path):
    for path in (deck_path, values_path):
        if not os.path.isfile(path):
            raise Refusal(f"no kit density rules {path}")
    with open(deck_path) as handle:
        deck = handle.read()

    # Values as the deck merges them: defaults, then the kit's technology file where it exists.
    values = {}
    sources = []
    for path in (values_path, override_path):
        if path and os.path.isfile(path):
            with open(path) as handle:
                try:
                    values.update(json.load(handle).get("drc_rules", {}))
                except ValueError as error:
                    raise Refusal(f"rule values {path} do not parse: {error}")
            sources.append(os.path.normpath(path))

    keys = [key for _, _, low, high, _ in METALS for key in (low[1], high[1])] + list(WINDOW_KEYS)
    for key in keys:
        if f"drc_rules['{key}']" not in deck:
            raise Refusal(f"the density deck {deck_path} does not use {key}")
        if not isinstance(values.get(key), (int, float)):
            raise Refusal(f"no value for {key} in {', '.join(sources)}")

    # The window step is a fraction of the window size written in the deck itself.
    match = re.search(r"^\s*met_size\s*=\s*mfil_h_w\.um\s*$", deck, re.M)
    step = re.search(r"^\s*met_step\s*=\s*([0-9.]+)\s*\*\s*met_size\s*$", deck, re.M)
    if not match or not step:
        raise Refusal(f"the metal window size and step are not found in {deck_path}")

    # Shapes that count for each metal, and their layers as the deck reads them
    counted = {}
    for _, deck_name, _, _, _ in METALS:
        join = rf"^\s*{deck_name}\s*=\s*{deck_name}_drw\.join\({deck_name}_filler\)\.not\({deck_name}_slit\)\s*$"
        if not re.search(join, deck, re.M):
            raise Refusal(f"the density deck does not derive {deck_name} as drawing and filler less slit")
        for purpose in PURPOSES:
            read = re.search(rf"^\s*{deck_name}_{purpose}\s*=\s*get_polygons\((\d+),\s*(\d+)\)", deck, re.M)
            if not read:
                raise Refusal(f"the density deck does not read {deck_name}_{purpose}")
            counted[deck_name, purpose] = (int(read.group(1)), int(read.group(2)))

    return {
        "values": values,
        "sources": sources,
        "window": float(values["MFil_h_w"]),
        "step_fraction": float(step.group(1)),
        "counted": counted,
    }


def window_starts(low, high, size, step):
    """Window origins along one axis, as the deck places them: a regular grid from the
    low edge, one more window ending on the high edge if the grid falls short, and a
    single window over the whole span if the span is smaller than a window."""
    span = high - low
    if span <= size:
        return [low]
    count = 1 + math.floor((span - size) / step + 1e-9)
    starts = [low + index * step for index in range(count)]
    if starts[-1] + size < high - 1e-6:
        starts.append(high - size)
    return starts


def die_area(layout, top, layer_map):
    for name in DIE_LAYERS:
        index = layout.find_layer(*layer_map[name])
        if index is None:
            continue
        region = db.Region(top.shapes(index))
        if region.count() == 0:
            continue
        if region.count() > 1:
            raise Refusal(f"{region.count()} shapes on {name} {layer_map[name][0]}/{layer_map[name][1]}")
        return name, region
    return "cell extent", db.Region(top.bbox())


def measure(args):
    layer_map = read_layer_map(args.layer_map)
    tech = os.path.join(args.pdk_root, KLAYOUT_TECH)
    rules = read_rules(
        os.path.join(tech, "drc/rule_decks/density.drc"),
        os.path.join(tech, "drc/rule_decks/sg13g2_tech_default.json"),
        os.path.join(tech, "../python/sg13g2_pycell_lib/sg13g2_tech_mod.json"),
    )

    # Layers from the kit's map, checked against the deck's own numbers
    counted = {}
    for name, deck_name, _, _, _ in METALS:
        for purpose, suffix in PURPOSES.items():
            entry = f"{name}.{suffix}"
            if entry not in layer_map:
                raise Refusal(f"{entry} is not in the layer map {args.layer_map}")
            if layer_map[entry] != rules["counted"][deck_name, purpose]:
                deck_layer = "{}/{}".format(*rules["counted"][deck_name, purpose])
                raise Refusal(f"{entry} is {layer_map[entry][0]}/{layer_map[entry][1]} in the layer map "
                              f"but {deck_layer} in the density deck")
            counted[name, purpose] = layer_map[entry]
    for name in DIE_LAYERS:
        if name not in layer_map:
            raise Refusal(f"{name} is not in the layer map {args.layer_map}")

    if not os.path.isfile(args.gds):
        raise Refusal(f"no GDS {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        raise Refusal(f"no cell {args.top} in {args.gds}")
    top = layout.cell(args.top)
    dbu = layout.dbu

    die_source, die = die_area(layout, top, layer_map)
    die_box = die.bbox()
    die_square = die.area()

    size = int(round(rules["window"] / dbu))
    step = int(round(rules["window"] * rules["step_fraction"] / dbu))
    windows = []
    for y in window_starts(die_box.bottom, die_box.top, size, step):
        for x in window_starts(die_box.left, die_box.right, size, step):
            window = db.Region(db.Box(x, y, x + size, y + size)) & die
            windows.append((window.bbox(), window.area()))

    # Hierarchical regions merge in a fraction of the flat time. Areas restricted to a box are
    # exact, so a rectangular die needs no boolean, and any other outline is cut first.
    store = db.DeepShapeStore()
    store.threads = args.threads
    results = []
    for name, _, low, high, window_rules in METALS:
        region = None
        for purpose in ("drw", "filler"):
            index = layout.find_layer(*counted[name, purpose])
            if index is not None:
                shapes = db.Region(top.begin_shapes_rec(index), store)
                region = shapes if region is None else region + shapes
        if region is None:
            region = db.Region()
        slit_index = layout.find_layer(*counted[name, "slit"])
        if slit_index is not None:
            region -= db.Region(top.begin_shapes_rec(slit_index), store)

        total = region.area()
        if not die.is_box():
            region &= die
        inside = region.area(die_box)

        densities = []
        for box, square in windows:
            densities.append((region.area(box) / square, box))
        results.append({
            "name": name,
            "layers": counted,
            "low": (low[0], float(rules["values"][low[1]])),
            "high": (high[0], float(rules["values"][high[1]])),
            "window_rules": window_rules,
            "global": inside / die_square,
            "stray": (total - inside) * dbu * dbu,
            "min": min(densities, key=lambda item: item[0]),
            "max": max(densities, key=lambda item: item[0]),
            "densities": densities,
        })

    return {
        "rules": rules,
        "layout": layout,
        "die_source": die_source,
        "die_box": die_box,
        "extent": top.bbox(),
        "die_square": die_square * dbu * dbu,
        "windows": len(windows),
        "results": results,
        "dbu": dbu,
    }


def read_kit_log(path):
    """Global densities that the kit's own density run printed in its table."""
    if not os.path.isfile(path):
        raise Refusal(f"no log of the kit's density run {path}")
    figures = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.search(r":\s*(\w+)\s+Density %\s*=\s*([0-9.]+)%", line)
            if match:
                figures[match.group(1)] = float(match.group(2)) / 100
    missing = [name for name, _, _, _, _ in METALS if name not in figures]
    if missing:
        raise Refusal(f"the kit's density log {path} has no figure for {', '.join(missing)}")
    return figures


def read_kit_report(path):
    """Windows that the kit's density run flagged, by rule, with the ratio it gave each."""
    if not os.path.isfile(path):
        raise Refusal(f"no report of the kit's density run {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Refusal(f"the kit's density report {path} does not parse: {error}")
    flagged = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if not re.fullmatch(r"M\dFil\.[hk]", rule):
            continue
        texts = " ".join(value.text or "" for value in item.iter("value"))
        corners = re.search(r"window_bbox_um\s*:\s*\(([-0-9.]+),([-0-9.]+)\)\s*-\s*\(([-0-9.]+),([-0-9.]+)\)", texts)
        ratio = re.search(r"ratio_percent\s*:\s*([0-9.]+)", texts)
        if not corners or not ratio:
            raise Refusal(f"a {rule} marker in {path} has no window or ratio")
        key = tuple(round(float(corner)) for corner in corners.groups())
        flagged.setdefault(rule, {})[key] = float(ratio.group(1)) / 100
    return flagged


def window_beyond(density, low, high):
    # The deck flags a window that sits exactly on a window limit, though not a die at a global limit.
    return density <= low, density >= high


def percent(value):
    return f"{100 * value:.2f}"


def box_text(box, dbu):
    left, bottom, right, top = (f"{value * dbu:.2f}".rstrip("0").rstrip(".")
                                for value in (box.left, box.bottom, box.right, box.top))
    return f"({left},{bottom})-({right},{top})"


def write_record(args, measured, kit, flagged):
    rules = measured["rules"]
    dbu = measured["dbu"]
    window_low = float(rules["values"]["MFil_h"])
    window_high = float(rules["values"]["MFil_k"])
    window = rules["window"]
    step = window * rules["step_fraction"]
    box = measured["die_box"]

    lines = [
        f"# Generated by scripts/metal_density.py on {args.gds}, top cell {args.top}",
        "",
        f"Die area     {box_text(box, dbu)} um from {measured['die_source']}, "
        f"of the top cell, {measured['die_square'] / 1e6:.4f} mm2",
        f"Cell extent  {box_text(measured['extent'], dbu)} um",
        f"Rules        {os.path.join(args.pdk_root, KLAYOUT_TECH, 'drc/rule_decks/density.drc')}",
        f"Rule values  {', '.join(rules['sources'])}",
        f"Window       {window:.0f} x {window:.0f} um, step {step:.0f} um (MFil_h_w), "
        f"{measured['windows']} windows inside the die area",
        "Counted      drawing and filler less slit, merged and clipped to the die area",
    ]
    narrow = [axis for axis, span in (("x", box.width()), ("y", box.height())) if span * dbu < window]
    if narrow:
        lines.append(f"Note         the die is narrower than a window along {' and '.join(narrow)}, so each window "
                     "spans the die there. The kit's run places no window on such a die.")
    lines.append("")

    header = (f"{'Layer':<10} {'GDS':<15} {'Global rules':<12} {'Global %':>8} {'Limits %':>12}  "
              f"{'Window rules':<16} {'Limits %':>12} {'Min %':>7}  {'Min window':<26} "
              f"{'Max %':>7}  {'Max window'}")
    lines += [header, "-" * len(header)]
    below = []
    above = []
    for result in measured["results"]:
        name = result["name"]
        drawing, filler, slit = (result["layers"][name, purpose] for purpose in ("drw", "filler", "slit"))
        gds = f"{drawing[0]}/{drawing[1]}+{filler[1]}-{slit[1]}"
        low_rule, low = result["low"]
        high_rule, high = result["high"]
        limits = f"{percent(low)}-{percent(high)}"
        if result["window_rules"]:
            window_rules = "/".join(result["window_rules"])
            window_limits = f"{percent(window_low)}-{percent(window_high)}"
        else:
            window_rules = "none"
            window_limits = "-"
        minimum, minimum_box = result["min"]
        maximum, maximum_box = result["max"]
        lines.append(
            f"{name:<10} {gds:<15} {low_rule + '/' + high_rule:<12} {percent(result['global']):>8} {limits:>12}  "
            f"{window_rules:<16} {window_limits:>12} {percent(minimum):>7}  {box_text(minimum_box, dbu):<26} "
            f"{percent(maximum):>7}  {box_text(maximum_box, dbu)}")

        if result["global"] < low:
            below.append(f"{name} {low_rule}")
        if result["global"] > high:
            above.append(f"{name} {high_rule}")
        if result["window_rules"]:
            sparse = sum(1 for density, _ in result["densities"] if window_beyond(density, window_low, window_high)[0])
            dense = sum(1 for density, _ in result["densities"] if window_beyond(density, window_low, window_high)[1])
            if sparse:
                below.append(f"{name} {result['window_rules'][0]} in {sparse} of {measured['windows']} windows")
            if dense:
                above.append(f"{name} {result['window_rules'][1]} in {dense} of {measured['windows']} windows")
        if result["stray"] > 0:
            lines.append(f"{'':<10} {result['stray']:.3f} um2 of {name} lies outside the die area and is not counted")

    if kit is not None:
        lines += ["", f"Global density from the kit's own density run ({args.kit_log})", ""]
        lines.append(f"{'Layer':<10} {'Kit %':>8} {'Here %':>8} {'Difference':>11}")
        worst = 0.0
        for result in measured["results"]:
            difference = result["global"] - kit[result["name"]]
            worst = max(worst, abs(difference))
            lines.append(f"{result['name']:<10} {percent(kit[result['name']]):>8} "
                         f"{percent(result['global']):>8} {100 * difference:>+11.3f}")
        lines.append(f"Largest difference {100 * worst:.3f} points")

    if flagged is not None:
        lines += ["", f"Windows beyond the window limits, here and in the kit's report ({args.kit_report})", ""]
        lines.append(f"{'Rule':<8} {'Here':>5} {'Kit':>5} {'Matched':>8} {'Difference':>11}")
        for result in measured["results"]:
            if not result["window_rules"]:
                continue
            for side, rule in enumerate(result["window_rules"]):
                here = {}
                for density, window_box in result["densities"]:
                    if window_beyond(density, window_low, window_high)[side]:
                        key = tuple(round(coordinate * dbu) for coordinate in
                                    (window_box.left, window_box.bottom, window_box.right, window_box.top))
                        here[key] = density
                kit_windows = flagged.get(rule, {})
                matched = set(here) & set(kit_windows)
                difference = max((abs(here[key] - kit_windows[key]) for key in matched), default=0.0)
                lines.append(f"{rule:<8} {len(here):>5} {len(kit_windows):>5} {len(matched):>8} "
                             f"{100 * difference:>11.3f}")

    below_text = ", ".join(below) if below else "none"
    above_text = ", ".join(above) if above else "none"
    verdict = (f"METAL DENSITY: {args.top}, below the kit's minimum: {below_text}. "
               f"Above the maximum: {above_text}.")
    if below:
        verdict += " Fill is added at chip level."
    lines += ["", verdict]
    return lines


def make_case(path, top_name):
    """A small tile outline with one shape on every counted layer, for the refusal checks."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 2000, 2500))
    top.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, 1000, 2500))
    for number, layer in enumerate((10, 30, 50, 67, 126, 134)):
        height = 250 * (number + 1)
        top.shapes(layout.layer(layer, 0)).insert(db.DBox(0, 0, 2000, height))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--make-case", action="store_true", help="write the small case layout to --gds and stop")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--layer-map", help="the kit's layer properties (sg13g2.lyp) unless given")
    parser.add_argument("--kit-log", help="log of the kit's density run, for its global figures")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--kit-report", help="report database of the same run, for the windows it flagged")
    parser.add_argument("--output")
    args = parser.parse_args()
    if not args.layer_map:
        args.layer_map = os.path.join(args.pdk_root, KLAYOUT_TECH, "sg13g2.lyp")

    if args.make_case:
        make_case(args.gds, args.top)
        return 0

    try:
        measured = measure(args)
        kit = read_kit_log(args.kit_log) if args.kit_log else None
        flagged = read_kit_report(args.kit_report) if args.kit_report else None
    except Refusal as error:
        print(f"METAL DENSITY FAIL: {error}")
        return 1

    text = "\n".join(write_record(args, measured, kit, flagged)) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
