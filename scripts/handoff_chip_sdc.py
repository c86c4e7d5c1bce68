#!/usr/bin/env python3
"""Chip-level SDC fragment of the tile's timing exceptions, on the pins of its instance, for one speed grade."""

import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising", "recovery_falling",
          "removal_rising", "removal_falling")
ARCS = ("rising_edge", "falling_edge")


def sdc_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def objects(command, option, kind):
    match = re.search(rf"{option} \[{kind} \{{?([^\]\}}]*)\}}?\]", command)
    return match[1].split() if match else []


def read_sdc(path):
    clocks = {}
    delays = {"input": {}, "output": {}}
    exceptions = []
    for command in sdc_commands(path):
        words = command.split()
        if words[0] == "create_clock":
            clocks[re.search(r"-name (\S+)", command)[1]] = objects(command, "", "get_ports")[0]
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{?(\w+)\}?\]", command)[1]
            for port in objects(command, "", "get_ports"):
                delays[words[0][4:-6]][port] = clock
        elif words[0] in ("set_max_delay", "set_false_path", "set_min_delay", "set_multicycle_path"):
            exception = {
                "command": words[0],
                "options": [word for word in words[1:] if word in ("-hold", "-setup", "-ignore_clock_latency")],
                "from_ports": objects(command, "-from", "get_ports"),
                "from_clocks": objects(command, "-from", "get_clocks"),
                "to_clocks": objects(command, "-to", "get_clocks"),
                "value": words[-1] if words[0] in ("set_max_delay", "set_min_delay") else None,
            }
            rest = re.sub(r"-(from|to) \[get_(ports|clocks) [^\]]*\]", "", command)
            if re.search(r"-(from|to|through|rise_\w+|fall_\w+)\b", rest):
                raise ValueError(f"{path}: exception on objects other than ports and clocks: {command}")
            exceptions.append(exception)
    return clocks, delays, exceptions


def read_liberty(path):
    """Per pin, the clock pins of its checks and of its output arcs, and each clock's latest insertion."""
    checks, arcs, insertion = {}, {}, {}
    pin = related = None
    lines = Path(path).read_text().splitlines()
    for index, line in enumerate(lines):
        if match := re.match(r'\s*pin\("?([^")]+)"?\)', line):
            pin = match[1]
        elif match := re.match(r'\s*related_pin : "(\w+)"', line):
            related = match[1]
        elif match := re.match(r"\s*timing_type : (\w+)", line):
            if match[1] in CHECKS:
                checks.setdefault(pin, set()).add(related)
            elif match[1] in ARCS:
                arcs.setdefault(pin, set()).add(related)
            elif match[1] == "max_clock_tree_path":
                for follow in lines[index:index + 6]:
                    if found := re.search(r'values\("([-\d.]+)', follow):
                        insertion[pin] = max(insertion.get(pin, 0.0), float(found[1]))
                        break
    if not checks or not insertion:
        raise ValueError(f"{path}: no timing checks or no clock tree paths")
    return checks, arcs, insertion


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the tile's stand-alone functional SDC of the grade")
    parser.add_argument("--liberty", required=True, help="the tile's Liberty view at the slow corner")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        clocks, delays, exceptions = read_sdc(args.sdc)
        checks, arcs, insertion = read_liberty(args.liberty)
    except (OSError, ValueError, TypeError) as error:
        print(f"HANDOFF CHIP SDC FAIL: {error}")
        return 1
    unknown = [clock for clock, port in clocks.items() if port not in insertion]
    if unknown or not exceptions:
        print(f"HANDOFF CHIP SDC FAIL: {args.sdc}: no exceptions, or clocks without insertion ({' '.join(unknown)})")
        return 1

    def strip(port):
        return re.sub(r"\[\d+\]$", "", port)

    def chip_clock(clock):
        return f"[get_clocks ${{::dedisp_tile_{clock}}}]"

    # each exception on the tile's pins, the port's own before the clock pair's
    lines = []
    covered = set()
    for exception in sorted(exceptions, key=lambda item: not item["from_ports"]):
        command = exception["command"]
        options = " ".join(exception["options"])
        kind = (command, options)
        targets = []
        for port in exception["from_ports"]:
            ends = [clock for clock, pin in clocks.items() if pin in checks.get(port, ())]
            if exception["to_clocks"]:
                targets.extend(("in", port, clock, True) for clock in ends if clock in exception["to_clocks"])
            elif ends:
                # one bound for every clock at the pin, short by the latest insertion of them all
                targets.append(("in", port, max(ends, key=lambda clock: insertion[clocks[clock]]), False))
        for source in exception["from_clocks"]:
            for sink in exception["to_clocks"]:
                for port, clock in delays["input"].items():
                    if clock == source and clocks[sink] in checks.get(port, ()):
                        targets.append(("in", port, sink, True))
                for port, clock in delays["output"].items():
                    if clock == sink and clocks[source] in arcs.get(port, ()):
                        targets.append(("out", port, source, True))
        seen = set()
        for direction, port, clock, named in targets:
            key = (kind, direction, port, clock)
            if key in covered or (kind, direction, port, clock, named) in seen:
                continue
            covered.add(key)
            if not named:
                covered.update((kind, direction, port, other) for other in clocks)
            seen.add((kind, direction, port, clock, named))
            value = ""
            if exception["value"] is not None:
                # The Liberty arc holds the tile's own clock insertion, which the sign-off bound
                # ignored, so the bound at the chip is shorter by the latest insertion.
                bound = float(exception["value"])
                if "-ignore_clock_latency" in exception["options"]:
                    bound -= insertion[clocks[clock]]
                value = f" {bound:.3f}"
            pin = f"[get_pins $tile/{port}]" if "[" not in port else f"[get_pins \"$tile/{strip(port)}\\[{port[len(strip(port)) + 1:-1]}\\]\"]"
            if direction == "in":
                ends = f" -to {chip_clock(clock)}" if named else ""
                lines.append(f"{command}{value}{' ' + options if options else ''} -through {pin}{ends}")
            else:
                lines.append(f"{command}{value}{' ' + options if options else ''} -from {chip_clock(clock)} -through {pin}")

    if not lines:
        print(f"HANDOFF CHIP SDC FAIL: no exception of {args.sdc} reaches a pin of the Liberty view")
        return 1
    header = [
        f"# dedisp_tile at the chip, {args.grade} grade: the tile's exceptions on its instance's pins",
        f"# Generated by scripts/handoff_chip_sdc.py from {Path(args.sdc).name} and {Path(args.liberty).name}.",
        "# Set dedisp_tile_instance to the instance, and dedisp_tile_clk and dedisp_tile_hclk to the chip's",
        "# clocks at its clk and hclk pins, before this file is read.",
        "foreach name {dedisp_tile_instance dedisp_tile_clk dedisp_tile_hclk} {",
        "  if {![info exists ::$name]} {",
        "    error \"$name is not set\"",
        "  }",
        "}",
        "set tile $::dedisp_tile_instance",
        "",
        f"# Bounds are the tile's sign-off bounds less the latest insertion of the clock at the end "
        f"({', '.join(f'{clock} {insertion[port]:.3f} ns' for clock, port in clocks.items())}), "
        "which the Liberty arcs hold.",
    ]
    Path(args.out).write_text("\n".join(header + lines) + "\n")
    print("\n".join(lines))
    print(f"HANDOFF CHIP SDC DONE: {Path(args.out).name}, {len(lines)} exceptions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
