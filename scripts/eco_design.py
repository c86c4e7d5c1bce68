#!/usr/bin/env python3
"""Design description of the ECO: the base's, with the RTL, bench, model and interface document taken from the patched copies."""

import argparse
import json
import sys
from pathlib import Path

COPIED = ("rtl/", "tb/", "model/", "doc/")

# the patched bench's own runs of the STATUS clear
ECO_RUNS = ["+test=status_clear", "+test=clear_timing", "+test=clear_resets"]


def moved(path, folder):
    if path.startswith(COPIED):
        return f"{folder}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path)
    parser.add_argument("folder", help="folder of the patched copies, from the project's root")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    folder = args.folder.rstrip("/")
    design["files"] = [moved(path, folder) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, folder) for path in bench["files"]]
    bench["inc"] = [moved(path, folder) for path in bench["inc"]]
    design["model"] = moved(design["model"], folder)
    design["spec"] = moved(design["spec"], folder)
    # Sign-off takes at most twelve runs. The 150 MHz grade's extra run of the credit check at
    # 6.64 ns makes way for the ECO's three; its own sign-off keeps it.
    runs = [run for run in bench["plusargs"] if run != "+test=credit_check +period_ns=6.64"]
    bench["plusargs"] = runs + ECO_RUNS

    for path in design["files"] + bench["files"] + [design["model"], design["spec"]]:
        if not Path(path).is_file():
            sys.exit(f"eco_design: {path} is missing")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
