#!/usr/bin/env python3
"""Final timing of the layout flow against sign-off's, scene by scene, for each configuration."""

import argparse
import json
import re
import sys
from pathlib import Path

# flow scene and sign-off mode and corner of each row
SCENES = [
    ("slow", "func", "slow_1p08V_125C"),
    ("fast", "func", "fast_1p32V_m40C"),
    ("shift_slow", "shift", "slow_1p08V_125C"),
    ("shift_fast", "shift", "fast_1p32V_m40C"),
]
CHECKS = ("setup", "hold")

ROW = re.compile(r"^(\S+)\s+(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+\d+\s+([-0-9.]+)\s+[-0-9.]+\s+\d+\s*$")


class Failure(Exception):
    pass


def read_configuration(entry):
    """NAME=FOLDER:GRADE, the level's folder under the build and the grade of its report."""
    name, _, rest = entry.partition("=")
    folder, _, grade = rest.rpartition(":")
    if not name or not folder or not grade:
        raise Failure(f"bad --configuration '{entry}' (NAME=FOLDER:GRADE)")
    return name, folder, grade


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
        scenes[match.group(1)] = {"setup": float(match.group(3)), "hold": float(match.group(4))}
    for scene, _, _ in SCENES:
        if scene not in scenes:
            raise Failure(f"{path}: no scene {scene}")
    return scenes


def read_signoff(path):
    if not path.is_file():
        raise Failure(f"no sign-off report {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    keys = [f"{check}_slack_ns" for check in CHECKS]
    keys += [f"{check}_slack_{mode}_{corner}_ns" for _, mode, corner in SCENES for check in CHECKS]
    for key in keys:
        if key not in figures:
            raise Failure(f"{path}: no figure {key}")
    return {key: float(figures[key]) for key in keys}


def read_causes(path, names):
    """Rows 'configuration scene check bound reason': a scene's difference beyond the limit, with its cause."""
    causes = {}
    if not path.is_file():
        raise Failure(f"no list of causes {path}")
    scenes = [scene for scene, _, _ in SCENES]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 4)
        if len(fields) < 5 or fields[0] not in names or fields[1] not in scenes or fields[2] not in CHECKS:
            raise Failure(f"{path}:{number}: unread row '{line}'")
        try:
            bound = float(fields[3])
        except ValueError:
            raise Failure(f"{path}:{number}: no bound in '{line}'")
        if bound == 0:
            raise Failure(f"{path}:{number}: a bound of zero in '{line}'")
        causes[(fields[0], fields[1], fields[2])] = (bound, fields[4])
    return causes


def verdict(difference, limit, cause):
    agrees = abs(difference) <= limit + 1e-9
    if cause is None:
        return "agrees" if agrees else "DIFFERS"
    bound, reason = cause
    if agrees:
        return "STALE CAUSE (within the limit)"
    if difference * bound > 0 and abs(difference) <= abs(bound) + 1e-9:
        return f"cause: {reason}"
    return f"DIFFERS beyond its cause's bound {bound:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--configuration", action="append", default=[], metavar="NAME=FOLDER:GRADE",
                        help="a sign-off configuration, its level's folder under BUILD and its grade")
    parser.add_argument("--signoff-dir", help="folder of the sign-off runs by name (default BUILD/signoff)")
    parser.add_argument("--limit", type=float, default=0.010, help="largest difference that agrees, in ns")
    parser.add_argument("--table", help="file for the table")
    parser.add_argument("--causes", required=True,
                        help="scenes that differ beyond the limit with a named cause, each with the largest "
                        "difference it allows (flow less sign-off, in ns, of the same sign)")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    signoff_dir = Path(arguments.signoff_dir) if arguments.signoff_dir else build / "signoff"
    table = [f"{'configuration':<20} {'scene':<11} {'check':<6} {'flow':>8} {'sign-off':>9} {'diff':>8}  verdict"]
    misses = 0
    explained = 0
    try:
        configurations = [read_configuration(entry) for entry in arguments.configuration]
        if not configurations:
            raise Failure("no --configuration given")
        causes = read_causes(Path(arguments.causes), {name for name, _, _ in configurations})
        for name, folder, grade in configurations:
            scenes = read_scenes(build / folder / "reports" / f"6_final_timing_{grade}_scenes.txt")
            figures = read_signoff(signoff_dir / name / "report.json")
            rows = []

            # The binding figure of each check must agree: no cause excuses it.
            for check in CHECKS:
                flow = min(values[check] for values in scenes.values())
                rows.append(("worst", check, flow, figures[f"{check}_slack_ns"], None))
            for scene, mode, corner in SCENES:
                for check in CHECKS:
                    rows.append((scene, check, scenes[scene][check], figures[f"{check}_slack_{mode}_{corner}_ns"],
                                 causes.get((name, scene, check))))
            for scene, check, flow, signoff, cause in rows:
                text = verdict(flow - signoff, arguments.limit, cause)
                misses += text.startswith(("DIFFERS", "STALE"))
                explained += text.startswith("cause")
                table.append(f"{name:<20} {scene:<11} {check:<6} {flow:+8.3f} {signoff:+9.3f} "
                             f"{flow - signoff:+8.3f}  {text}")
    except (Failure, ValueError, json.JSONDecodeError) as error:
        print(f"FLOW AGREEMENT ERROR: {error}")
        return 2

    text = "\n".join(table) + "\n"
    if arguments.table:
        Path(arguments.table).write_text(text)
    print(text, end="")
    if misses:
        print(f"FLOW AGREEMENT FAIL: {misses} figures differ by more than {arguments.limit * 1000:.0f} ps "
              "without a named cause, or a cause is stale")
        return 1
    print(f"FLOW AGREEMENT PASS: every worst figure and scene within {arguments.limit * 1000:.0f} ps"
          + (f", or beyond it by a named cause ({explained})" if explained else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
