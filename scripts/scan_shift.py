#!/usr/bin/env python3
"""Trace every scan chain of a netlist and shift a marked pattern through all of them."""
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LATCH = re.compile(r"sg13g2_dl[hl]\w*_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*_\d+$")
# spare flip-flops stay off the chains, held in reset with a tied clock (Wexford-DEDISP plan, Spare cells)
SPARE = re.compile(r"spare_g\d+_")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.X)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|`[^\n]*", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        """Bits of a declared net, most significant first, as in a concatenation."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def find(self, bit):
        root = bit
        while root in self.aliases:
            root = self.aliases[root]
        while bit != root:
            following = self.aliases[bit]
            self.aliases[bit] = root
            bit = following
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.aliases[second] = first


def tokenize(text):
    text = COMMENT.sub(" ", text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token[1]!r} "
                               f"(token {self.index})")
        self.index += 1
        return token

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            kind, value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name" and value not in ("input", "output", "inout", "wire", "logic"):
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value is None:
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected {value!r} in module {module.name}")

    def declaration(self, module):
        direction = self.take()[1]
        if self.peek()[1] in ("wire", "logic", "reg"):
            self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()[1]
            if bounds is not None:
                module.ranges[name] = bounds
            if direction in ("input", "output", "inout"):
                module.directions[name] = direction
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{self.path}: bad declaration of {name} in {module.name}")

    def expression(self, module):
        """The bits of a connection, most significant first."""
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                if self.peek()[1] == "}":
                    self.take()
                    return bits
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take()
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected {value!r} in a connection in {module.name}")
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def assign(self, module):
        self.take("assign")
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            for target, source in zip(left, right):
                # a tie-off is no connection between the nets that share it
                if not source.startswith("const:") and not target.startswith("const:"):
                    module.join(target, source)
            if self.take()[1] == ";":
                return

    def instance(self, module):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced("(", ")")
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def constant_bits(text):
    if "'" not in text:
        return [f"const:{bit}" for bit in bin(int(text))[2:]]
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = list(digits.lower())
    elif base == "h":
        bits = [bit for digit in digits.lower() for bit in
                (list("xxxx") if digit in "x?" else list("zzzz") if digit == "z" else f"{int(digit, 16):04b}")]
    elif base == "o":
        bits = [bit for digit in digits for bit in f"{int(digit, 8):03b}"]
    else:
        bits = list(bin(int(digits))[2:])
    width = int(size) if size else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [f"const:{bit}" for bit in bits]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        found = Parser(tokenize(text), path).modules()
        if not found:
            raise NetlistError(f"{path}: no module")
        modules.update(found)
    return modules


def pin_bits(modules, master, pin, count):
    """Names of a pin's bits on the master side, in connection order."""
    if master in modules and pin in modules[master].ranges:
        bits = modules[master].bits(pin)
        if len(bits) == count:
            return bits
    if count == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]


class ChainTracer:
    """Chains of one module, from each scan_in bit to a scan_out bit."""

    def __init__(self, modules, name, blocks):
        if name not in modules:
            raise NetlistError(f"module {name} is not in the netlists")
        self.module = modules[name]
        self.modules = modules
        self.blocks = blocks
        self.loads = {}
        self.outputs = {}
        self.scan_flops = []
        module = self.module
        for index, (master, instance, pins) in enumerate(module.instances):
            connections = {}
            for pin, bits in pins.items():
                for pin_bit, net in zip(pin_bits(modules, master, pin, len(bits)), bits):
                    net = module.find(net)
                    connections[pin_bit] = net
                    self.loads.setdefault(net, []).append((index, pin_bit))
            self.outputs[index] = connections
            if SCAN_FLOP.match(master):
                self.scan_flops.append(index)
        out_bits = module.bits("scan_out") if "scan_out" in module.directions else []
        self.scan_out = {module.find(bit): position for position, bit in enumerate(reversed(out_bits))}

    def next_elements(self, sources):
        """Chain elements reached from (net, inverted) pairs through buffers and inverters."""
        found = []
        stack = list(sources)
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in self.scan_out:
                found.append(("out", self.scan_out[net], inverted))
            for index, pin in self.loads.get(net, []):
                master, name, pins = self.module.instances[index]
                connections = self.outputs[index]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", index, inverted))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((connections.get("X"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((connections.get("Y"), not inverted))
                elif LATCH.match(master) and pin == "D":
                    stack.append((connections.get("Q"), inverted))
                    stack.append((connections.get("Q_N"), not inverted))
                elif master in self.blocks:
                    match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                    if match:
                        found.append(("block", index, int(match.group(1)), inverted))
        return found

    def chains(self):
        module = self.module
        if "scan_in" not in module.directions or "scan_out" not in module.directions:
            raise NetlistError(f"module {module.name} has no scan_in or scan_out port")
        in_bits = list(reversed(module.bits("scan_in")))
        results = []
        on_chain = set()
        for chain, bit in enumerate(in_bits):
            length = 0
            blocks = []
            element = None
            sources = [(module.find(bit), False)]
            problem = None
            while True:
                reached = self.next_elements(sources)
                if len(reached) != 1:
                    where = "scan_in" if element is None else self.describe(element)
                    if reached:
                        problem = (f"chain {chain} forks after {where} into "
                                   + ", ".join(self.describe(item) for item in reached[:4]))
                    else:
                        problem = f"chain {chain} stops after {length} flip-flops at {where}"
                    break
                element = reached[0]
                kind = element[0]
                inverted = element[-1]
                if kind == "out":
                    results.append({"chain": chain, "length": length, "output": element[1],
                                    "inverted": inverted, "blocks": blocks})
                    break
                connections = self.outputs[element[1]]
                if kind == "flop":
                    if element[1] in on_chain:
                        problem = f"chain {chain} meets {self.describe(element)} a second time"
                        break
                    on_chain.add(element[1])
                    length += 1
                    sources = [(connections.get("Q"), inverted), (connections.get("Q_N"), not inverted)]
                    continue
                master, name, pins = module.instances[element[1]]
                inner = {item["chain"]: item for item in self.blocks[master]}
                if element[2] not in inner:
                    problem = f"chain {chain} enters {name} at scan_in[{element[2]}], which has no chain"
                    break
                inner_chain = inner[element[2]]
                length += inner_chain["length"]
                blocks.append(name)
                sources = [(connections.get(f"scan_out[{inner_chain['output']}]"),
                            inverted ^ inner_chain["inverted"])]
            if problem:
                results.append({"chain": chain, "problem": problem})
        loose = [module.instances[index][1] for index in self.scan_flops if index not in on_chain]
        return results, loose

    def describe(self, element):
        if element[0] == "out":
            return f"scan_out[{element[1]}]"
        name = self.module.instances[element[1]][1]
        if element[0] == "block":
            return f"{name}/scan_in[{element[2]}]"
        return name


def off_chain(name, loose, failures):
    spares = [instance for instance in loose if SPARE.match(instance)]
    others = [instance for instance in loose if not SPARE.match(instance)]
    if spares:
        print(f"{name}: {len(spares)} spare flip-flops off the chains")
    if others:
        failures.append(f"{name}: {len(others)} scan flip-flops on no chain, such as {others[0]}")


def trace(modules, top, block_names):
    blocks = {}
    failures = []
    for name in block_names:
        chains, loose = ChainTracer(modules, name, {}).chains()
        for chain in chains:
            if "problem" in chain:
                failures.append(f"{name}: {chain['problem']}")
        off_chain(name, loose, failures)
        blocks[name] = [chain for chain in chains if "problem" not in chain]
    tracer = ChainTracer(modules, top, blocks)
    chains, loose = tracer.chains()
    for chain in chains:
        if "problem" in chain:
            failures.append(f"{top}: {chain['problem']}")
    off_chain(top, loose, failures)
    return [chain for chain in chains if "problem" not in chain], failures


def write_header(path, chains):
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    outputs = ", ".join(str(chain["output"]) for chain in chains)
    inverted = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in chains)
    path.write_text(
        "// Scan chains as traced in the netlist\n"
        f"localparam int CHAINS = {count};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam int OUTPUT [CHAINS] = '{{{outputs}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "tile"], required=True)
    parser.add_argument("--netlist", required=True, help="the level's placed or routed netlist")
    parser.add_argument("--part-netlist", help="the partition's routed netlist, for the tile")
    parser.add_argument("--out", required=True, help="folder for the chain table, file list and log")
    parser.add_argument("--simulator", help="simulator command, given the file list as -f FILE")
    parser.add_argument("--cell-models", nargs="*", default=[], help="Verilog models of the cells and SRAMs")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top = "dedisp_tile" if args.level == "tile" else "dedisp_part"
    netlists = [args.netlist]
    if args.level == "tile":
        if not args.part_netlist:
            print("SCAN SHIFT FAIL: the tile needs --part-netlist")
            return 1
        netlists.insert(0, args.part_netlist)

    # Chains from the netlist
    try:
        for path in netlists:
            if not Path(path).is_file():
                raise NetlistError(f"{path}: no such netlist")
        modules = read_netlists(netlists)
        blocks = ["dedisp_part"] if args.level == "tile" else []
        chains, failures = trace(modules, top, blocks)
    except NetlistError as error:
        print(f"SCAN SHIFT FAIL: netlist not read: {error}")
        return 1

    ports = len(modules[top].bits("scan_in"))
    for chain in chains:
        through = f" through {', '.join(chain['blocks'])}" if chain["blocks"] else ""
        print(f"chain {chain['chain']}: scan_in[{chain['chain']}] to scan_out[{chain['output']}], "
              f"{chain['length']} flip-flops{through}{', inverted' if chain['inverted'] else ''}")
        if chain["output"] != chain["chain"]:
            failures.append(f"chain {chain['chain']} ends at scan_out[{chain['output']}]")
        if chain["length"] == 0:
            failures.append(f"chain {chain['chain']} holds no flip-flop")
        if args.level == "tile" and chain["chain"] < 16:
            expected = [f"u_part{chain['chain'] // 4}"]
            if chain["blocks"] != expected:
                failures.append(f"chain {chain['chain']} passes {chain['blocks'] or 'no partition'}, "
                                f"not {expected[0]}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or len(chains) != ports:
        print(f"SCAN SHIFT FAIL: {len(failures)} problems in the chains of {Path(args.netlist).name}")
        return 1

    write_header(out / "scan_chains.svh", chains)
    if not args.simulator:
        print(f"SCAN SHIFT PASS: {len(chains)} chains traced, "
              f"{sum(chain['length'] for chain in chains)} flip-flops (not simulated)")
        return 0

    # Shift through all chains at once
    sources = [f"+incdir+{out.resolve()}", "+define+FUNCTIONAL"]
    if args.level == "tile":
        sources.append("+define+LEVEL_TILE")
    sources += [str(Path(path).resolve()) for path in args.cell_models + netlists]
    sources.append(str(REPO / "tests" / "scan_shift_tb.sv"))
    file_list = out / "files.f"
    file_list.write_text("\n".join(sources) + "\n")
    log = out / "simulation.log"
    command = shlex.split(args.simulator) + ["-f", str(file_list)]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPO).returncode
    lines = log.read_text(errors="replace").splitlines()
    results = [line for line in lines if line.startswith("SCAN SHIFT ")]
    for line in lines:
        if re.match(r"chain \d+:", line) and "ok" not in line:
            print(line)
    if status != 0 or not results or not results[-1].startswith("SCAN SHIFT PASS"):
        reason = results[-1] if results else f"the simulation ended with status {status}, see {log}"
        print(reason if reason.startswith("SCAN SHIFT FAIL") else f"SCAN SHIFT FAIL: {reason}")
        return 1
    print(results[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
