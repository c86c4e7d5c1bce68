#!/usr/bin/env python3
"""Fail on each failing layout item that the pending list does not name."""
import fnmatch
import sys
from pathlib import Path

level, results = sys.argv[1], Path(sys.argv[2])
keys = []
for path in (Path("signoff/pending"), Path("tb/pending")):
    if path.exists():
        for line in path.read_text().splitlines():
            key = line.split()[0] if line.strip() and not line.startswith("#") else ""
            # keys without a colon are the project's own, not layout items
            if ":" in key:
                keys.append(key)

lines = results.read_text().splitlines()
if not lines:
    sys.exit(f"{results}: no layout items")

unlisted = 0
for line in lines:
    words = line.split(maxsplit=3)
    if len(words) < 4 or words[0] != "LAYOUT" or words[2] not in ("PASS", "FAIL"):
        sys.exit(f"{results}: unread line: {line}")
    item, verdict, figure = words[1], words[2], words[3]
    if verdict == "PASS":
        continue
    check = item.split("/")[0]
    key = f"{level}:{check}:{item.split('/', 1)[-1]}"
    listed = any(fnmatch.fnmatch(key, pattern) or fnmatch.fnmatch(f"{level}:{check}", pattern) for pattern in keys)
    print(f"{level} {item}: {figure} ({'pending' if listed else 'not in the pending list'})")
    unlisted += not listed

print(f"{level}: {len(lines)} layout items, {unlisted} failing and not pending")
sys.exit(1 if unlisted else 0)
