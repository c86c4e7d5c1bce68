#!/usr/bin/env python3
"""Clock insertion at a macro's clock pins, from the clock tree paths of its Liberty at each corner."""

import argparse
import re
import sys
from pathlib import Path


def block_after(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position + 1]
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()

    lines = [f"{'pin':6} {'corner':8} {'slew ns':>8} {'min ns':>8} {'max ns':>8}"]
    failures = []
    for lib in args.libs:
        text = Path(lib).read_text()
        corner = re.search(r"library\s*\(\s*\w+_(\w+)\s*\)", text)
        corner = corner[1] if corner else Path(lib).stem
        templates = {name: [float(value) for value in index.split(",")] for name, index in
                     re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text)}
        for pin in args.pins:
            found = re.search(rf'pin\("{re.escape(pin)}"\)', text)
            if not found:
                failures.append(f"{lib}: no pin {pin}")
                continue
            body = block_after(text, found.start())
            tables = {}
            for kind in ("min", "max"):
                match = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]+)\"\)", body)
                if not match:
                    failures.append(f"{lib}: no {kind}_clock_tree_path at {pin}")
                    continue
                tables[kind] = (templates[match[1]], [float(value) for value in match[2].split(",")])
            if len(tables) < 2:
                continue
            for slew_index in (0, 3):
                slew = tables["max"][0][slew_index]
                lines.append(f"{pin:6} {corner:8} {slew:8.3f} {tables['min'][1][slew_index]:8.3f} "
                             f"{tables['max'][1][slew_index]:8.3f}")
    lines.append("")
    lines += [f"  {failure}" for failure in failures]
    lines.append(f"HANDOFF CLOCKS {'FAIL' if failures else 'PASS'}: {', '.join(args.pins)} in {len(args.libs)} views")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
