#!/usr/bin/env python3
"""Keeps an ECO's sign-off file in step with the base: copies the base top's macros, modes,
exceptions, crossings and power sources between the ECO file's marker lines, or compares them,
and writes the ECO's goals from the base's sign-off report and the ECO stage's change list."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

BEGIN = "# release sections: begin\n"
END = "# release sections: end\n"
GOALS_BEGIN = "# goals: begin\n"
GOALS_END = "# goals: end\n"
FIRST = "[[macro]]\n"

# the ECO may cost this much slack in any mode and corner
SLACK_LOSS_NS = 0.05
SLACK_FIGURE = re.compile(r"^(setup|hold)_slack_(func|shift)_(\w+)_ns$")


def release_sections(text):
    if FIRST not in text:
        sys.exit(f"eco_config: no {FIRST.strip()} table in the base's file")
    return text[text.index(FIRST):]


def between(text, begin, end, path):
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        sys.exit(f"eco_config: {path} needs one pair of lines '{begin.strip()}' and '{end.strip()}'")
    start = text.index(begin) + len(begin)
    return start, text.index(end)


def goals(report_path, change_list, run):
    report = json.loads(Path(report_path).read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        sys.exit(f"eco_config: {report_path} has no figures")
    slacks = {name: value for name, value in figures.items() if SLACK_FIGURE.match(name)}
    if not slacks:
        sys.exit(f"eco_config: {report_path} has no slack by mode and corner")
    routed = None
    for line in Path(change_list).read_text().splitlines():
        if line.startswith("nets_routed "):
            routed = int(line.split()[1])
    if routed is None:
        sys.exit(f"eco_config: no nets_routed line in {change_list}")

    lines = [f"# nets routed by the ECO stage: {routed}",
             "[[goal]]", 'figure = "nets_rerouted"', f"max = {2 * routed}", "",
             f"# worst slack of each mode and corner within {SLACK_LOSS_NS} ns of the base's ({run})"]
    for name in sorted(slacks):
        value = float(slacks[name])
        bound = math.floor((value - SLACK_LOSS_NS) * 1000) / 1000
        lines += ["[[goal]]", f'figure = "{name}"', f"min = {bound:.3f}   # {value:.5f} in the base", ""]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", type=Path, help="the base top's sign-off file")
    parser.add_argument("eco", type=Path, help="the ECO's sign-off file")
    parser.add_argument("--write", action="store_true", help="rewrite the ECO's release sections")
    parser.add_argument("--report", help="the base's sign-off report, to write the goals")
    parser.add_argument("--changes", help="the ECO stage's change list, to write the goals")
    parser.add_argument("--run", help="the name of the base's sign-off run, for the goals' comment")
    args = parser.parse_args()

    sections = release_sections(args.release.read_text())
    text = args.eco.read_text()
    start, end = between(text, BEGIN, END, args.eco)
    current = text[start:end]

    if args.report:
        if not args.changes or not args.run:
            sys.exit("eco_config: --report needs --changes and --run")
        goal_start, goal_end = between(text, GOALS_BEGIN, GOALS_END, args.eco)
        text = text[:goal_start] + goals(args.report, args.changes, args.run) + text[goal_end:]
        args.eco.write_text(text)
        print(f"eco_config: {args.eco} takes its goals from {args.report} and {args.changes}")
        start, end = between(text, BEGIN, END, args.eco)

    if args.write:
        args.eco.write_text(text[:start] + sections + text[end:])
        print(f"eco_config: {args.eco} takes {sections.count(chr(10))} lines from {args.release}")
    elif current != sections:
        sys.exit(f"eco_config: FAIL, {args.eco} differs from {args.release}; run with --write")
    else:
        print(f"eco_config: PASS, {args.eco} holds the base's sections")


if __name__ == "__main__":
    main()
