#!/usr/bin/env python3
"""Functional patch of a routed netlist: the fan-in cones of the registers that a new synthesis
changed or added, copied from that synthesis into the routed netlist as database edits.

Both netlists are simulated on the same random values of their registers, ports and macro
outputs. A register whose next state differs, or that only the new netlist has, gets the new
netlist's cone. The copy stops at every net whose values equal those of a net of the routed
netlist, which is reused. Gates of the routed netlist that then drive nothing are listed, and the
layout stage leaves them where they stand. New flip-flops become scan flip-flops, inserted into
the scan chain of a changed register, and take their clock, reset and scan enable from nets of
that register's neighbours that have room under the fanout limit. The patched routed netlist is
simulated again and must equal the new one at every register, port and macro pin. The layout
stage puts each new cell on the nearest free spare of its master.
"""

import argparse
import itertools
import json
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import read_netlists  # noqa: E402

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")
FUNCTIONAL_ZERO = ("scan_en", "test_mode")
SCAN_FLOP = "sg13g2_sdfrbpq_1"
NON_FUNCTIONAL_PINS = ("SCD", "SCE", "CLK", "RESET_B", "GATE")
PREFIX = "eco2"
# sources with a directed value, from --directed, and the patterns that take it
DIRECTED = {}
DIRECTED_MASK = random.Random("directed").getrandbits(PATTERNS) & random.Random("directed 2").getrandbits(PATTERNS)


def directed_slices(count):
    """The directed patterns cut into count slices at random; slice i takes each source's value i."""
    chooser = random.Random("directed slices")
    slices = [0] * count
    for bit in range(PATTERNS):
        if DIRECTED_MASK >> bit & 1:
            slices[chooser.randrange(count)] |= 1 << bit
    return slices


DIRECTED_SLICES = directed_slices(16)
SPARE = re.compile(r"spare_g\d+_")
SPARE_MASTERS = defaultdict(int)


class PatchError(Exception):
    pass


# Liberty: pin directions and functions of every cell
def read_liberty(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            brace = text.find("}", position)
            opening = text.find("{", position)
            if opening != -1 and opening < brace:
                depth += 1
                position = opening + 1
            else:
                depth -= 1
                position = brace + 1
        body = text[start:position]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", chunk)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        flop = bool(re.search(r"\bff\s*\(", body))
        cells[name] = {"pins": pins, "sequential": sequential, "flop": flop}
    if not cells:
        raise PatchError(f"{path}: no cell")
    return cells


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions.setdefault(macro, {})[pin.split("[")[0]] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, text, "eval")
    return names, code


# Proofs with z3: a net of one netlist equals (or complements) a net of another over the same
# sources. Random patterns only propose equal nets, since a rare decode can hide a difference.
class Term:
    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value
        return Term("true" if value & 1 else "false")

    def __and__(self, other):
        if isinstance(other, int) and other == MASK:
            return self
        return Term(f"(and {self.text} {Term.of(other).text})")

    __rand__ = __and__

    def __or__(self, other):
        return Term(f"(or {self.text} {Term.of(other).text})")

    __ror__ = __or__

    def __xor__(self, other):
        return Term(f"(xor {self.text} {Term.of(other).text})")

    __rxor__ = __xor__

    def __invert__(self):
        return Term(f"(not {self.text})")


class Smt:
    def __init__(self, netlist, functions, prefix):
        self.netlist = netlist
        self.functions = functions
        self.prefix = prefix
        self.names = {}
        self.lines = []
        self.sources = set()

    def source(self, net):
        netlist = self.netlist
        if net.startswith("const:"):
            return "true" if net == "const:1" else "false"
        if net in netlist.inputs:
            return "false" if net.split("[")[0] in FUNCTIONAL_ZERO else self.symbol("port " + net)
        name, pin, index = netlist.driver[net]
        kind = netlist.kind(name)
        if kind == "flop":
            symbol = self.symbol("register " + register_key(name))
            return symbol if pin == "Q" else f"(not {symbol})"
        if kind == "macro":
            return self.symbol(f"macro {name} {pin} {index}")
        if kind == "sequential":
            return self.symbol(f"sequential {name} {pin}")
        return None

    def symbol(self, key):
        text = "|" + key.replace("|", "/").replace("\\", "") + "|"
        self.sources.add(text)
        return text

    def term(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.names:
                stack.pop()
                continue
            if len(stack) > 200000:
                raise PatchError(f"{self.netlist.path}: a combinational loop through {current}")
            if current not in self.netlist.inputs and not current.startswith("const:") \
                    and current not in self.netlist.driver:
                raise PatchError(f"{self.netlist.path}: net {current} has no driver")
            literal = self.source(current)
            if literal is not None:
                self.names[current] = literal
                stack.pop()
                continue
            name, pin, index = self.netlist.driver[current]
            master, connections = self.netlist.instances[name]
            names, code = self.functions[(master, pin)]
            missing = [connections[input_pin][0] for input_pin in names if connections[input_pin][0] not in self.names]
            if missing:
                stack.extend(missing)
                continue
            arguments = {input_pin: Term(self.names[connections[input_pin][0]]) for input_pin in names}
            symbol = f"{self.prefix}{len(self.lines)}"
            self.lines.append(f"(define-fun {symbol} () Bool {Term.of(eval(code, {}, arguments) & MASK).text})")
            self.names[current] = symbol
            stack.pop()
        return self.names[net]


PROOFS = {}


def proven(first, first_net, second, second_net, inverted=False):
    """True where z3 shows the two nets equal (or complementary) for every value of the sources."""
    key = (first.prefix, first_net, second.prefix, second_net, inverted)
    if key in PROOFS:
        return PROOFS[key]
    left = first.term(first_net)
    right = second.term(second_net)
    relation = "=" if inverted else "distinct"
    script = "\n".join([f"(declare-const {symbol} Bool)" for symbol in sorted(first.sources | second.sources)]
                       + first.lines + second.lines + [f"(assert ({relation} {left} {right}))", "(check-sat)"])
    result = subprocess.run(["z3", "-in", "-T:60"], input=script, capture_output=True, text=True)
    verdict = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    if verdict not in ("sat", "unsat"):
        raise PatchError(f"z3 gave no answer on {first_net} against {second_net}: {result.stdout[-200:]}{result.stderr[-200:]}")
    PROOFS[key] = verdict == "unsat"
    return PROOFS[key]


def z3_model(script):
    result = subprocess.run(["z3", "-in", "-T:60"], input=script + "\n(get-model)", capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    if not lines or lines[0] not in ("sat", "unsat"):
        raise PatchError(f"z3 gave no answer: {result.stdout[-200:]}{result.stderr[-200:]}")
    if lines[0] == "unsat":
        return None
    model = {}
    for match in re.finditer(r"\(define-fun (\|[^|]*\|) \(\) Bool\s+(true|false)\)", result.stdout):
        model[match.group(1)] = match.group(2) == "true"
    return model


def input_patch_model(old_smt, new_smt, d_net, new_d_net, gate, chosen):
    """None where z3 proves the register's patched input equal to the new one, else the case that
    it found: the sources, both inputs and every chosen literal."""
    definitions = []
    for number, (target, inverted, value) in enumerate(chosen):
        text = old_smt.term(target[1])
        definitions.append(f"(define-fun lit{number} () Bool {f'(not {text})' if inverted else text})")
    product = "lit0" if len(chosen) == 1 else f"(and {' '.join(f'lit{number}' for number in range(len(chosen)))})"
    old_d = old_smt.term(d_net)
    patched = f"(or {old_d} {product})" if gate == "sg13g2_or2_1" else f"(and {old_d} (not {product}))"
    new_d = new_smt.term(new_d_net)
    script = "\n".join([f"(declare-const {symbol} Bool)" for symbol in sorted(old_smt.sources | new_smt.sources)]
                       + old_smt.lines + new_smt.lines + definitions
                       + [f"(define-fun patched () Bool {patched})", f"(define-fun wanted () Bool {new_d})",
                          "(assert (distinct patched wanted))", "(check-sat)"])
    names = ["patched", "wanted"] + [f"lit{number}" for number in range(len(chosen))]
    model = z3_model(script + f"\n(get-value ({' '.join(names)}))")
    if model is None:
        return None
    result = subprocess.run(["z3", "-in", "-T:60"], input=script + f"\n(get-value ({' '.join(names)}))",
                            capture_output=True, text=True)
    found = dict(re.findall(r"\((\w+) (true|false)\)", result.stdout))
    return {"sources": model, "patched": found.get("patched") == "true", "wanted": found.get("wanted") == "true",
            "literals": [found.get(f"lit{number}") == "true" for number in range(len(chosen))]}

# One netlist as drivers and loads of its nets
class Netlist:
    def __init__(self, path, cells, macros):
        self.macros = macros
        modules = read_netlists([path])
        tops = [module for module in modules.values()]
        if len(tops) != 1:
            raise PatchError(f"{path}: expected one module, found {len(tops)}")
        self.module = tops[0]
        self.path = path
        self.cells = cells
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        module = self.module
        for master, name, pins in module.instances:
            # spare cells carry no function until the layout stage puts the patch on them
            if SPARE.match(name):
                continue
            connections = {pin: [module.find(bit) for bit in bits] for pin, bits in pins.items()}
            self.instances[name] = (master, connections)
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    if self.is_output(master, pin):
                        self.driver[bit] = (name, pin, len(bits) - 1 - index)
                    else:
                        self.loads[bit].append((name, pin))
        self.inputs = set()
        self.outputs = set()
        for port in module.ports:
            for bit in module.bits(port):
                bit = module.find(bit)
                if module.directions.get(port) == "input":
                    self.inputs.add(bit)
                elif module.directions.get(port) == "output":
                    self.outputs.add(bit)

    def is_output(self, master, pin):
        if master in self.cells:
            direction = self.cells[master]["pins"].get(pin, (None, None))[0]
            return direction == "output"
        if master not in self.macros or pin not in self.macros[master]:
            raise PatchError(f"{self.path}: no direction for {master}/{pin}")
        return self.macros[master][pin] == "output"

    def kind(self, name):
        master = self.instances[name][0]
        if master not in self.cells:
            return "macro"
        cell = self.cells[master]
        if cell["sequential"]:
            return "flop" if cell["flop"] else "sequential"
        return "logic"


def register_key(name):
    return name.split("$")[0]


# Random values on the sources, the same for the same source in both netlists
class Simulator:
    def __init__(self, netlist, functions, macro_outputs):
        self.netlist = netlist
        self.functions = functions
        self.macro_outputs = macro_outputs
        self.values = {}
        self.flops = {}
        for name, (master, connections) in netlist.instances.items():
            if netlist.kind(name) == "flop":
                self.flops[register_key(name)] = name

    @staticmethod
    def random_value(key):
        """Half the patterns at random; in the other half, bit k of every bus follows one shared
        value with a few flips, so that buses often meet and comparators of two buses switch.
        A source named in DIRECTED takes one of its given values in a quarter of the patterns, cut
        into slices, so that a change behind a rare decode, such as one register address, is seen."""
        own = random.Random(key)
        half = PATTERNS // 2
        uniform = own.getrandbits(half)
        flips = own.getrandbits(half) & own.getrandbits(half) & own.getrandbits(half)
        index = re.findall(r"\[(\d+)\]", key)
        shared = random.Random("bit " + (index[-1] if index else "none")).getrandbits(half)
        value = uniform | ((shared ^ flips) << half)
        name = re.sub(r"\[\d+\]$", "", key.split(" ", 1)[1])
        if name in DIRECTED:
            choices = DIRECTED[name]
            for slice_number, slice_mask in enumerate(DIRECTED_SLICES):
                bit = (choices[slice_number % len(choices)] >> int(index[-1] if index else 0)) & 1
                value = (value & ~slice_mask & MASK) | (slice_mask if bit else 0)
        return value

    def source(self, net):
        netlist = self.netlist
        if net.startswith("const:"):
            return MASK if net == "const:1" else 0
        if net in netlist.inputs:
            port = net.split("[")[0]
            return 0 if port in FUNCTIONAL_ZERO else self.random_value("port " + net)
        if net not in netlist.driver:
            raise PatchError(f"{netlist.path}: net {net} has no driver")
        name, pin, index = netlist.driver[net]
        kind = netlist.kind(name)
        if kind == "flop":
            value = self.random_value("register " + register_key(name))
            return value if pin == "Q" else value ^ MASK
        if kind == "macro":
            return self.random_value(f"macro {name} {pin} {index}")
        if kind == "sequential":
            return self.random_value(f"sequential {name} {pin}")
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value = self.source(current)
            if value is not None:
                self.values[current] = value
                stack.pop()
                continue
            name, pin, index = self.netlist.driver[current]
            master, connections = self.netlist.instances[name]
            names, code = self.functions[(master, pin)]
            missing = [connections[input_pin][0] for input_pin in names
                       if connections[input_pin][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {input_pin: self.values[connections[input_pin][0]] for input_pin in names}
            self.values[current] = eval(code, {}, arguments) & MASK
            stack.pop()
        return self.values[net]

    def pin_value(self, name, pin):
        connections = self.netlist.instances[name][1]
        if pin not in connections or not connections[pin]:
            raise PatchError(f"{self.netlist.path}: {name} has no net on {pin}")
        return self.value(connections[pin][0])


def cell_functions(cells):
    functions = {}
    for master, cell in cells.items():
        for pin, (direction, function) in cell["pins"].items():
            if direction == "output" and function and "IQ" not in function and "int_" not in function:
                functions[(master, pin)] = compile_function(function)
    return functions


# Placement from the routed DEF, in database units
def read_locations(path):
    locations = {}
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = component.match(line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
                    if SPARE.match(match.group(1)):
                        SPARE_MASTERS[match.group(2)] += 1
    if not locations:
        raise PatchError(f"{path}: no placed component")
    return locations


# Gates of the new synthesis that no spare group holds, rebuilt from spare masters. Each entry
# lists (master, {pin: source}) steps; a source names a pin of the gate being replaced or an
# earlier step (s0, s1, ...), and the last step drives the gate's output.
DECOMPOSITIONS = {
    "sg13g2_nand3_1": [("sg13g2_nand4_1", {"A": "A", "B": "B", "C": "C", "D": "C"})],
    "sg13g2_and3_1": [("sg13g2_nand4_1", {"A": "A", "B": "B", "C": "C", "D": "C"}), ("sg13g2_inv_1", {"A": "s0"})],
    "sg13g2_and4_1": [("sg13g2_nand4_1", {"A": "A", "B": "B", "C": "C", "D": "D"}), ("sg13g2_inv_1", {"A": "s0"})],
    "sg13g2_nor3_1": [("sg13g2_or2_1", {"A": "A", "B": "B"}), ("sg13g2_nor2_1", {"A": "s0", "B": "C"})],
    "sg13g2_or3_1": [("sg13g2_or2_1", {"A": "A", "B": "B"}), ("sg13g2_or2_1", {"A": "s0", "B": "C"})],
    "sg13g2_nor4_1": [("sg13g2_or2_1", {"A": "A", "B": "B"}), ("sg13g2_or2_1", {"A": "C", "B": "D"}),
                      ("sg13g2_nor2_1", {"A": "s0", "B": "s1"})],
    "sg13g2_or4_1": [("sg13g2_or2_1", {"A": "A", "B": "B"}), ("sg13g2_or2_1", {"A": "C", "B": "D"}),
                     ("sg13g2_or2_1", {"A": "s0", "B": "s1"})],
    "sg13g2_a21o_1": [("sg13g2_a21oi_1", {"A1": "A1", "A2": "A2", "B1": "B1"}), ("sg13g2_inv_1", {"A": "s0"})],
    "sg13g2_a221oi_1": [("sg13g2_a22oi_1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}),
                        ("sg13g2_inv_1", {"A": "s0"}), ("sg13g2_nor2_1", {"A": "s1", "B": "C1"})],
    "sg13g2_nand2b_1": [("sg13g2_inv_1", {"A": "A_N"}), ("sg13g2_nand2_1", {"A": "s0", "B": "B"})],
    "sg13g2_nor2b_1": [("sg13g2_inv_1", {"A": "B_N"}), ("sg13g2_nor2_1", {"A": "A", "B": "s0"})],
    "sg13g2_nand3b_1": [("sg13g2_inv_1", {"A": "A_N"}), ("sg13g2_nand4_1", {"A": "s0", "B": "B", "C": "C", "D": "C"})],
}
OUTPUT_OF = {"sg13g2_inv_1": "Y", "sg13g2_nand2_1": "Y", "sg13g2_nor2_1": "Y", "sg13g2_a21oi_1": "Y",
             "sg13g2_o21ai_1": "Y", "sg13g2_a22oi_1": "Y", "sg13g2_nand4_1": "Y", "sg13g2_xnor2_1": "Y",
             "sg13g2_xor2_1": "X", "sg13g2_mux2_1": "X", "sg13g2_and2_1": "X", "sg13g2_or2_1": "X",
             "sg13g2_buf_4": "X"}


def spare_master(master):
    """The spare master of the same function at another drive, or None."""
    found = re.match(r"(sg13g2_\w+?)_(\d+)$", master)
    if master in SPARE_MASTERS:
        return master
    if found:
        for drive in ("1", "4", "2"):
            if f"{found.group(1)}_{drive}" in SPARE_MASTERS:
                return f"{found.group(1)}_{drive}"
    return None


def legalize(cells, counter):
    """Every new gate on a master that the spare groups hold."""
    result = []
    for cell in cells:
        same = spare_master(cell["master"])
        if same:
            result.append(dict(cell, master=same))
            continue
        if cell["master"] not in DECOMPOSITIONS:
            raise PatchError(f"no spare of {cell['master']} and no rule to build it from spares")
        steps = DECOMPOSITIONS[cell["master"]]
        output_pin = "Y" if "Y" in cell["pins"] else "X"
        outputs = []
        for number, (master, sources) in enumerate(steps):
            if master not in SPARE_MASTERS:
                raise PatchError(f"the rule for {cell['master']} needs {master}, which no spare group holds")
            pins = {pin: (outputs[int(source[1:])] if re.match(r"s\d+$", source) else cell["pins"][source])
                    for pin, source in sources.items()}
            if number == len(steps) - 1:
                output = cell["pins"][output_pin]
            else:
                counter["net"] += 1
                output = ("new", f"{PREFIX}_net_{counter['net']}")
            pins[OUTPUT_OF[master]] = output
            outputs.append(output)
            result.append({"master": master, "pins": pins})
    return result


def buffer_crowded(cells, old, fanout, counter, rewired):
    """A net of the routed netlist that the new loads take over the fanout limit gives those loads,
    and as many of its own as it must, to a spare buffer. Returns the cells and the moved loads."""
    new_loads = defaultdict(list)
    for cell in cells:
        output = OUTPUT_OF.get(cell["master"])
        for pin, target in cell["pins"].items():
            if pin != output and target[0] == "old":
                new_loads[target[1]].append((cell, pin))
    moved = []
    for net, loads in sorted(new_loads.items(), key=lambda item: item[0]):
        own = sorted(load for load in old.loads.get(net, []) if not old.instances[load[0]][0].startswith("sg13g2_antenna")
                     and load[1] not in NON_FUNCTIONAL_PINS and load not in rewired)
        existing = sum(1 for load in old.loads.get(net, []) if not old.instances[load[0]][0].startswith("sg13g2_antenna"))
        if existing + len(loads) <= fanout or net in old.inputs:
            continue
        # loads of registers first, which the patch never removes
        own.sort(key=lambda load: old.kind(load[0]) != "flop")
        shifted = own[:existing + 1 - fanout] if existing >= fanout else []
        if len(loads) + len(shifted) > fanout or len(shifted) < existing + 1 - fanout:
            raise PatchError(f"net {net} has {existing} loads and the patch adds {len(loads)}, beyond one spare buffer")
        counter["net"] += 1
        buffered = ("new", f"{PREFIX}_net_{counter['net']}")
        for cell, pin in loads:
            cell["pins"][pin] = buffered
        for name, pin in shifted:
            moved.append((name, pin, buffered))
        cells.append({"master": "sg13g2_buf_4", "pins": {"A": ("old", net), "X": buffered}})
        print(f"eco_patch: the new loads of {net} and {len(shifted)} of its own take a spare buffer")
    return cells, moved

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--synth", required=True, help="netlist of the new synthesis")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every macro, for its pin directions")
    parser.add_argument("--anchor", required=True, help="changed register beside which new ones go")
    parser.add_argument("--fanout", type=int, default=8, help="fanout limit of every net")
    parser.add_argument("--leave", default=None,
                        help="a changed register to leave unpatched, to see the final comparison fail")
    parser.add_argument("--directed", nargs="*", default=[],
                        help="NAME=VALUE[|VALUE...]: a port or register bus that takes one of the values in a quarter of the patterns")
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    args = parser.parse_args()

    for item in args.directed:
        name, _, values = item.partition("=")
        DIRECTED[name] = [int(value, 0) for value in values.split("|")]
    cells = read_liberty(args.liberty)
    functions = cell_functions(cells)
    macros = read_lef_directions(args.lef)
    old = Netlist(args.routed, cells, macros)
    new = Netlist(args.synth, cells, macros)
    old_sim = Simulator(old, functions, [])
    new_sim = Simulator(new, functions, [])
    old_smt = Smt(old, functions, "o")
    new_smt = Smt(new, functions, "n")
    locations = read_locations(args.def_file)

    # registers whose next state differs, and new ones
    changed = []
    added = []
    for key, name in sorted(new_sim.flops.items()):
        if key not in old_sim.flops:
            added.append(key)
        elif new_sim.pin_value(name, "D") != old_sim.pin_value(old_sim.flops[key], "D"):
            changed.append(key)
    missing = sorted(set(old_sim.flops) - set(new_sim.flops))
    if missing:
        raise PatchError(f"registers of the routed netlist that the new one lacks: {missing[:5]}")
    if not changed and not added:
        raise PatchError("the new synthesis changes no register")

    if args.anchor not in changed:
        raise PatchError(f"anchor {args.anchor} is not a changed register: {changed}")
    anchor = old_sim.flops[args.anchor]
    anchor_location = locations[anchor]

    def distance(name):
        x, y = locations.get(name, anchor_location)
        return abs(x - anchor_location[0]) + abs(y - anchor_location[1])

    # Values that every observed point of the routed netlist must take: the next state of each
    # register, the outputs and the macros' inputs, as the new netlist gives them
    observers = {}
    for key, name in new_sim.flops.items():
        if key in old_sim.flops:
            observers.setdefault(old.instances[old_sim.flops[key]][1]["D"][0], []).append(
                new_sim.pin_value(name, "D"))
    for net in new.outputs:
        if not net.startswith("scan_out"):
            observers.setdefault(net, []).append(new_sim.value(net))
    for name, (master, connections) in new.instances.items():
        if new.kind(name) == "macro" and name in old.instances:
            for pin, bits in connections.items():
                if not new.is_output(master, pin) and bits:
                    old_bits = old.instances[name][1][pin]
                    for bit, old_bit in zip(bits, old_bits):
                        observers.setdefault(old_bit, []).append(new_sim.value(bit))
    for values in observers.values():
        for net in values:
            pass

    values = dict(old_sim.values)
    for net in list(old.driver):
        if net not in values:
            try:
                values[net] = old_sim.value(net)
            except PatchError:
                pass
    values.update(old_sim.values)
    levels = logic_levels(old)

    def forward_cone(net):
        cone = set()
        queue = [net]
        while queue:
            current = queue.pop()
            for name, pin in old.loads.get(current, []):
                if old.kind(name) != "logic" or pin in NON_FUNCTIONAL_PINS:
                    continue
                master, connections = old.instances[name]
                for output_pin, bits in connections.items():
                    if old.is_output(master, output_pin) and bits and bits[0] not in cone:
                        cone.add(bits[0])
                        queue.append(bits[0])
        return cone

    def evaluate(cone, net, value):
        local = {net: value}
        for current in sorted(cone, key=lambda item: levels.get(item, 0)):
            name, pin, index = old.driver[current]
            master, connections = old.instances[name]
            names, code = functions[(master, pin)]
            arguments = {input_pin: local.get(connections[input_pin][0], values.get(connections[input_pin][0]))
                         for input_pin in names}
            local[current] = eval(code, {}, arguments) & MASK
        return local

    def register_of(net):
        return [key for key in changed if old.instances[old_sim.flops[key]][1]["D"][0] == net]

    def fan_in(nets):
        seen = set()
        queue = list(nets)
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = old.driver.get(current)
            if driver and old.kind(driver[0]) == "logic":
                master, connections = old.instances[driver[0]]
                for pin, bits in connections.items():
                    if pin != driver[1] and bits:
                        queue.append(bits[0])
        return seen

    def new_fan_in(nets):
        seen = set()
        queue = list(nets)
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = new.driver.get(current)
            if driver and new.kind(driver[0]) == "logic":
                master, connections = new.instances[driver[0]]
                for pin, bits in connections.items():
                    if pin != driver[1] and bits:
                        queue.append(bits[0])
        return seen

    new_d_nets = [new.instances[new_sim.flops[key]][1]["D"][0] for key in changed + added]
    new_candidates = [(net, new_sim.value(net)) for net in sorted(new_fan_in(new_d_nets))]

    def drive(name):
        found = re.search(r"_(\d+)$", old.instances[name][0])
        return int(found.group(1)) if found else 1

    def value_index(excluded):
        index = {}
        # A substituted net keeps its old value on its own wire, so no new gate may read it.
        moved = {done[0] for done in substitutions}
        # A new load costs least on the net with the strongest driver, so among equal nets that one
        # is taken first, and then the one nearest the anchor.
        # A port's own net feeds only its buffer, so the patch reads the buffer's output instead.
        for net in sorted(old.driver, key=lambda net: (-drive(old.driver[net][0]), distance(old.driver[net][0]))):
            if net in excluded or net in moved or net not in values:
                continue
            name = old.driver.get(net, (None, None))[0]
            if name is not None and old.kind(name) not in ("logic", "flop", "macro"):
                continue
            if name is not None and old.instances[name][0].startswith("sg13g2_antenna"):
                continue
            index.setdefault(values[net], []).append(net)
        return index

    new_cells = []
    new_nets = []
    counter = {"cell": 0, "net": 0}
    added_names = {key: new_sim.flops[key] for key in added}

    # An old net takes new loads up to the fanout limit. Where no equal net has room, a logic
    # net is built afresh from its gate; a register's or port's net takes the load all the same,
    # and the layout stage buffers it.
    extra_loads = defaultdict(int)

    def has_room(candidate):
        existing = sum(1 for load in old.loads.get(candidate, [])
                       if not old.instances[load[0]][0].startswith("sg13g2_antenna"))
        return candidate in old.inputs or existing + extra_loads[candidate] < args.fanout

    def with_room(nets, dry):
        for candidate in nets:
            if has_room(candidate):
                if not dry:
                    extra_loads[candidate] += 1
                return candidate
        return None

    def equal_net(candidates, net, inverted, dry, full_too):
        """The first proven candidate with room; failing that, where full_too, the first proven one."""
        full = None
        for candidate in candidates:
            room = has_room(candidate)
            if not room and (full is not None or not full_too):
                continue
            if not proven(old_smt, candidate, new_smt, net, inverted):
                continue
            if room:
                if not dry:
                    extra_loads[candidate] += 1
                return candidate
            full = candidate
        if full is not None and not dry:
            extra_loads[full] += 1
        return full

    # A gate already built for one fix serves the next, unless it reads an old net that the next
    # one must not, which would close a loop.
    shared = {}
    support = {}
    scope = {"excluded": set()}

    def support_of(target):
        return frozenset([target[1]]) if target[0] == "old" else support.get(target[1], frozenset())

    def build(net, by_value, mapped, cells, dry=False):
        if net in mapped:
            return mapped[net]
        if net in shared and not (support_of(shared[net]) & scope["excluded"]):
            mapped[net] = shared[net]
            return mapped[net]
        driver = new.driver.get(net)
        if driver is not None and new.kind(driver[0]) == "flop" and register_key(driver[0]) in added:
            mapped[net] = ("new", register_key(driver[0]))
            return mapped[net]
        # Each load asks for an old net with room of its own, so equal nets share the new loads.
        value = new_sim.value(net)
        logic = driver is not None and new.kind(driver[0]) == "logic"
        reused = equal_net(by_value.get(value, []), net, False, dry, not logic)
        if reused:
            return ("old", reused)
        reused = equal_net(by_value.get(value ^ MASK, []), net, True, dry, False)
        if reused:
            counter["net"] += 1
            output = f"{PREFIX}_net_{counter['net']}"
            cells.append({"master": "sg13g2_inv_1", "pins": {"A": ("old", reused), "Y": ("new", output)}})
            mapped[net] = ("new", output)
            support[output] = frozenset([reused])
            if not dry:
                shared[net] = mapped[net]
            return mapped[net]
        if driver is None or new.kind(driver[0]) != "logic":
            raise PatchError(f"net {net} of the new netlist has no equal in the routed one and no gate to copy")
        name, pin = driver[0], driver[1]
        master, connections = new.instances[name]
        pins = {}
        for input_pin, bits in connections.items():
            if input_pin != pin and bits:
                pins[input_pin] = build(bits[0], by_value, mapped, cells, dry)
        counter["net"] += 1
        output = f"{PREFIX}_net_{counter['net']}"
        support[output] = frozenset().union(*(support_of(target) for target in pins.values()))
        pins[pin] = ("new", output)
        cells.append({"master": master, "pins": pins})
        mapped[net] = ("new", output)
        if not dry:
            shared[net] = mapped[net]
        return mapped[net]

    # Register-input patch: where the new next state only adds ones to the old (or only removes
    # them), an OR (or AND) gate at the register's input with a product of up to four old nets
    # and new registers' outputs gives it. That keeps the new term off the old paths, which
    # gain one gate.
    input_patches = {}
    added_values = {key: Simulator.random_value("register " + key) for key in added}

    # ports and register outputs of the routed netlist, which any input patch may read
    literal_pool = {old.instances[name][1]["Q"][0] for name in old_sim.flops.values() if old.instances[name][1].get("Q")}
    literal_pool |= {old.instances[name][1][pin][0] for net in old.inputs for name, pin in old.loads.get(net, [])
                     if re.match(r"sg13g2_buf_\d+$", old.instances[name][0]) for pin in ["X"]}

    def input_patch(key):
        name = old_sim.flops[key]
        d_net = old.instances[name][1]["D"][0]
        wanted = new_sim.pin_value(new_sim.flops[key], "D")
        present = values[d_net]
        if present & ~wanted & MASK == 0:
            gate, need, bound = "sg13g2_or2_1", wanted & ~present & MASK, wanted
        elif wanted & ~present & MASK == 0:
            gate, need, bound = "sg13g2_and2_1", present & ~wanted & MASK, ~wanted & MASK
        else:
            return None
        # old nets equal, on the patterns, to a net of the new input's cone, such as a decode that
        # the old input does not read; z3 proves the product below
        new_d = new.instances[new_sim.flops[key]][1]["D"][0]
        by_value = value_index(set())
        alike = {old_net for net in new_fan_in([new_d]) for old_net in by_value.get(new_sim.value(net), [])
                 + by_value.get(new_sim.value(net) ^ MASK, [])}
        literals = []
        for net in sorted(fan_in([d_net]) | literal_pool | alike):
            if net not in values or net == d_net or net in old.outputs or net in old.inputs:
                continue
            for inverted in (False, True):
                value = values[net] ^ (MASK if inverted else 0)
                if need & ~value == 0:
                    literals.append((("old", net), inverted, value))
        for register, value in added_values.items():
            for inverted in (False, True):
                shown = value ^ (MASK if inverted else 0)
                if need & ~shown == 0:
                    literals.append((("new", register), inverted, shown))
        # one literal for each value: the plain one first, then the one with the strongest driver
        def literal_drive(literal):
            driver = old.driver.get(literal[0][1]) if literal[0][0] == "old" else None
            return drive(driver[0]) if driver else 1

        distinct = {}
        for literal in sorted(literals, key=lambda literal: (literal[1], -literal_drive(literal), literal[0][1])):
            distinct.setdefault(literal[2], literal)
        literals = list(distinct.values())
        best = None
        for count in (1, 2, 3):
            for chosen in itertools.combinations(literals, count):
                product = MASK
                for literal in chosen:
                    product &= literal[2]
                if product & ~bound & MASK:
                    continue
                targets = [literal[0] for literal in chosen]
                if len(set(targets)) < count:
                    continue
                cost = 2 + sum(1 for literal in chosen if literal[1]) - (1 if count == 1 else 0)
                if best is None or cost < best[0]:
                    best = (cost, chosen)
            if best is not None:
                break

        # Failing a product of three, literals are taken greedily, each the one that removes the
        # most patterns still outside the bound, up to eight.
        banned = set()

        def greedy():
            product = MASK
            picked = []
            pool = [literal for literal in literals if literal[0] not in banned]
            while pool and product & ~bound & MASK and len(picked) < 8:
                outside = product & ~bound & MASK
                pick = max(pool, key=lambda literal: (bin(outside & ~literal[2]).count("1"), not literal[1]))
                if outside & ~pick[2] == 0:
                    break
                picked.append(pick)
                product &= pick[2]
            return None if product & ~bound & MASK else picked

        if best is None:
            picked = greedy()
            if picked:
                best = (len(picked), tuple(picked))
        if best is None:
            return new_net_patch(gate, need, bound, d_net)
        chosen = list(best[1])

        # Proof by z3. In a case where the product is 0 but must be 1, the literals false there are
        # wrong and the greedy choice starts again without them; in a case where it is 1 but must
        # be 0, a port or register literal false there is added.
        new_d_net = new.instances[new_sim.flops[key]][1]["D"][0]
        for attempt in range(40):
            case = input_patch_model(old_smt, new_smt, d_net, new_d_net, gate, chosen)
            if case is None:
                break
            too_small = case["wanted"] if gate == "sg13g2_or2_1" else not case["wanted"]
            if too_small:
                banned |= {literal[0] for literal, value in zip(chosen, case["literals"]) if not value}
                chosen = greedy()
                if not chosen:
                    print(f"eco_patch: {key}: no product of old nets holds after z3's cases")
                    return new_net_patch(gate, need, bound, d_net)
                continue
            if len(chosen) >= 16:
                print(f"eco_patch: {key}: sixteen literals do not give the new input")
                return new_net_patch(gate, need, bound, d_net)
            taken = {literal[0] for literal in chosen}
            extra = None
            for literal in literals:
                net = literal[0][1]
                if literal[0] in taken or literal[0] in banned or literal[0][0] != "old" or net not in literal_pool:
                    continue
                symbol = old_smt.source(net)
                if symbol is None:
                    continue
                negated = symbol.startswith("(not ")
                symbol = symbol[5:-1] if negated else symbol
                if symbol in case["sources"] and (case["sources"][symbol] ^ negated ^ literal[1]) is False:
                    extra = literal
                    break
            if extra is None:
                print(f"eco_patch: {key}: no port or register literal excludes z3's case, after {len(chosen)} literals")
                return new_net_patch(gate, need, bound, d_net)
            chosen.append(extra)
        else:
            print(f"eco_patch: {key}: no proof after 40 of z3's cases")
            return new_net_patch(gate, need, bound, d_net)
        for literal in chosen:
            if literal[0][0] == "old" and not with_room([literal[0][1]], True):
                return None
        inputs = []
        for target, inverted, value in chosen:
            if target[0] == "old":
                with_room([target[1]], False)
            if inverted:
                counter["net"] += 1
                output = f"{PREFIX}_net_{counter['net']}"
                new_cells.append({"master": "sg13g2_inv_1", "pins": {"A": target, "Y": ("new", output)}})
                target = ("new", output)
            inputs.append(target)

        # The product P in groups of four: a NAND a group, then OR (for D & ~P) or NOR (for D | P).
        def new_net():
            counter["net"] += 1
            return ("new", f"{PREFIX}_net_{counter['net']}")

        inverted_groups = []
        for start in range(0, len(inputs), 4):
            group = inputs[start:start + 4]
            out = new_net()
            if len(group) == 1:
                new_cells.append({"master": "sg13g2_inv_1", "pins": {"A": group[0], "Y": out}})
            else:
                master = {2: "sg13g2_nand2_1", 3: "sg13g2_nand3_1", 4: "sg13g2_nand4_1"}[len(group)]
                new_cells.append({"master": master, "pins": dict(zip("ABCD", group)) | {"Y": out}})
            inverted_groups.append(out)
        while len(inverted_groups) > 2:
            out = new_net()
            new_cells.append({"master": "sg13g2_or2_1", "pins": {"A": inverted_groups[0], "B": inverted_groups[1], "X": out}})
            inverted_groups = inverted_groups[2:] + [out]
        if len(inverted_groups) == 1:
            term = inverted_groups[0]
            if gate == "sg13g2_or2_1":
                out = new_net()
                new_cells.append({"master": "sg13g2_inv_1", "pins": {"A": term, "Y": out}})
                term = out
        else:
            term = new_net()
            master = "sg13g2_or2_1" if gate == "sg13g2_and2_1" else "sg13g2_nor2_1"
            new_cells.append({"master": master, "pins": {"A": inverted_groups[0], "B": inverted_groups[1],
                                                          "X" if master == "sg13g2_or2_1" else "Y": term}})
        counter["net"] += 1
        output = f"{PREFIX}_net_{counter['net']}"
        with_room([d_net], False)
        new_cells.append({"master": gate, "pins": {"A": ("old", d_net), "B": term, "X": ("new", output)}})
        return ("new", output)

    # Where no product of old nets gives the new term, a net of the new netlist may: the one that
    # costs the fewest new gates, which decodes shared between registers then serve all of them.
    def new_net_patch(gate, need, bound, d_net):
        if not with_room([d_net], True):
            return None
        best = None
        scope["excluded"] = set()
        final_candidates_index = value_index(set())
        for candidate, value in new_candidates:
            for inverted in (False, True):
                shown = value ^ (MASK if inverted else 0)
                if need & ~shown & MASK or shown & ~bound & MASK:
                    continue
                trial_cells = []
                try:
                    build(candidate, final_candidates_index, {}, trial_cells, dry=True)
                except PatchError:
                    continue
                cost = len(trial_cells) + (1 if inverted else 0) + (1 if gate == "sg13g2_and2_1" else 0)
                if best is None or cost < best[0]:
                    best = (cost, candidate, inverted)
        if best is None or best[0] > 12:
            return None
        cost, candidate, inverted = best
        term = build(candidate, final_candidates_index, {}, new_cells)
        if inverted != (gate == "sg13g2_and2_1"):
            counter["net"] += 1
            output = f"{PREFIX}_net_{counter['net']}"
            new_cells.append({"master": "sg13g2_inv_1", "pins": {"A": term, "Y": ("new", output)}})
            term = ("new", output)
        counter["net"] += 1
        output = f"{PREFIX}_net_{counter['net']}"
        with_room([d_net], False)
        new_cells.append({"master": gate, "pins": {"A": ("old", d_net), "B": term, "X": ("new", output)}})
        print(f"eco_patch: the new term is a copy of {candidate}{' inverted' if inverted else ''} at {cost} cells")
        return ("new", output)

    substitutions = []
    remaining = set(changed)
    for key in sorted(changed):
        target = input_patch(key)
        if target is not None:
            input_patches[key] = target
            remaining.discard(key)
            print(f"eco_patch: {key} takes its new term at its input")

    # Rectification: a net of the routed netlist whose loads take a net of the new one instead,
    # where that alone makes the changed registers equal; the most registers first
    while remaining:
        best = None
        targets = [old.instances[old_sim.flops[key]][1]["D"][0] for key in sorted(remaining)]
        for net in sorted(fan_in(targets)):
            if any(net == done[0] for done in substitutions):
                continue
            cone = forward_cone(net)
            if len(cone) > 4000:
                continue
            watched = [item for item in cone | {net} if item in observers]
            if not any(register_of(item) for item in watched):
                continue
            low = evaluate(cone, net, 0)
            high = evaluate(cone, net, MASK)
            care = 0
            required = 0
            fixable = True
            for item in watched:
                for want in observers[item]:
                    match_low = ~(low[item] ^ want) & MASK
                    match_high = ~(high[item] ^ want) & MASK
                    if match_low | match_high != MASK:
                        fixable = False
                        break
                    must_high = match_high & ~match_low
                    must_low = match_low & ~match_high
                    if (required & must_low) or (care & ~required & must_high):
                        fixable = False
                        break
                    care |= must_high | must_low
                    required |= must_high
                if not fixable:
                    break
            if not fixable:
                continue
            fixes = sorted({key for item in watched for key in register_of(item)} & remaining)
            excluded = cone
            for candidate, value in new_candidates:
                for inverted in (False, True):
                    shown = value ^ MASK if inverted else value
                    if (shown ^ required) & care:
                        continue
                    trial_cells = []
                    scope["excluded"] = excluded
                    try:
                        build(candidate, value_index(excluded), {}, trial_cells, dry=True)
                    except PatchError:
                        continue
                    cost = len(trial_cells) + (1 if inverted else 0)
                    score = (-len(fixes), cost, len(cone))
                    if best is None or score < best[0]:
                        best = (score, net, candidate, inverted, fixes, cone)
        if best is None:
            break
        score, net, candidate, inverted, fixes, cone = best
        mapped = {}
        scope["excluded"] = cone
        target = build(candidate, value_index(cone), mapped, new_cells)
        if inverted:
            counter["net"] += 1
            output = f"{PREFIX}_net_{counter['net']}"
            new_cells.append({"master": "sg13g2_inv_1", "pins": {"A": target, "Y": ("new", output)}})
            target = ("new", output)
        value = new_sim.value(candidate) ^ (MASK if inverted else 0)
        values.update(evaluate(cone, net, value))
        values[net] = value
        substitutions.append((net, target, fixes))
        remaining -= set(fixes)
        print(f"eco_patch: loads of {net} move to a copy of {candidate}{' inverted' if inverted else ''}, "
              f"{len(fixes)} registers fixed at {score[1]} cells, {len(cone)} gates from the registers")

    # registers left, and new ones, get their whole cone, reusing equal nets
    final_index = value_index(set())
    scope["excluded"] = set()
    mapped = {}
    d_nets = {}
    for key in sorted(remaining) + added:
        d_nets[key] = build(new.instances[new_sim.flops[key]][1]["D"][0], final_index, mapped, new_cells)
    rewired = {(old_sim.flops[key], "D") for key in list(remaining) + list(input_patches)}
    new_cells, buffered_loads = buffer_crowded(legalize(new_cells, counter), old, args.fanout, counter, rewired)
    for number, cell in enumerate(new_cells, 1):
        cell["name"] = f"{PREFIX}_cell_{number}"
    for cell in new_cells:
        for target in cell["pins"].values():
            if target[0] == "new" and target[1] not in new_nets:
                new_nets.append(target[1])

    # the routed netlist's side: moved loads and new D connections, then gates left without loads
    reconnect = [(old_sim.flops[key], "D", d_nets[key]) for key in sorted(remaining) if key != args.leave]
    reconnect += [(old_sim.flops[key], "D", target) for key, target in sorted(input_patches.items())
                  if key != args.leave]
    for net, target, fixes in substitutions:
        if args.leave in fixes:
            continue
        for name, pin in old.loads.get(net, []):
            if pin in NON_FUNCTIONAL_PINS or old.instances[name][0].startswith("sg13g2_antenna"):
                continue
            reconnect.append((name, pin, target))
    reconnect += buffered_loads
    load_count = {net: [load for load in loads if not old.instances[load[0]][0].startswith("sg13g2_antenna")]
                  for net, loads in old.loads.items()}
    for name, pin, target in reconnect:
        net = old.instances[name][1][pin][0]
        load_count[net] = [load for load in load_count[net] if load != (name, pin)]
    used = {target[1] for cell in new_cells for target in cell["pins"].values() if target[0] == "old"}
    used |= {target[1] for target in d_nets.values() if target[0] == "old"}
    used |= {target[1] for name, pin, target in reconnect if target[0] == "old"}
    removed = []
    removed_nets = []
    queue = [old.instances[name][1][pin][0] for name, pin, target in reconnect]
    while queue:
        net = queue.pop()
        if net in used or net in old.outputs or load_count.get(net) or net not in old.driver:
            continue
        name = old.driver[net][0]
        if old.kind(name) != "logic" or name in removed:
            continue
        master, connections = old.instances[name]
        outputs = [bits[0] for pin, bits in connections.items() if old.is_output(master, pin) and bits]
        if any(load_count.get(output) or output in old.outputs or output in used for output in outputs):
            continue
        removed.append(name)
        removed_nets.extend(outputs)
        for pin, bits in connections.items():
            if not old.is_output(master, pin) and bits:
                load_count[bits[0]] = [load for load in load_count.get(bits[0], []) if load != (name, pin)]
                queue.append(bits[0])
    diodes = [load[0] for net in removed_nets for load in old.loads.get(net, [])
              if old.instances[load[0]][0].startswith("sg13g2_antenna")]

    # scan, clock, reset and scan enable of the new flip-flops, next to the anchor
    neighbours = sorted((name for name in old.instances if old.kind(name) == "flop"
                         and old.instances[name][0].startswith("sg13g2_sdf")), key=distance)

    def fanout(net):
        return len(load_count.get(net, []))

    def same_source(net, reference):
        return trace_root(old, net) == trace_root(old, reference)

    anchor_pins = old.instances[anchor][1]
    taken = defaultdict(int)

    def pick(pin, reference):
        for name in neighbours:
            net = old.instances[name][1][pin][0]
            if same_source(net, reference) and fanout(net) + taken[net] < args.fanout:
                taken[net] += 1
                return net
        raise PatchError(f"no net of {pin} with room near {anchor}")

    # The clock: the changed register's leaf net while it has room, then one new leaf buffer on
    # the same parent net, which must have room for it.
    clock_leaf = anchor_pins["CLK"][0]
    leaf_buffer = old.driver[clock_leaf][0]
    leaf_master, leaf_connections = old.instances[leaf_buffer]
    clock_parent = leaf_connections["A"][0]
    new_leaf = None

    flops = []
    chain_after = anchor
    for key in added:
        name = added_names[key]
        connections = {}
        if fanout(clock_leaf) + taken[clock_leaf] < args.fanout:
            taken[clock_leaf] += 1
            connections["CLK"] = ("old", clock_leaf)
        else:
            if new_leaf is None:
                if fanout(clock_parent) >= args.fanout:
                    raise PatchError(f"clock net {clock_parent} has no room for a leaf buffer")
                new_leaf = f"{PREFIX}_clknet_leaf"
                new_nets.append(new_leaf)
                new_cells.append({"name": f"{PREFIX}_clkbuf_leaf", "master": leaf_master, "clock": True,
                                  "pins": {"A": ("old", clock_parent), "X": ("new", new_leaf)}})
                taken[clock_parent] += 1
            if sum(1 for flop in flops if flop["pins"]["CLK"] == ("new", new_leaf)) >= args.fanout:
                raise PatchError("more new flip-flops than two leaf nets can take")
            connections["CLK"] = ("new", new_leaf)
        connections["RESET_B"] = ("old", pick("RESET_B", anchor_pins["RESET_B"][0]))
        connections["SCE"] = ("old", pick("SCE", anchor_pins["SCE"][0]))
        connections["D"] = d_nets[key]
        connections["Q"] = ("new", key)
        flops.append({"name": name, "register": key, "master": SCAN_FLOP, "pins": connections})
        new_nets.append(key)

    # chain: anchor -> new flip-flops -> the anchor's old successor
    chain_reconnect = []
    successor_pin = (None,)
    if flops:
        successors = [load for load in old.loads[old.instances[anchor][1]["Q"][0]] if load[1] == "SCD"]
        if len(successors) != 1:
            raise PatchError(f"{anchor} has {len(successors)} scan successors on its Q net")
        successor_pin = successors[0]
        previous = ("old", anchor_pins["Q"][0])
        for flop in flops:
            flop["pins"]["SCD"] = previous
            previous = ("new", flop["register"])
        chain_reconnect = [(successor_pin[0], "SCD", previous)]
        for name, pin, target in reconnect:
            if name == successor_pin[0] and pin == "SCD":
                raise PatchError("the chain's successor is also rewired")

    # check: the patched routed netlist, simulated afresh, against the new one
    patched = patched_netlist(old, new_cells, flops, reconnect + chain_reconnect, removed + diodes)
    patched_sim = Simulator(patched, functions, [])
    failures = []
    for key, name in new_sim.flops.items():
        if patched_sim.pin_value(patched_sim.flops[key], "D") != new_sim.pin_value(name, "D"):
            failures.append(f"register {key}")
    # scan outputs are stitched after synthesis and not compared
    for net in sorted(new.outputs):
        if not net.startswith("scan_out") and new_sim.value(net) != patched_sim.value(net):
            failures.append(f"output {net}")
    for name, (master, connections) in new.instances.items():
        if new.kind(name) == "macro":
            for pin, bits in connections.items():
                if not new.is_output(master, pin) and bits:
                    for bit, patched_bit in zip(bits, patched.instances[name][1][pin]):
                        if new_sim.value(bit) != patched_sim.value(patched_bit):
                            failures.append(f"macro pin {name}/{pin}")
    if failures:
        raise PatchError(f"the patched netlist differs from the new one at {len(failures)} points: {failures[:8]}")

    # The same comparison proved by z3 at every register and output whose cone holds a new cell or
    # a moved connection.
    patched_smt = Smt(patched, functions, "p")
    changed_cells = {cell["name"] for cell in new_cells + flops} | {name for name, pin, target in reconnect + chain_reconnect}
    reaches = {}

    def touched(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reaches:
                stack.pop()
                continue
            driver = patched.driver.get(current)
            if driver is None or driver[0] in changed_cells or patched.kind(driver[0]) != "logic":
                reaches[current] = driver is not None and driver[0] in changed_cells
                stack.pop()
                continue
            inputs = [bits[0] for pin, bits in patched.instances[driver[0]][1].items() if pin != driver[1] and bits]
            waiting = [item for item in inputs if item not in reaches]
            if waiting:
                stack.extend(waiting)
                continue
            reaches[current] = any(reaches[item] for item in inputs)
            stack.pop()
        return reaches[net]

    points = []
    for key, name in sorted(new_sim.flops.items()):
        patched_d = patched.instances[patched_sim.flops[key]][1]["D"][0]
        if touched(patched_d):
            points.append((f"register {key}", patched_d, new.instances[name][1]["D"][0]))
    for net in sorted(new.outputs):
        if not net.startswith("scan_out") and touched(net):
            points.append((f"output {net}", net, net))
    failures = [label for label, patched_net, new_net in points if not proven(patched_smt, patched_net, new_smt, new_net)]
    if failures:
        raise PatchError(f"the patched netlist differs from the new one at {len(failures)} points: {failures[:8]}")
    print(f"eco_patch: z3 proves the patched netlist equal to the new one at the {len(points)} registers and outputs "
          f"that the patch reaches")

    # nets over the fanout limit, for the layout stage to buffer
    def over(netlist):
        return {net for net, loads in netlist.loads.items()
                if sum(1 for load in loads if not netlist.instances[load[0]][0].startswith("sg13g2_antenna"))
                > args.fanout and not net.startswith("clknet") and net not in netlist.inputs}
    crowded = sorted(over(patched) - over(old))
    for net in crowded:
        print(f"eco_patch: net {net} is over the fanout limit")

    summary = {
        "changed_registers": changed,
        "added_registers": added,
        "cells_added": [cell["name"] for cell in new_cells] + [flop["name"] for flop in flops],
        "cells_removed": removed,
        "diodes_removed": diodes,
        "nets_added": new_nets,
        "nets_removed": removed_nets,
        "chain": {"after": anchor, "before": successor_pin[0]},
        "clock": {"leaf": clock_leaf, "parent": clock_parent, "new_leaf": new_leaf},
        "checked_points": len(new_sim.flops) + len(new.outputs),
        "over_fanout": crowded,
    }
    Path(args.summary).write_text(json.dumps(summary, indent=2) + "\n")
    write_tcl(args.tcl, new_cells, flops, reconnect + chain_reconnect, removed + diodes, removed_nets,
              locations, old, anchor_location)
    print(f"eco_patch: {len(changed)} registers changed, {len(added)} added; "
          f"{len(new_cells) + len(flops)} cells added, {len(removed)} removed (and {len(diodes)} diodes); "
          f"patched netlist equals the new one at {summary['checked_points']} registers and outputs")


def logic_levels(netlist):
    """Depth of every net behind the sources, through logic cells."""
    levels = {}
    for start in netlist.driver:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in levels:
                stack.pop()
                continue
            name, pin, index = netlist.driver[net]
            if netlist.kind(name) != "logic":
                levels[net] = 0
                stack.pop()
                continue
            master, connections = netlist.instances[name]
            inputs = [bits[0] for input_pin, bits in connections.items()
                      if input_pin != pin and bits and bits[0] in netlist.driver]
            waiting = [item for item in inputs if item not in levels]
            if waiting:
                stack.extend(waiting)
                continue
            levels[net] = 1 + max((levels[item] for item in inputs), default=0)
            stack.pop()
    return levels


class PatchedNetlist(Netlist):
    """The routed netlist with the edits applied."""

    def __init__(self, old, instances):
        self.macros = old.macros
        self.cells = old.cells
        self.path = old.path + " (patched)"
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in instances.items():
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    if self.is_output(master, pin):
                        self.driver[bit] = (name, pin, len(bits) - 1 - index)
                    else:
                        self.loads[bit].append((name, pin))
        self.inputs = old.inputs
        self.outputs = old.outputs


def patched_netlist(old, new_cells, flops, reconnect, removed):
    instances = {name: (master, {pin: list(bits) for pin, bits in connections.items()})
                 for name, (master, connections) in old.instances.items() if name not in removed}
    for cell in new_cells + flops:
        instances[cell["name"]] = (cell["master"], {pin: [target[1]] for pin, target in cell["pins"].items()})
    for name, pin, target in reconnect:
        if name not in instances:
            raise PatchError(f"a connection to {name}, which is removed")
        instances[name][1][pin] = [target[1]]
    return PatchedNetlist(old, instances)


def trace_root(netlist, net):
    """The net at the head of a chain of buffers and inverter pairs."""
    seen = 0
    while net in netlist.driver and seen < 64:
        name = netlist.driver[net][0]
        master = netlist.instances[name][0]
        if not re.match(r"sg13g2_(buf|dlygate\w*)_\d+$", master):
            return net
        net = netlist.instances[name][1]["A"][0]
        seen += 1
    return net


def median(points):
    xs = sorted(point[0] for point in points)
    ys = sorted(point[1] for point in points)
    return xs[len(xs) // 2], ys[len(ys) // 2]


def tcl_name(name):
    """A routed netlist's name as the database spells it."""
    return name.replace("[", "\\[").replace("]", "\\]") if "." in name or "$" in name else name


def write_tcl(path, new_cells, flops, reconnect, removed, removed_nets, locations, old, anchor_location):
    lines = ["# Generated by scripts/eco_patch.py: database edits of the functional ECO", ""]

    lines.append("# new nets")
    names = set()
    for cell in new_cells + flops:
        for target in cell["pins"].values():
            if target[0] == "new" and target[1] not in names:
                names.add(target[1])
                lines.append(f"eco_new_net {{{tcl_name(target[1])}}}")
    lines.append("")

    # A new cell starts at the median of the old cells it joins, through its inputs' drivers and
    # its output's loads, and of the new cells next to it; detailed placement then finds it a
    # legal site. A cell that joins no old cell starts at the anchor.
    lines.append("# new cells and their connections")
    cells = new_cells + flops
    old_loads = defaultdict(list)
    for name, pin, target in reconnect:
        if target[0] == "new" and name in locations:
            old_loads[target[1]].append(locations[name])
    fixed_points = []
    neighbours = []
    for cell in cells:
        points = []
        joined = []
        for pin, target in cell["pins"].items():
            if target[0] == "old":
                if pin in ("CLK", "RESET_B", "SCE"):
                    continue
                # a macro's origin says little about where its pin is
                driver = old.driver.get(target[1], (None,))[0]
                if driver in locations and old.kind(driver) != "macro":
                    points.append(locations[driver])
            else:
                # A new flip-flop does not pull logic towards it: its paths start a whole cycle early.
                points.extend(old_loads[target[1]])
                joined.extend(index for index, other in enumerate(cells) if other is not cell
                              and target in other["pins"].values()
                              and ("register" in cell or "register" not in other))
        fixed_points.append(points)
        neighbours.append(joined)
    positions = [median(points) if points else anchor_location for points in fixed_points]
    for _ in range(8):
        positions = [median(fixed_points[index] + [positions[other] for other in neighbours[index]])
                     if fixed_points[index] or neighbours[index] else anchor_location
                     for index in range(len(cells))]
    for cell, (x, y) in zip(cells, positions):
        name = tcl_name(cell["name"])
        lines.append(f"eco_new_cell {{{name}}} {cell['master']} {x} {y}")
        for pin, target in sorted(cell["pins"].items()):
            lines.append(f"eco_connect {{{name}}} {pin} {{{tcl_name(target[1])}}}")
    lines.append("")

    lines.append("# changed connections")
    for name, pin, target in reconnect:
        lines.append(f"eco_connect {{{tcl_name(name)}}} {pin} {{{tcl_name(target[1])}}}")
    lines.append("")

    lines.append("# cells and nets left without loads")
    for name in removed:
        lines.append(f"eco_remove_cell {{{tcl_name(name)}}}")
    for net in removed_nets:
        lines.append(f"eco_remove_net {{{tcl_name(net)}}}")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        sys.exit(f"eco_patch: FAIL, {error}")
