#!/usr/bin/env python3
"""Copies the release's macros, modes, exceptions, crossings and power sources from the top's
sign-off file into the ECO's, between its marker lines, or compares the two."""

import argparse
import sys
from pathlib import Path

BEGIN = "# release sections: begin\n"
END = "# release sections: end\n"
FIRST = "[[macro]]\n"


def release_sections(text):
    if FIRST not in text:
        sys.exit(f"eco_config: no {FIRST.strip()} table in the release's file")
    return text[text.index(FIRST):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", type=Path)
    parser.add_argument("eco", type=Path)
    parser.add_argument("--write", action="store_true", help="rewrite the ECO's file")
    args = parser.parse_args()

    sections = release_sections(args.release.read_text())
    text = args.eco.read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        sys.exit(f"eco_config: {args.eco} needs one pair of marker lines")
    head = text[:text.index(BEGIN) + len(BEGIN)]
    tail = text[text.index(END):]
    current = text[len(head):text.index(END)]

    if args.write:
        args.eco.write_text(head + sections + tail)
        print(f"eco_config: {args.eco} takes {sections.count(chr(10))} lines from {args.release}")
    elif current != sections:
        sys.exit(f"eco_config: FAIL, {args.eco} differs from {args.release}; run with --write")
    else:
        print(f"eco_config: PASS, {args.eco} holds the release's sections")


if __name__ == "__main__":
    main()
