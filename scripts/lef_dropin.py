#!/usr/bin/env python3
"""Drop-in check of a hard macro's LEF: outline, signal pins and supply pins against a reference."""

import argparse
import shlex
import sys
from pathlib import Path

# pin statements that carry nothing the chip's placement depends on
IGNORED = ("ANTENNA", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN")


def number(text):
    return f"{float(text):.3f}"


def read_lef(path):
    """The macro's outline, pins and shapes as reference lines, in file order."""
    lines = []
    macro = None
    pin = None
    in_port = False
    layer = None
    in_obstruction = False
    for count, raw in enumerate(Path(path).read_text().splitlines(), 1):
        words = raw.strip().rstrip(";").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if in_obstruction:
            if keyword == "END" and len(words) == 1:
                in_obstruction = False
            continue
        if keyword == "MACRO":
            macro = {"name": words[1], "size": None, "class": None, "foreign": None}
        elif macro is None:
            continue
        elif pin is None:
            if keyword == "SIZE":
                macro["size"] = f"{number(words[1])} {number(words[3])}"
            elif keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif keyword == "FOREIGN":
                macro["foreign"] = " ".join(words[1:])
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": "-", "use": "SIGNAL", "shapes": []}
            elif keyword == "OBS":
                in_obstruction = True
            elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
                break
        elif in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5:
                if layer is None:
                    raise ValueError(f"{path}:{count}: RECT before any LAYER in pin {pin['name']}")
                pin["shapes"].append(f"{layer} {' '.join(number(word) for word in words[1:])}")
            elif keyword == "END" and len(words) == 1:
                in_port = False
            else:
                raise ValueError(f"{path}:{count}: unparsed port statement '{raw.strip()}' in pin {pin['name']}")
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
            layer = None
        elif keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
            if not pin["shapes"]:
                raise ValueError(f"{path}:{count}: pin {pin['name']} has no shape")
            kind = "supply" if pin["use"] in ("POWER", "GROUND") else "pin"
            for shape in pin["shapes"]:
                lines.append(f"{kind} {pin['name']} {pin['direction']} {pin['use']} {shape}")
            pin = None
        elif not keyword.startswith(IGNORED):
            raise ValueError(f"{path}:{count}: unparsed pin statement '{raw.strip()}' in pin {pin['name']}")
    if macro is None or macro["size"] is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    if pin is not None:
        raise ValueError(f"{path}: pin {pin['name']} never ends")
    header = f"macro {macro['name']} size {macro['size']} class {macro['class']} foreign {macro['foreign']}"
    return [header] + lines


def read_reference(path):
    lines = []
    for count, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "macro" and len(words) >= 6:
            lines.append(line)
        elif words[0] in ("pin", "supply") and len(words) == 9:
            lines.append(line)
        else:
            raise ValueError(f"{path}:{count}: unparsed line '{line}'")
    if not lines or not lines[0].startswith("macro "):
        raise ValueError(f"{path}: no macro line")
    return lines


def by_pin(lines):
    pins = {}
    for line in lines[1:]:
        kind, name, direction, use, *shape = line.split()
        entry = pins.setdefault(name, {"kind": kind, "direction": direction, "use": use, "shapes": []})
        entry["shapes"].append(" ".join(shape))
    return pins


def compare(reference, lines):
    differences = []
    if reference[0] != lines[0]:
        differences.append(f"outline: '{lines[0]}', reference '{reference[0]}'")
    old = by_pin(reference)
    new = by_pin(lines)
    for name in old.keys() - new.keys():
        differences.append(f"{old[name]['kind']} {name}: missing, reference at {old[name]['shapes'][0]}")
    for name in new.keys() - old.keys():
        differences.append(f"{new[name]['kind']} {name}: not in the reference, at {new[name]['shapes'][0]}")
    for name in sorted(old.keys() & new.keys()):
        before, after = old[name], new[name]
        for field in ("kind", "direction", "use"):
            if before[field] != after[field]:
                differences.append(f"{before['kind']} {name}: {field} {after[field]}, reference {before[field]}")
        gone = [shape for shape in before["shapes"] if shape not in after["shapes"]]
        added = [shape for shape in after["shapes"] if shape not in before["shapes"]]
        for shape in gone:
            differences.append(f"{before['kind']} {name}: shape {shape} missing")
        for shape in added:
            differences.append(f"{before['kind']} {name}: shape {shape} not in the reference")
    return sorted(differences, key=lambda text: text.split(":")[0]), old


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--reference", required=True, help="reference file, one line for each pin shape")
    parser.add_argument("--write", action="store_true", help="write the reference from the LEF instead")
    parser.add_argument("--label", default="", help="release named in the reference's first line")
    args = parser.parse_args()

    try:
        lines = read_lef(args.lef)
    except (OSError, ValueError) as error:
        print(f"LEF DROP-IN FAIL: {error}")
        return 1

    if args.write:
        source = f"{args.label}'s LEF" if args.label else Path(args.lef).name
        command = f"scripts/lef_dropin.py --write{f' --label {shlex.quote(args.label)}' if args.label else ''} " \
                  f"--reference {args.reference} dedisp_tile.lef"
        Path(args.reference).write_text(
            f"# Generated from {source} by: {command}\n"
            "# macro NAME size W H class CLASS foreign ..., then one line per shape: pin or supply, NAME, "
            "DIRECTION, USE, LAYER, x0 y0 x1 y1 (um)\n" + "\n".join(lines) + "\n")
        print(f"wrote {args.reference}: {len(lines) - 1} shapes")
        return 0

    try:
        reference = read_reference(args.reference)
    except (OSError, ValueError) as error:
        print(f"LEF DROP-IN FAIL: {error}")
        return 1
    differences, pins = compare(reference, lines)
    for difference in differences:
        print(difference)
    supplies = sum(1 for pin in pins.values() if pin["kind"] == "supply")
    summary = f"{Path(args.lef).name} against {Path(args.reference).name}"
    if differences:
        print(f"LEF DROP-IN FAIL: {summary}, {len(differences)} differences")
        return 1
    print(f"LEF DROP-IN PASS: {summary}, outline, {len(pins) - supplies} signal pins and {supplies} supply pins "
          f"in {len(lines) - 1} shapes equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
