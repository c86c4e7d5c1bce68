#!/usr/bin/env python3
"""One corner's SPEF from the nominal extraction, every capacitance scaled by the corner's factor."""

import argparse
import os
import sys
from pathlib import Path


def scale_of(corner, words):
    pairs = dict(zip(words[0::2], words[1::2]))
    if len(words) % 2 or corner not in pairs:
        sys.exit(f"handoff_spef: no factor for corner {corner} in '{' '.join(words)}'")
    return float(pairs[corner])


def scaled(value, scale):
    return f"{float(value) * scale:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--scales", required=True, help="corner and factor pairs, as RC_CORNER_SCALE")
    parser.add_argument("nominal")
    parser.add_argument("out")
    args = parser.parse_args()
    scale = scale_of(args.corner, args.scales.split())

    # The values are scaled and *C_UNIT is kept, so that a script that reads the numbers sees the corner's
    # capacitance too
    section = None
    nets = 0
    units = 0
    temporary = Path(f"{args.out}.{os.getpid()}")
    with open(args.nominal) as source, open(temporary, "w") as target:
        for line in source:
            words = line.split()
            if not words:
                target.write(line)
                continue
            if words[0] == "*C_UNIT":
                units += 1
            elif words[0] == "*D_NET":
                nets += 1
                section = None
                line = f"*D_NET {words[1]} {scaled(words[2], scale)}\n"
            elif words[0].startswith("*"):
                section = words[0]
            elif section == "*CAP":
                line = " ".join(words[:-1] + [scaled(words[-1], scale)]) + "\n"
            target.write(line)
    if units != 1 or nets == 0:
        temporary.unlink()
        sys.exit(f"handoff_spef: {args.nominal}: {units} *C_UNIT lines and {nets} nets")
    temporary.replace(args.out)
    print(f"handoff_spef: {args.out}: {nets} nets, capacitance x {scale} ({args.corner})")


if __name__ == "__main__":
    main()
