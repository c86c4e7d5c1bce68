#!/usr/bin/env python3
"""Run the kit's antenna deck, edited to count only diodes, on one GDS."""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--klayout", default="klayout")
parser.add_argument("--allowed", type=float, default=220.0)
args = parser.parse_args()

out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
summary = out / "summary.txt"
summary.unlink(missing_ok=True)


def fail(message):
    line = f"STRICT ANTENNA FAIL: {args.top}: {message}"
    summary.write_text(line + "\n")
    sys.exit(line)


# Strict copy of the deck
# The kit's deck sets one diode flag for the whole net after every layer is
# connected, so a driver that only a higher metal reaches protects the lower
# layers too. The copy evaluates the diode with each layer's own ratio, as the
# layers are joined, and drops the net-wide flag.
decks = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
kit_deck = decks / "antenna.drc"
if not kit_deck.is_file():
    fail(f"no antenna deck at {kit_deck}")
text = kit_deck.read_text()
edits = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
    (r"^ *script_dir = .*$", f"  script_dir = '{decks}'"),
]
for pattern, replacement in edits:
    text, count = re.subn(pattern, lambda match: replacement, text, flags=re.M)
    if count != 1:
        fail(f"the kit's deck has {count} matches of /{pattern}/ where the edit expects one")
deck = out / "strict.drc"
deck.write_text(text)

gds = Path(args.gds).resolve()
if not gds.is_file():
    fail(f"no GDS at {gds}")
report = out / "antenna.lyrdb"
report.unlink(missing_ok=True)
log = out / "klayout.log"
command = [args.klayout, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
           "-rd", f"report={report}", "-rd", f"log={out / 'deck.log'}", "-rd", f"threads={args.threads}"]
with log.open("w") as stream:
    result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
if result.returncode != 0:
    fail(f"klayout stopped with code {result.returncode} (see {log})")
if not report.is_file():
    fail(f"no report {report}")

# Markers and their ratios
# Each marker carries the net's ratios as properties. The cumulative one of
# the marker's layer is the figure that the rule compares.
cumulative = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
              "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
              "TopVia2": "sum_v1_tv2"}
limits = {"Ant.b": 200.0, "Ant.d": 20.0}
root = ET.parse(report).getroot()
items = root.find("items")
ratios = {}
gates = set()
verdict = []
for item in items if items is not None else []:
    category = item.findtext("category", "").strip("'")
    values = {}
    for value in item.iter("value"):
        match = re.match(r"\[#(\w+)\] float: (\S+)$", (value.text or "").strip())
        if match:
            values[match.group(1)] = float(match.group(2))
        elif (value.text or "").startswith("polygon"):
            gates.add(value.text)
    rule, _, layer = category.partition("_")
    if rule not in limits:
        ratios.setdefault(category, []).append(None)
        continue
    if cumulative.get(layer) not in values:
        fail(f"a marker of {category} carries no {cumulative.get(layer)}")
    ratios.setdefault(category, []).append(values[cumulative[layer]])

worst_ratio = 0.0
failed = False
for category, figures in sorted(ratios.items()):
    rule = category.partition("_")[0]
    if rule != "Ant.b":
        verdict.append(f"{category}: {len(figures)} markers, FAIL (no ratio of this rule may stand)")
        failed = True
        continue
    worst_ratio = max(worst_ratio, max(figures))
    high = sum(figure > args.allowed for figure in figures)
    failed |= high > 0
    verdict.append(f"{category}: {len(figures)} markers, worst ratio {max(figures):.1f}, "
                   f"{high} above {args.allowed:g}{', FAIL' if high else ''}")

total = sum(len(figures) for figures in ratios.values())
head = (f"STRICT ANTENNA {'FAIL' if failed else 'PASS'}: {args.top}: {total} markers on {len(gates)} gates, "
        f"worst metal ratio {worst_ratio:.1f} (limit 200, up to {args.allowed:g} may stand)")
summary.write_text("\n".join([head] + verdict) + "\n")
print(summary.read_text(), end="")
sys.exit(1 if failed else 0)
