#!/usr/bin/env python3
"""Power sources of the top's sign-off file, from the bump lists of the flow's IR stage."""

import argparse
import re
import sys
from pathlib import Path

BEGIN = "# power sources: begin"
END = "# power sources: end"


def read_bumps(path):
    bumps = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split(",")]
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: expected x, y, size, voltage: {line!r}")
        bumps.append((float(fields[0]), float(fields[1])))
    if not bumps:
        raise ValueError(f"{path}: no bumps")
    return bumps


def table(net, bumps):
    entries = [f'["TopMetal2", {x:.2f}, {y:.2f}]' for x, y in bumps]
    lines = [f"sources.{net} = ["]
    for start in range(0, len(entries), 4):
        lines.append("  " + ", ".join(entries[start:start + 4]) + ",")
    lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the top's sign-off file")
    parser.add_argument("reports", help="folder with VDD.vsrc and VSS.vsrc")
    parser.add_argument("--write", action="store_true", help="rewrite the table instead of comparing")
    args = parser.parse_args()

    try:
        block = [BEGIN]
        counts = []
        for net in ("VDD", "VSS"):
            bumps = read_bumps(Path(args.reports) / f"{net}.vsrc")
            block += table(net, bumps)
            counts.append(f"{net} {len(bumps)} bumps")
        block.append(END)
        counts = ", ".join(counts)
    except (OSError, ValueError) as error:
        print(f"POWER SOURCES FAIL: {error}")
        return 1

    config = Path(args.config)
    text = config.read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        print(f"POWER SOURCES FAIL: {config} has no table between '{BEGIN}' and '{END}'")
        return 1
    updated = pattern.sub(lambda match: "\n".join(block), text)
    if args.write:
        config.write_text(updated)
        print(f"POWER SOURCES WRITTEN: {config} ({counts})")
        return 0
    if updated != text:
        print(f"POWER SOURCES FAIL: {config} differs from the bumps in {args.reports} (rerun with --write)")
        return 1
    print(f"POWER SOURCES PASS: {config} equals the bumps in {args.reports} ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
