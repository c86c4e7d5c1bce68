#!/usr/bin/env python3
"""Four-state check that no control output, nor any register named, is unknown after both resets."""
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from scan_shift import NetlistError, read_netlists

REPO = Path(__file__).resolve().parent.parent

REGISTER_CELL = re.compile(r"sg13g2_(s?df\w*|dl[hl]\w*)_\d+$")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
# a generate scope of the RTL, such as g_beat[3]
SCOPE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])*$")
DUT = "reset_x_tb.dut"


def pattern_regex(pattern):
    """A register pattern: * and ? are wildcards, brackets stand for themselves."""
    parts = [".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern]
    return re.compile("".join(parts) + r"\Z")


def reference(path, plain=IDENTIFIER):
    """Hierarchical reference below the DUT, escaping the names that plain does not match."""
    return ".".join([DUT] + [name if plain.match(name) else f"\\{name} " for name in path])


def netlist_registers(modules, top):
    """(name, reference) of every flip-flop and latch of the netlist, by its register name."""
    registers = []

    def walk(module, path):
        for master, instance, _ in module.instances:
            if master in modules:
                walk(modules[master], path + [instance])
            elif REGISTER_CELL.match(master):
                name = re.sub(r"\$_\w*$", "", instance)
                registers.append((".".join(path + [name]), reference(path + [instance]) + ".Q"))

    walk(modules[top], [])
    return registers


def rtl_registers(dump):
    """(name, reference) of every variable bit below the DUT, from the header of a value dump."""
    registers = []
    scopes = []
    top = DUT.split(".")
    with open(dump, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$enddefinitions":
                return registers
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var" and words[1] in ("reg", "logic", "bit") and scopes[:len(top)] == top:
                width = int(words[2])
                path = scopes[len(top):] + [words[4]]
                name = ".".join(path)
                source = reference(path, SCOPE)
                bounds = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                if bounds and abs(int(bounds[1]) - int(bounds[2])) + 1 == width:
                    high, low = int(bounds[1]), int(bounds[2])
                    step = -1 if high >= low else 1
                    registers += [(f"{name}[{index}]", f"{source}[{index}]")
                                  for index in range(high, low + step, step)]
                elif width == 1:
                    registers.append((name, source))
                else:
                    registers.append((name, f"^{source}"))
    raise ValueError(f"{dump} has no complete header")


def write_probe(path, registers):
    names = ", ".join(f'"{name}"' for name, _ in registers)
    lines = [
        "// Registers named for the reset check, sampled with the control outputs",
        "`timescale 1ns/1ps",
        "",
        "module reset_register_probe (input logic clk, input bit checking);",
        "",
        f"  localparam int REGISTERS = {len(registers)};",
        f"  localparam string NAMES [REGISTERS] = '{{{names}}};",
        "",
        "  wire [REGISTERS-1:0] value;",
    ]
    lines += [f"  assign value[{index}] = {source};" for index, (_, source) in enumerate(registers)]
    lines += [
        "",
        "  int unknown [REGISTERS];",
        "  realtime first_unknown [REGISTERS];",
        "  int samples = 0;",
        "",
        "  always @(negedge clk) begin",
        "    if (checking) begin",
        "      samples++;",
        "      for (int index = 0; index < REGISTERS; index++) begin",
        "        if ($isunknown(value[index])) begin",
        "          if (unknown[index] == 0) begin",
        "            first_unknown[index] = $realtime;",
        "          end",
        "          unknown[index]++;",
        "        end",
        "      end",
        "    end",
        "  end",
        "",
        "  final begin",
        "    for (int index = 0; index < REGISTERS; index++) begin",
        "      if (unknown[index] != 0) begin",
        '        $display("register %s: unknown in %0d of %0d samples, the first at %0.2f ns", NAMES[index],',
        "                 unknown[index], samples, first_unknown[index]);",
        "      end else begin",
        '        $display("register %s: known in %0d samples", NAMES[index], samples);',
        "      end",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
        "bind reset_x_tb reset_register_probe registers (.clk(clk), .checking(checking));",
    ]
    path.write_text("\n".join(lines) + "\n")


def simulate(command, file_list, sources, log, cycles):
    file_list.write_text("\n".join(sources) + "\n")
    with open(log, "w") as handle:
        status = subprocess.run(command + ["-f", str(file_list), f"+cycles={cycles}"], stdout=handle,
                                stderr=subprocess.STDOUT, cwd=REPO).returncode
    return status, log.read_text(errors="replace").splitlines()


def find_registers(args, sources, out, command):
    """Register bits of the design by the patterns given, or a reason why none can be checked."""
    if args.netlist:
        top = "dedisp_tile" if args.level == "tile" else "dedisp_part"
        try:
            modules = read_netlists([path for path in [args.part_netlist, args.netlist] if path])
        except NetlistError as error:
            return None, f"netlist not read: {error}"
        if top not in modules:
            return None, f"module {top} is not in {Path(args.netlist).name}"
        registers = netlist_registers(modules, top)
    else:
        # The RTL's variables come from a short run that dumps the design's names.
        dump = out / "names.vcd"
        dump.unlink(missing_ok=True)
        listing = out / "names.sv"
        listing.write_text(
            "module reset_register_names;\n"
            f'  initial begin\n    $dumpfile("{dump.resolve()}");\n    $dumpvars(0, {DUT});\n  end\n'
            "endmodule\n\nbind reset_x_tb reset_register_names names ();\n")
        status, _ = simulate(command, out / "names.f", sources + [str(listing.resolve())], out / "names.log", 0)
        if status != 0 or not dump.is_file():
            return None, f"the run that lists the RTL's names ended with status {status}, see {out / 'names.log'}"
        try:
            registers = rtl_registers(dump)
        except ValueError as error:
            return None, str(error)

    chosen = {}
    for pattern in args.registers:
        regex = pattern_regex(pattern)
        found = [(name, source) for name, source in registers
                 if regex.match(name) or regex.match(re.sub(r"\[\d+\]$", "", name))]
        if not found:
            return None, f"no register matches {pattern}"
        chosen[pattern] = found
    return chosen, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "tile"], required=True)
    design_source = parser.add_mutually_exclusive_group()
    design_source.add_argument("--netlist", help="the level's netlist; the RTL without it")
    design_source.add_argument("--rtl-list", help="RTL list in place of rtl/LEVEL.f, its paths taken from the folder "
                                                  "above its own")
    parser.add_argument("--part-netlist", help="the partition's netlist, for a tile netlist")
    parser.add_argument("--registers", nargs="+", default=[], metavar="PATTERN",
                        help="registers that must be 0 or 1 at every sample after the resets, such as "
                             "'u_sequencer.credit_depth[*]' (* and ? are wildcards, and a vector's name covers its "
                             "bits); in the RTL a pattern matches variables, in a netlist flip-flops and latches by "
                             "their register names. A pattern that matches nothing fails.")
    parser.add_argument("--out", required=True, help="folder for the file list and log")
    parser.add_argument("--simulator", required=True, help="simulator command, given the file list as -f FILE")
    parser.add_argument("--cell-models", nargs="*", default=[], help="Verilog models of the cells and SRAMs")
    parser.add_argument("--cycles", type=int, default=400, help="clk cycles checked after the resets")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Sources: the RTL as listed for the level, or the netlists
    if args.netlist:
        design = [args.netlist]
        if args.level == "tile":
            if not args.part_netlist:
                print("RESET X FAIL: a tile netlist needs --part-netlist")
                return 1
            design.insert(0, args.part_netlist)
        what = Path(args.netlist).name
    else:
        listing = Path(args.rtl_list) if args.rtl_list else REPO / "rtl" / f"{args.level}.f"
        if not listing.is_file():
            print(f"RESET X FAIL: missing {listing}")
            return 1
        root = listing.resolve().parent.parent
        design = [root / line.strip() for line in listing.read_text().splitlines() if line.strip()]
        what = f"the RTL of {args.rtl_list or listing.name}"
    missing = [str(path) for path in list(design) + args.cell_models if not Path(path).is_file()]
    if missing:
        print(f"RESET X FAIL: missing {', '.join(missing)}")
        return 1

    sources = ["+define+FUNCTIONAL"]
    if args.level == "tile":
        sources.append("+define+LEVEL_TILE")
    sources += [str(Path(path).resolve()) for path in args.cell_models + design]
    sources.append(str(REPO / "tests" / "reset_x_tb.sv"))
    command = shlex.split(args.simulator)

    # Registers named, each bit sampled beside the control outputs
    chosen = {}
    if args.registers:
        chosen, problem = find_registers(args, sources, out, command)
        if problem:
            print(f"RESET X FAIL: {problem}")
            return 1
        registers = list({name: source for found in chosen.values() for name, source in found}.items())
        probe = out / "registers.sv"
        write_probe(probe, registers)
        sources.append(str(probe.resolve()))

    # Simulation
    status, lines = simulate(command, out / "files.f", sources, out / "simulation.log", args.cycles)
    log = out / "simulation.log"
    for line in lines:
        if line.startswith("register "):
            continue
        if re.search(r": (unknown in|known throughout)", line) or line.startswith("resets released"):
            print(line)

    # Registers by pattern
    unknown = []
    if chosen:
        outcomes = {}
        for line in lines:
            match = re.match(r"register (\S+): (known in (\d+) samples|unknown in .*)$", line)
            if match:
                outcomes[match[1]] = (match[2], match[3])
        for pattern, found in chosen.items():
            missed = [name for name, _ in found if name not in outcomes]
            if missed:
                print(f"registers {pattern}: no result for {missed[0]}")
                unknown.append(missed[0])
                continue
            # a register never sampled counts as unknown
            bad = [name for name, _ in found if outcomes[name][1] in (None, "0")]
            unknown += bad
            bits = f"{len(found)} bit{'s' if len(found) > 1 else ''}"
            if bad:
                shown = "; ".join(f"{name} {outcomes[name][0]}" for name in bad[:4])
                print(f"registers {pattern}: {len(bad)} of {bits} unknown or unsampled, {shown}"
                      f"{'; ...' if len(bad) > 4 else ''}")
            else:
                print(f"registers {pattern}: {bits}, known throughout")

    results = [line for line in lines if line.startswith("RESET X ")]
    if status != 0 or not results or not results[-1].startswith("RESET X PASS"):
        reason = results[-1] if results else f"the simulation ended with status {status}, see {log}"
        print(reason if reason.startswith("RESET X FAIL") else f"RESET X FAIL: {reason}")
        return 1
    if unknown:
        unknown = list(dict.fromkeys(unknown))
        print(f"RESET X FAIL: {len(unknown)} of {len(registers)} named registers unknown after reset, such as "
              f"{', '.join(unknown[:4])} ({what})")
        return 1
    named = f", and {len(registers)} named registers" if chosen else ""
    print(f"{results[-1]}{named} ({what})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
