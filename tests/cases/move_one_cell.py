#!/usr/bin/env python3
"""Copy of a GDS with one standard-cell instance of the top moved along its row.

Run with the KLayout Python module: move_one_cell.py BASE_GDS TOP OUTPUT_GDS [--sites N].
"""
import argparse
import re
import sys

import klayout.db as db

SITE_UM = 0.48
SKIPPED = re.compile(r"^sg13g2_(fill|decap|filltap|antenna)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("top")
    parser.add_argument("output")
    parser.add_argument("--sites", type=int, default=3)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.base)
    except RuntimeError as error:
        print(f"move_one_cell: cannot read {args.base}: {str(error).splitlines()[0]}")
        return 1
    top = layout.cell(args.top)
    if top is None:
        print(f"move_one_cell: {args.base} has no cell {args.top}")
        return 1

    # The lowest, then leftmost, logic cell, so the same base always gives the same copy.
    candidates = [instance for instance in top.each_inst()
                  if instance.cell.name.startswith("sg13g2_") and not SKIPPED.match(instance.cell.name)]
    if not candidates:
        print(f"move_one_cell: no standard-cell instance directly in {args.top}")
        return 1
    instance = min(candidates, key=lambda item: (item.trans.disp.y, item.trans.disp.x, item.cell.name))
    before = instance.trans.disp
    shift = db.Vector(round(args.sites * SITE_UM / layout.dbu), 0)
    top.transform(instance, db.Trans(shift))

    layout.write(args.output)
    print(f"moved {instance.cell.name} at ({before.x * layout.dbu:.2f}, {before.y * layout.dbu:.2f}) um "
          f"by {args.sites} sites ({shift.x * layout.dbu:.2f} um) into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
