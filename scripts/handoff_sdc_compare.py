#!/usr/bin/env python3
"""Compare the worst slacks of the committed and the stand-alone SDC, session by session."""

import argparse
import re
import sys
from pathlib import Path

TOLERANCE_NS = 0.001
ROWS = [f"{check} {group}" for check in ("setup", "hold") for group in ("all", "inputs", "outputs")]
SIGNOFF_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "/opt/signoff", "clock_tree_built")


def read_slacks(path):
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise ValueError(f"{path}: empty")
    slacks = {}
    for line in lines[1:]:
        match = re.fullmatch(r"(setup|hold) (all|inputs|outputs) (-?\d+\.\d+|none)", line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line '{line}'")
        slacks[f"{match[1]} {match[2]}"] = match[3]
    missing = [row for row in ROWS if row not in slacks]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return lines[0], slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("sessions", nargs="+", metavar="SDC:COMMITTED:STANDALONE",
                        help="stand-alone SDC and the slack files of both sessions")
    args = parser.parse_args()

    text = []
    failures = []
    for session in args.sessions:
        sdc, committed_file, standalone_file = session.split(":")
        sdc_text = Path(sdc).read_text()
        for word in SIGNOFF_WORDS:
            if word in sdc_text:
                failures.append(f"{sdc}: names {word}")
        if re.search(r"^\s*source\b", sdc_text, re.M):
            failures.append(f"{sdc}: sources another file")
        try:
            title, committed = read_slacks(committed_file)
            _, standalone = read_slacks(standalone_file)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        text.append(title.rsplit(" ", 1)[0])
        text.append(f"  {'paths':16} {'committed':>10} {'stand-alone':>12}")
        for row in ROWS:
            left, right = committed[row], standalone[row]
            if "none" in (left, right):
                same = left == right
            else:
                same = abs(float(left) - float(right)) <= TOLERANCE_NS + 1e-9
            text.append(f"  {row:16} {left:>10} {right:>12}{'' if same else '  differs'}")
            if not same:
                failures.append(f"{title}: {row} {left} against {right}")
        if committed["setup all"] == "none" or committed["hold all"] == "none":
            failures.append(f"{title}: no timed path")

    verdict = "FAIL" if failures else "PASS"
    text.append("")
    text.extend(f"  {failure}" for failure in failures)
    text.append(f"HANDOFF SDC {verdict}: {len(args.sessions)} sessions, worst slacks within {TOLERANCE_NS * 1000:.0f} ps")
    Path(args.report).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
