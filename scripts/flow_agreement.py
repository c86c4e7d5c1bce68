#!/usr/bin/env python3
"""Worst setup and hold of the flow's final timing against sign-off's, for each configuration."""

import argparse
import json
import re
import sys
from pathlib import Path

CONFIGURATIONS = [
    ("dedisp_part_150mhz", "part", "6_final_timing_150mhz_scenes.txt"),
    ("dedisp_part", "part", "6_final_timing_127.5mhz_scenes.txt"),
    ("dedisp_tile_150mhz", "tile", "6_final_timing_150mhz_scenes.txt"),
    ("dedisp_tile", "tile", "6_final_timing_127.5mhz_scenes.txt"),
]

# flow scene and sign-off corner of each row
SCENES = [
    ("slow", "func", "slow_1p08V_125C"),
    ("fast", "func", "fast_1p32V_m40C"),
    ("shift_slow", "shift", "slow_1p08V_125C"),
    ("shift_fast", "shift", "fast_1p32V_m40C"),
]

ROW = re.compile(r"^(\S+)\s+(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+\d+\s+([-0-9.]+)\s+[-0-9.]+\s+\d+\s*$")


class Failure(Exception):
    pass


def read_scenes(path):
    if not path.is_file():
        raise Failure(f"no flow report {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("scene"):
        raise Failure(f"{path}: no header line")
    scenes = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            raise Failure(f"{path}: unread line '{line}'")
        scenes[match.group(1)] = (float(match.group(3)), float(match.group(4)))
    for scene, _, _ in SCENES:
        if scene not in scenes:
            raise Failure(f"{path}: no scene {scene}")
    return scenes


def read_signoff(path):
    if not path.is_file():
        raise Failure(f"no sign-off report {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    for key in ("setup_slack_ns", "hold_slack_ns"):
        if key not in figures:
            raise Failure(f"{path}: no figure {key}")
    return figures


def read_causes(path):
    """Rows 'configuration check bound reason': a difference beyond the limit that has a named cause."""
    causes = {}
    if path is None:
        return causes
    if not path.is_file():
        raise Failure(f"no list of causes {path}")
    names = {name for name, _, _ in CONFIGURATIONS}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) < 4 or fields[0] not in names or fields[1] not in ("setup", "hold"):
            raise Failure(f"{path}:{number}: unread row '{line}'")
        try:
            bound = float(fields[2])
        except ValueError:
            raise Failure(f"{path}:{number}: no bound in '{line}'")
        causes[(fields[0], fields[1])] = (bound, fields[3])
    return causes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", action="append", default=[], metavar="NAME=FOLDER",
                        help="sign-off folder of a configuration (default BUILD/signoff/NAME)")
    parser.add_argument("--limit", type=float, default=0.010, help="largest difference that agrees, in ns")
    parser.add_argument("--table", help="file for the table")
    parser.add_argument("--causes", help="differences beyond the limit with a named cause, each with the largest "
                        "difference it allows (flow less sign-off, in ns, of the same sign)")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    folders = {name: build / "signoff" / name for name, _, _ in CONFIGURATIONS}
    for entry in arguments.signoff:
        name, _, folder = entry.partition("=")
        if name not in folders or not folder:
            print(f"FLOW AGREEMENT ERROR: bad --signoff '{entry}'")
            return 2

    for entry in arguments.signoff:
        name, _, folder = entry.partition("=")
        folders[name] = Path(folder)

    header = f"{'configuration':<20} {'check':<6} {'flow':>8} {'sign-off':>9} {'diff':>8}  verdict"
    table = [header]
    detail = []
    misses = 0
    try:
        causes = read_causes(Path(arguments.causes) if arguments.causes else None)
        for name, level, report in CONFIGURATIONS:
            scenes = read_scenes(build / level / "reports" / report)
            figures = read_signoff(folders[name] / "report.json")
            flow_worst = {"setup": min(value[0] for value in scenes.values()),
                          "hold": min(value[1] for value in scenes.values())}
            for check in ("setup", "hold"):
                signoff_worst = float(figures[f"{check}_slack_ns"])
                difference = flow_worst[check] - signoff_worst
                agrees = abs(difference) <= arguments.limit + 1e-9
                verdict = "agrees"
                if (name, check) in causes:
                    bound, reason = causes[(name, check)]
                    if agrees:
                        verdict = "STALE CAUSE (within the limit)"
                    elif 0 < difference / bound and abs(difference) <= abs(bound) + 1e-9:
                        verdict = f"cause: {reason}"
                    else:
                        verdict = f"DIFFERS beyond its cause's bound {bound:+.3f}"
                elif not agrees:
                    verdict = "DIFFERS"
                misses += verdict.startswith(("DIFFERS", "STALE"))
                table.append(f"{name:<20} {check:<6} {flow_worst[check]:+8.3f} {signoff_worst:+9.3f} "
                             f"{difference:+8.3f}  {verdict}")
            for scene, mode, corner in SCENES:
                for index, check in enumerate(("setup", "hold")):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    if key in figures:
                        detail.append(f"{name:<20} {scene:<11} {check:<6} {scenes[scene][index]:+8.3f} "
                                      f"{float(figures[key]):+9.3f} {scenes[scene][index] - float(figures[key]):+8.3f}")
    except (Failure, ValueError, json.JSONDecodeError) as error:
        print(f"FLOW AGREEMENT ERROR: {error}")
        return 2

    text = "\n".join(table + ["", "by scene"] + detail) + "\n"
    if arguments.table:
        Path(arguments.table).write_text(text)
    print(text, end="")
    if misses:
        print(f"FLOW AGREEMENT FAIL: {misses} worst figures differ by more than {arguments.limit * 1000:.0f} ps "
              "without a named cause, or a cause is stale")
        return 1
    explained = sum(1 for line in table if "  cause: " in line)
    print(f"FLOW AGREEMENT PASS: every worst figure within {arguments.limit * 1000:.0f} ps"
          + (f", or beyond it by a named cause ({explained})" if explained else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
