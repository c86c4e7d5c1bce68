#!/usr/bin/env python3
"""Layers of an ECO layout that differ from its base, XORed from the top cell down.

A metal-only ECO may change the metal and via layers and nothing below them.
Run with the KLayout Python module.
"""
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_FAMILY = re.compile(r"^(Metal[1-5]|Via[1-4]|TopVia[12]|TopMetal[12])$")


class InputError(Exception):
    pass


def default_layer_map():
    return os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")


def read_layer_map(path):
    """Names by (layer, datatype), from KLayout layer properties or a stream map."""
    names = {}
    try:
        if path.endswith(".lyp"):
            for properties in ElementTree.parse(path).iter("properties"):
                name = properties.findtext("name")
                match = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
                if name and match:
                    names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
        else:
            with open(path) as handle:
                for line in handle:
                    words = line.split("#", 1)[0].split()
                    if len(words) == 4 and words[2].isdigit() and words[3].isdigit():
                        name = words[1].split("/")[0] + ".text" if words[0] == "NAME" else words[0]
                        names.setdefault((int(words[2]), int(words[3])), name)
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read layer map {path}: {getattr(error, 'strerror', None) or error}")
    if not names:
        raise InputError(f"no layers in layer map {path}")
    return names


def family(name):
    return name.split(".", 1)[0]


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        raise InputError(f"{path} has no cell {top_name}")
    return layout, top


def label_changes(base, eco):
    """Labels on one side only, by string and position, as 2 x 2 dbu boxes tagged with the string."""
    if base.is_empty() and eco.is_empty():
        return 0
    same = db.PropertyConstraint.SamePropertiesConstraint
    base_boxes = base.polygons(1, 1)
    eco_boxes = eco.polygons(1, 1)
    return base_boxes.not_(eco_boxes, same).count() + eco_boxes.not_(base_boxes, same).count()


def compare(base_path, eco_path, top_name, names, threads):
    base, base_top = read_layout(base_path, top_name)
    eco, eco_top = read_layout(eco_path, top_name)

    # Both sides are taken in the base's database unit.
    dbu = base.dbu
    eco_scale = db.ICplxTrans(eco.dbu / dbu)
    store = db.DeepShapeStore()
    store.threads = threads

    keys = {}
    for side, layout in (("base", base), ("eco", eco)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.setdefault((info.layer, info.datatype), {})[side] = index
    if not keys:
        raise InputError(f"no layers under {top_name} in either layout")

    rows = []
    for key in sorted(keys):
        sides = keys[key]
        base_shapes = base_top.begin_shapes_rec(sides["base"]) if "base" in sides else None
        eco_shapes = eco_top.begin_shapes_rec(sides["eco"]) if "eco" in sides else None
        base_region = db.Region(base_shapes, store) if base_shapes is not None else db.Region()
        eco_region = db.Region(eco_shapes, store, eco_scale) if eco_shapes is not None else db.Region()
        area = (base_region ^ eco_region).area() * dbu * dbu

        base_texts = db.Texts(base_shapes, store) if base_shapes is not None else db.Texts()
        eco_texts = db.Texts(eco_shapes, store, eco_scale) if eco_shapes is not None else db.Texts()
        labels = label_changes(base_texts, eco_texts)

        name = names.get(key, "unnamed")
        rows.append({
            "key": key,
            "name": name,
            "metal": bool(METAL_FAMILY.match(family(name))),
            "differs": area > 0 or labels > 0,
            "area": area,
            "labels": labels,
            "only": "" if len(sides) == 2 else f" (only in {next(iter(sides))})",
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS as taped out")
    parser.add_argument("--eco", required=True, help="GDS after the ECO")
    parser.add_argument("--top", required=True, help="top cell, the same in both")
    parser.add_argument("--layer-map", default=default_layer_map(),
                        help="the kit's KLayout layer properties (.lyp) or the flow's stream map (.map)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--output", help="file for the record")
    args = parser.parse_args()

    start = time.time()
    try:
        names = read_layer_map(args.layer_map)
        rows = compare(args.base, args.eco, args.top, names, args.threads)
    except InputError as error:
        print(f"MASK CHANGES FAIL: {error}")
        return 1
    seconds = time.time() - start

    def label(row):
        return f"{row['name']} ({row['key'][0]}/{row['key'][1]})"

    changed = [row for row in rows if row["differs"]]
    base_changed = [row for row in changed if not row["metal"]]
    if base_changed:
        verdict = (f"MASK CHANGES FAIL: {len(base_changed)} base layers differ: "
                   + ", ".join(label(row) for row in base_changed))
    else:
        verdict = (f"MASK CHANGES PASS: {len(changed)} layers differ, all metal or via: "
                   + (", ".join(label(row) for row in changed) or "none"))

    header = f"{'layer':<8} {'name':<20} {'class':<11} {'status':<10} {'XOR area (um2)':>16} {'labels':>7}"
    lines = [
        f"# Generated by scripts/mask_diff.py from {args.base} and {args.eco}",
        f"mask changes of {args.top}: ECO {args.eco} against base {args.base}",
        f"layer names from {args.layer_map}",
        f"{len(rows)} layers compared in {seconds:.1f} s on {args.threads} threads",
        "",
        header,
        "-" * len(header),
    ]
    for row in rows:
        lines.append(f"{row['key'][0]:>3}/{row['key'][1]:<4} {row['name']:<20} "
                     f"{'metal/via' if row['metal'] else 'base':<11} "
                     f"{'differs' if row['differs'] else 'unchanged':<10} {row['area']:>16.4f} {row['labels']:>7}"
                     f"{row['only']}")
    lines += [
        "",
        "The labels column counts texts found on one side only, at the same string and position.",
        verdict,
    ]

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        with open(args.output, "w") as output:
            output.write(text)
    return 1 if base_changed else 0


if __name__ == "__main__":
    sys.exit(main())
