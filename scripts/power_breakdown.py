#!/usr/bin/env python3
"""Power of a signed-off level by group, unit and kind, with its clock gates, idle registers,
clock tree and the repair's cells."""

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE_PCT = 2.0
IDLE_SHARE = 0.25
FULL_RATE = 0.99
LISTED_REGISTERS = 25

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_COLUMNS = ["instance", "cell", "clock_pin_w", "data_pin_w", "signed_total_w", "clock_toggles_per_s"]

REGISTER = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)")
SRAM = re.compile(r"^RM_IHPSG13_1P_(\d+x\d+)")
PARTITION = "dedisp_part"

# Cells that the flow adds by name, in the order they are tried
ADDED = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|fanout|load_slew|wire|max_length)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair remapped logic", re.compile(r"^remap\d+$")),
    ("reset tree buffers", re.compile(r"^core_reset_")),
    ("spare cells", re.compile(r"^spare_g\d+_")),
]
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
CLOCK_NETWORK = ("clock tree buffers and inverters", "clock gates", "flip-flop clock pins")

# rows after the SRAMs
GROUP_ORDER = [
    "partitions",
    "clock tree buffers and inverters",
    "clock gates",
    "flip-flop clock pins",
    "other sequential",
    "synthesized logic",
    "hold buffers",
    "repair buffers",
    "port buffers",
    "repair remapped logic",
    "reset tree buffers",
    "tie cells",
    "spare cells",
    "antenna diodes, fill and decap",
]


class Refused(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Refused(f"{where}: not a number: {text!r}") from None


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Refused(f"no {path}")
    return path


# inputs

def read_report(folder):
    path = need(Path(folder) / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Refused(f"{path}: {error}") from None
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Refused(f"{path}: no figures")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "period_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise Refused(f"{path}: figures has no {key}")
    return report


def read_instances(folder):
    path = need(Path(folder) / "power" / "instances.tsv")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Refused(f"{path}: header is not {' '.join(COLUMNS)}")
    instances = {}
    for row, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path}:{row}"
        if len(fields) != len(COLUMNS):
            raise Refused(f"{where}: {len(fields)} columns, expected {len(COLUMNS)}: {line!r}")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            raise Refused(f"{where}: no instance or cell name")
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
            raise Refused(f"{where}: internal, switching and leakage do not add up to total_w")
        if name in instances:
            raise Refused(f"{where}: {name} listed twice")
        instances[name] = {"cell": cell, "internal": internal, "switching": switching,
                           "leakage": leakage, "total": total}
    if not instances:
        raise Refused(f"{path}: no instance")
    return instances


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_activity(folder):
    path = need(Path(folder) / "activity" / "activity.tcl")
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    # The settings come first, and the loops that apply them follow.
    for row, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("foreach "):
            break
        match = entry.match(line)
        if not match:
            raise Refused(f"{path}:{row}: unparsed activity line: {line[:100]!r}")
        where = f"{path}:{row}"
        activity[tcl_unescape(match.group(1))] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        raise Refused(f"{path}: no activity")
    return activity


def read_clock_pins(path, instances):
    path = need(path)
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t") != CLOCK_COLUMNS:
        raise Refused(f"{path}: header is not {' '.join(CLOCK_COLUMNS)}")
    pins = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(CLOCK_COLUMNS):
            raise Refused(f"{path}: unparsed line {line!r}")
        name = fields[0]
        where = f"{path}: {name}"
        if name not in instances:
            raise Refused(f"{where}: not in instances.tsv")
        signed = number(fields[4], where)
        if abs(signed - instances[name]["total"]) > 1e-9 * max(signed, 1e-12) + 1e-18:
            raise Refused(f"{where}: the session's power {signed} differs from sign-off's {instances[name]['total']}")
        pins[name] = {"clock": number(fields[2], where), "data": number(fields[3], where)}
    missing = [name for name, row in instances.items() if REGISTER.match(row["cell"]) and name not in pins]
    if missing:
        raise Refused(f"{path}: {len(missing)} flip-flops without a row, {missing[0]} first")
    return pins


def liberty_libraries(folder):
    """The libraries that sign-off's power session read, found in the given folder where it copied them."""
    script = need(Path(folder) / "power" / "power.tcl")
    text = script.read_text()
    here = re.search(r'set ::so::here "([^"]+)"', text)
    libraries = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not here or not libraries:
        raise Refused(f"{script}: no list of libraries")
    original = str(Path(here.group(1)).parent)
    found = []
    for library in re.findall(r'"([^"]+)"', libraries.group(1)):
        if library.startswith(original + "/"):
            library = str(Path(folder) / library[len(original) + 1:])
        found.append(need(library))
    return found


def liberty_directions(libraries):
    directions = defaultdict(dict)
    for library in libraries:
        cell = pin = None
        for line in library.read_text().splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\[]+)', line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
    return directions


def clock_energies(libraries, cell):
    """Rising-edge energy of an SRAM's A_CLK in pJ, by the state of A_MEN, A_WEN and A_REN."""
    for library in libraries:
        text = library.read_text()
        start = re.search(r"cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
        if not start:
            continue
        pin = text.find("pin(A_CLK)", start.end())
        end = text.find("bus(", pin)
        if pin < 0 or end < 0:
            raise Refused(f"{library}: no A_CLK pin in {cell}")
        energies = {}
        for when, value in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([^)]+)\)',
                                      text[pin:end]):
            state = tuple(not term.strip().startswith("!") for term in when.split("&"))
            energies[state] = float(value)
        if len(energies) != 8:
            raise Refused(f"{library}: {len(energies)} states of A_CLK in {cell}, expected 8")
        return energies
    raise Refused(f"no library holds {cell}")


PROBE = re.compile(r"^POWER PROBE (sram|table|blocks|output) (\S+) (.*)$")


def read_probe(path):
    entries = []
    for line in need(path).read_text().splitlines():
        if not line.startswith("POWER PROBE "):
            continue
        match = PROBE.match(line)
        if not match:
            raise Refused(f"{path}: unparsed probe line {line!r}")
        words = match.group(3).replace(" ns", "").split()
        if len(words) % 2:
            raise Refused(f"{path}: unparsed probe line {line!r}")
        values = {key: number(value, str(path)) for key, value in zip(words[::2], words[1::2])}
        name = match.group(2).replace("dedisp_tile_tb.dut.", "").replace(".u_power_probe", "").replace(".u_subband", "")
        entries.append((match.group(1), name, values))
    kinds = [entry[0] for entry in entries]
    if kinds.count("sram") != 16 or kinds.count("table") != 4 or kinds.count("blocks") != 4 or kinds.count("output") != 1:
        raise Refused(f"{path}: expected 16 sram, 4 table, 4 blocks and 1 output lines of the probe")
    return entries


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxXzZ]+|\d+|[(){}\[\].,;:]|\S")


def read_netlist(path):
    try:
        return parse_netlist(path)
    except IndexError:
        raise Refused(f"{path}: ends inside a statement") from None


def parse_netlist(path):
    """Instances of a flat structural netlist: name -> (cell, {pin: [nets]})."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", need(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    tokens = [token[1:] if token.startswith("\\") else token for token in tokens]
    instances = {}
    position = 0
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}

    def net_at(position):
        name = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            name += "[" + tokens[position + 1] + "]"
            position += 3
        return name, position

    while position < len(tokens):
        token = tokens[position]
        if token in keywords:
            if token == "assign":
                raise Refused(f"{path}: assign statements are not read")
            while tokens[position] != ";" and token != "endmodule":
                position += 1
            position += 1
            continue
        cell, name = token, tokens[position + 1]
        position += 2
        if tokens[position] != "(":
            raise Refused(f"{path}: unparsed statement at {cell} {name}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise Refused(f"{path}: unparsed connection in {name}")
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 0
            while True:
                token = tokens[position]
                if token == "{":
                    depth += 1
                    position += 1
                elif token == "}":
                    depth -= 1
                    position += 1
                elif token == ",":
                    position += 1
                elif token == ")" and depth == 0:
                    position += 1
                    break
                elif "'" in token:
                    nets.append(None)
                    position += 1
                else:
                    net, position = net_at(position)
                    nets.append(net)
            pins[pin] = nets
        position += 1
        if tokens[position] != ";":
            raise Refused(f"{path}: no ; after {name}")
        position += 1
        instances[name] = (cell, pins)
    if not instances:
        raise Refused(f"{path}: no instance")
    return instances


class Netlist:
    def __init__(self, instances, directions):
        self.instances = instances
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                direction = directions.get(cell, {}).get(pin)
                if direction is None and PHYSICAL.match(cell):
                    direction = "input"
                if direction is None:
                    raise Refused(f"no direction for {cell}/{pin} in the libraries")
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if direction == "output":
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))

        self.outputs_of = defaultdict(list)
        for net, (driver, _) in self.driver.items():
            self.outputs_of[driver].append(net)

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        return nets[0] if nets else None

    def outputs(self, name):
        return self.outputs_of[name]


# clock network

def clock_network(netlist):
    """Tree cells, gates and leaves of every clock, found back from the clock pins."""
    leaves = []
    for name, (cell, pins) in netlist.instances.items():
        for pin in ("CLK", "A_CLK", "clk"):
            if pin in pins and not CLOCK_GATE.match(cell):
                net = pins[pin][0]
                if net is not None:
                    leaves.append((name, net))
    parent = {}
    root_of = {}
    tree = set()
    gates = set()

    def climb(net):
        if net in root_of:
            return root_of[net]
        source = netlist.driver.get(net)
        if source is None:
            root_of[net] = net
            return net
        name, _ = source
        cell = netlist.instances[name][0]
        if TREE_CELL.match(cell):
            tree.add(name)
            upstream = netlist.pin_net(name, "A")
        elif CLOCK_GATE.match(cell):
            gates.add(name)
            upstream = netlist.pin_net(name, "CLK")
        else:
            root_of[net] = f"logic {name}"
            return root_of[net]
        parent[name] = netlist.driver.get(upstream, (None,))[0]
        root_of[net] = climb(upstream)
        return root_of[net]

    sys.setrecursionlimit(10000)
    for _, net in leaves:
        climb(net)
    return leaves, tree, gates, parent, root_of


def path_cells(netlist, leaf_net, parent):
    cells = []
    source = netlist.driver.get(leaf_net)
    name = source[0] if source else None
    while name is not None and name in parent:
        cells.append(name)
        name = parent[name]
    return cells


# classes and units

def unit_of(name, partition_level):
    if "." in name:
        return name.split(".", 1)[0]
    if re.match(r"^u_part\d+$", name):
        return name
    if partition_level and "$_DFF" in name:
        return "partition level"
    return None


def generic(name):
    """Generate indices as [*], so that the copies of one RTL object share a name."""
    return re.sub(r"(\bg_\w+)\[\d+\]", r"\1[*]", name)


def register_name(name):
    name = re.sub(r"\$_.*$", "", name)
    return generic(re.sub(r"\[\d+\]$", "", name))


def block_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_subband"):
        parts = [part for part in parts if part != "u_subband"]
    if len(parts) > 2:
        return generic(".".join(parts[:2]))
    return generic(parts[0]) + " own"


def classify(name, cell, tree, gates):
    if SRAM.match(cell):
        return "SRAM " + SRAM.match(cell).group(1)
    if cell == PARTITION:
        return "partitions"
    for group, pattern in ADDED:
        if pattern.match(name):
            return group
    if PHYSICAL.match(cell):
        return "antenna diodes, fill and decap"
    if name in gates or CLOCK_GATE.match(cell):
        return "clock gates"
    if name in tree:
        return "clock tree buffers and inverters"
    if REGISTER.match(cell):
        return "sequential"
    if re.match(r"^sg13g2_tie", cell):
        return "tie cells"
    return "synthesized logic"


def attribute_units(netlist, names, partition_level, tree_units):
    unit = {}
    for name in names:
        if name in tree_units:
            unit[name] = tree_units[name]
            continue
        found = unit_of(name, partition_level)
        if found:
            unit[name] = found
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for net, (driver, _) in netlist.driver.items():
        outputs[driver].append(net)
    for net, loads in netlist.loads.items():
        for load, _ in loads:
            inputs[load].append(net)

    # Unnamed cells take the one unit of the cells they drive, else of the cells that drive them.
    # The partitions and the clock tree never lend a unit.
    def lender(other):
        value = unit.get(other)
        if value is None or value.startswith("u_part") or value == "clock tree":
            return None
        return value

    open_names = [name for name in names if name not in unit]
    changed = True
    while changed:
        changed = False
        still = []
        for name in open_names:
            named = {net.split(".", 1)[0] for net in outputs[name] if "." in net}
            if len(named) == 1:
                unit[name] = named.pop()
                changed = True
                continue
            downstream = {lender(load) for net in outputs[name] for load, _ in netlist.loads[net]}
            downstream.discard(None)
            if len(downstream) == 1:
                unit[name] = downstream.pop()
                changed = True
                continue
            upstream = {lender(netlist.driver[net][0]) for net in inputs[name] if net in netlist.driver}
            upstream.discard(None)
            if len(upstream) == 1 and not downstream:
                unit[name] = upstream.pop()
                changed = True
                continue
            still.append(name)
        open_names = still
    for name in open_names:
        unit[name] = "unplaced in a unit"
    return unit


# tables

def mw(watts):
    return watts * 1e3


def format_table(header, rows, widths):
    lines = []
    for row in [header] + rows:
        cells = []
        for index, (value, width) in enumerate(zip(row, widths)):
            text = value if isinstance(value, str) else f"{value:.4f}" if isinstance(value, float) else str(value)
            cells.append(text.ljust(width) if index == 0 else text.rjust(width))
        lines.append("  ".join(cells).rstrip())
    rule = "  ".join("-" * width for width in widths)
    return [lines[0], rule] + lines[1:]


def add(sums, key, cells, internal, switching, leakage):
    row = sums.setdefault(key, [0, 0.0, 0.0, 0.0])
    row[0] += cells
    row[1] += internal
    row[2] += switching
    row[3] += leakage


def load(args):
    """Every input of one level, checked, with the clock network, classes and units worked out."""
    level = argparse.Namespace(folder=Path(args.folder))
    level.report = read_report(level.folder)
    level.figures = level.report["figures"]
    level.name = level.report.get("name", level.folder.name)
    level.instances = read_instances(level.folder)
    level.activity = read_activity(level.folder)
    level.pins = read_clock_pins(args.clock_pins, level.instances)
    level.libraries = liberty_libraries(level.folder)
    netlist = Netlist(read_netlist(level.folder / "layout" / "final.v"), liberty_directions(level.libraries))
    level.netlist = netlist
    missing = [instance for instance, row in level.instances.items()
               if instance not in netlist.instances and not PHYSICAL.match(row["cell"])]
    if missing:
        raise Refused(f"{len(missing)} instances of instances.tsv not in layout/final.v, {missing[0]} first")
    level.unlisted = [instance for instance in netlist.instances if instance not in level.instances]

    level.partitions = [instance for instance, row in level.instances.items() if row["cell"] == PARTITION]
    level.part_figures = None
    if level.partitions:
        if not args.part:
            raise Refused(f"{level.name} holds {len(level.partitions)} partitions: give the partition's "
                          "sign-off folder with --part")
        level.part_figures = read_report(args.part)["figures"]
        if abs(level.part_figures["period_ns"] - level.figures["period_ns"]) > 1e-6:
            raise Refused(f"the partition was signed off at {level.part_figures['period_ns']} ns and "
                          f"{level.name} at {level.figures['period_ns']} ns")
    level.partition_level = not level.partitions

    # clock network
    leaves, tree, gates, parent, root_of = clock_network(netlist)
    level.leaves, level.tree, level.gates, level.parent, level.root_of = leaves, tree, gates, parent, root_of
    level.paths = {leaf: path_cells(netlist, net, parent) for leaf, net in leaves}
    level.below = defaultdict(set)
    level.gate_tree = defaultdict(set)
    for leaf, path in level.paths.items():
        for position, cell in enumerate(path):
            level.below[cell].add(leaf)
            if cell in gates:
                level.gate_tree[cell].update(path[:position])
    tree_units = {}
    for cell in tree:
        units = {unit_of(leaf, level.partition_level) for leaf in level.below[cell]}
        units.discard(None)
        lone = units.pop() if len(units) == 1 else None
        tree_units[cell] = lone if lone and not lone.startswith("u_part") else "clock tree"
    level.unit = attribute_units(netlist, list(level.instances), level.partition_level, tree_units)
    level.group_of = {instance: classify(instance, row["cell"], tree, gates)
                      for instance, row in level.instances.items()}
    return level


def sums(level):
    """Power by group, unit and named block; the flip-flops are split at their clock pins."""
    groups, units, blocks = {}, {}, {}
    unit_clock = defaultdict(float)
    for instance, row in level.instances.items():
        group = level.group_of[instance]
        unit = level.unit[instance]
        internal, switching, leakage = row["internal"], row["switching"], row["leakage"]
        if group == "partitions":
            internal, switching, leakage = (level.part_figures[f"{kind}_power_mw"] / 1e3
                                            for kind in ("internal", "switching", "leakage"))
            add(groups, group, 1, internal, switching, leakage)
        elif group == "sequential":
            clock = level.pins[instance]["clock"]
            add(groups, "flip-flop clock pins", 1, clock, 0.0, 0.0)
            add(groups, "other sequential", 1, internal - clock, switching, leakage)
            unit_clock[unit] += clock
        else:
            add(groups, group, 1, internal, switching, leakage)
            if group in ("clock gates", "clock tree buffers and inverters"):
                unit_clock[unit] += row["total"]
        add(units, unit, 1, internal, switching, leakage)
        block = block_of(instance)
        if block:
            add(blocks, block, 1, internal, switching, leakage)
    return groups, units, blocks, unit_clock


def power(row):
    return row[1] + row[2] + row[3]


def group_order(key):
    if key.startswith("SRAM"):
        return (0, 0, key)
    return (1, GROUP_ORDER.index(key) if key in GROUP_ORDER else len(GROUP_ORDER), key)


def summary_section(level, groups, units, blocks, unit_clock, total):
    figures = level.figures
    out = []
    rows = []
    for key in sorted(groups, key=group_order):
        cells, internal, switching, leakage = groups[key]
        label = f"partitions (4 x {level.part_figures['power_mw']:.3f})" if key == "partitions" else key
        rows.append([label, cells, mw(internal), mw(switching), mw(leakage), mw(power(groups[key])),
                     f"{100 * power(groups[key]) / total:.1f}"])
    rows.append(["total", sum(row[0] for key, row in groups.items() if key != "flip-flop clock pins"),
                 mw(sum(row[1] for row in groups.values())), mw(sum(row[2] for row in groups.values())),
                 mw(sum(row[3] for row in groups.values())), mw(total), "100.0"])
    out.append("By group (mW; the clock pins' cells are the flip-flops of the row below)")
    out += format_table(["group", "cells", "internal", "switching", "leakage", "total", "%"], rows,
                        [34, 6, 9, 9, 9, 9, 5])
    if level.partitions:
        inside = power(groups["partitions"])
        out.append(f"top's own instances {mw(total - inside):.4f} mW, partitions {mw(inside):.4f} mW, "
                   f"tile total {mw(total):.4f} mW")
    network = sum(power(groups[key]) for key in CLOCK_NETWORK if key in groups)
    out.append(f"clock network (tree, gates, flip-flop clock pins) {mw(network):.4f} mW")
    data = sum(level.pins[instance]["data"] for instance, group in level.group_of.items() if group == "sequential")
    out.append(f"other sequential holds {mw(data):.4f} mW of internal power at the flip-flops' D pins")
    theirs = [figures.get(f"{key}_power_mw") for key in ("clock", "sequential", "combinational", "macro")]
    if all(isinstance(value, (int, float)) for value in theirs):
        macro = [key for key in groups if key == "partitions" or key.startswith("SRAM")]
        rest = [key for key in groups if key not in CLOCK_NETWORK + ("other sequential",) and key not in macro]
        ours = [sum(power(groups[key]) for key in keys if key in groups)
                for keys in (CLOCK_NETWORK[:2], CLOCK_NETWORK[2:] + ("other sequential",), rest, macro)]
        labels = ("clock (tree and gates)", "sequential (flip-flops)", "combinational (the rest)", "macro")
        out.append("sign-off's own groups against these rows: "
                   + ", ".join(f"{label} {value:.4f} against {mw(mine):.4f}"
                               for label, value, mine in zip(labels, theirs, ours)) + " mW")
    out.append("")

    rows = [[key, units[key][0], mw(unit_clock.get(key, 0.0)), mw(power(units[key])),
             f"{100 * power(units[key]) / total:.1f}"] for key in sorted(units, key=lambda key: -power(units[key]))]
    out.append("By unit (mW; clock is the unit's tree cells, gates and flip-flop clock pins)")
    out += format_table(["unit", "cells", "clock", "total", "%"], rows, [34, 6, 9, 9, 5])
    out.append("")

    rows = [[key, blocks[key][0], mw(power(blocks[key])), f"{100 * power(blocks[key]) / total:.1f}"]
            for key in sorted(blocks, key=lambda key: -power(blocks[key]))[:20]]
    out.append("By named block within the units (mW; cells named after the RTL only, the largest 20)")
    out += format_table(["block", "cells", "total", "%"], rows, [40, 6, 9, 5])
    out.append("")

    rows = []
    for index, kind in enumerate(("internal", "switching", "leakage"), 1):
        mine = mw(sum(row[index] for key, row in groups.items() if key != "partitions"))
        rows.append([kind, mine, figures[f"{kind}_power_mw"], mine - figures[f"{kind}_power_mw"]])
    if level.partitions:
        out.append("By kind (mW; the top's own instances, as sign-off's figures of the top count them)")
    else:
        out.append("By kind (mW)")
    out += format_table(["kind", "breakdown", "sign-off", "difference"], rows, [12, 10, 10, 10])
    out.append("")
    return out


def gate_section(level):
    rows = defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0, 0.0, 0.0])
    for gate in sorted(level.gates):
        enable, gated, clock = (level.activity.get(f"{gate}.{pin}") for pin in ("GATE", "GCLK", "CLK"))
        if enable is None or gated is None or clock is None:
            raise Refused(f"no activity on the pins of clock gate {gate}")
        flops = [leaf for leaf in level.below[gate] if level.group_of[leaf] == "sequential"]
        row = rows[generic(gate)]
        row[0] += 1
        row[1] += enable[1]
        row[2] += gated[0] / clock[0] if clock[0] else 0.0
        row[3] += len(flops)
        row[4] += level.instances[gate]["total"]
        row[5] += sum(level.instances[cell]["total"] for cell in level.gate_tree[gate])
        row[6] += sum(level.pins[flop]["clock"] for flop in flops)
    table = [[key, row[0], f"{row[1] / row[0]:.4f}", f"{row[2] / row[0]:.4f}", row[3], mw(row[4]), mw(row[5]),
              mw(row[6])] for key, row in sorted(rows.items())]
    out = ["Clock gates (enable is the probability of GATE, edges the share of clock edges passed; "
           "rows of several gates give means and sums)"]
    out += format_table(["gate", "gates", "enable", "edges", "flops", "gate mW", "tree mW", "clk pins mW"],
                        table, [56, 5, 7, 7, 6, 8, 8, 11])
    out.append("")
    return out


def register_section(level):
    """Registers by RTL name, and those clocked on every edge of their clock while Q seldom changes."""
    registers = defaultdict(lambda: {"bits": 0, "edges": 0.0, "changes": 0.0, "clock": 0.0, "total": 0.0, "full": 0})
    leaf_net = dict(level.leaves)
    for instance, row in level.instances.items():
        if level.group_of[instance] != "sequential":
            continue
        clock = level.activity.get(f"{instance}.CLK")
        output = level.activity.get(f"{instance}.Q")
        if clock is None or output is None:
            raise Refused(f"no activity on CLK or Q of {instance}")
        root = level.root_of.get(leaf_net.get(instance))
        source = level.activity.get(root) if root else None
        register = registers[register_name(instance)]
        register["bits"] += 1
        register["edges"] += clock[0] / 2
        register["changes"] += output[0]
        register["clock"] += level.pins[instance]["clock"]
        register["total"] += row["total"]
        register["full"] += bool(source and source[0] > 0 and clock[0] >= FULL_RATE * source[0])
    idle = {key: value for key, value in registers.items()
            if value["full"] == value["bits"] and value["changes"] < IDLE_SHARE * value["edges"]}
    rows = []
    for key, value in sorted(idle.items(), key=lambda item: -item[1]["total"])[:LISTED_REGISTERS]:
        bits = value["bits"]
        rows.append([key, bits, f"{value['edges'] / bits / 1e6:.2f}", f"{value['changes'] / bits / 1e6:.2f}",
                     f"{100 * value['changes'] / value['edges']:.1f}", mw(value["clock"]), mw(value["total"])])
    out = [f"Registers clocked on every edge whose Q changes on fewer than {100 * IDLE_SHARE:.0f}% of them: "
           f"{len(idle)} registers, {sum(value['bits'] for value in idle.values())} bits, "
           f"{mw(sum(value['total'] for value in idle.values())):.4f} mW, "
           f"{mw(sum(value['clock'] for value in idle.values())):.4f} mW of it at the clock pins; "
           f"the largest {LISTED_REGISTERS} (edges and changes in millions per second per bit)"]
    out += format_table(["register", "bits", "edges", "changes", "%", "clk pins", "total"], rows,
                        [48, 5, 7, 7, 5, 8, 8])
    out.append("")
    return out, registers


def tree_section(level):
    roots = defaultdict(lambda: {"levels": [], "cells": defaultdict(lambda: [0, 0.0]), "power": 0.0})
    tree_root = {}
    for leaf, net in level.leaves:
        root = level.root_of.get(net, net)
        for cell in level.paths[leaf]:
            tree_root[cell] = root
        if level.group_of.get(leaf) == "sequential":
            roots[root]["levels"].append(len(level.paths[leaf]))
    for cell in level.tree:
        root = roots[tree_root[cell]]
        entry = root["cells"][level.instances[cell]["cell"]]
        entry[0] += 1
        entry[1] += level.instances[cell]["total"]
        root["power"] += level.instances[cell]["total"]
    out = ["Clock tree (levels count the buffers, inverters and gates from the port to a flip-flop's CLK)"]
    for root, value in sorted(roots.items()):
        levels = value["levels"]
        if not value["cells"]:
            continue
        reach = (f"{len(levels)} flip-flops, levels longest {max(levels)}, median {statistics.median(levels):g}, "
                 f"shortest {min(levels)}") if levels else "no flip-flop"
        out.append(f"{root}: {sum(entry[0] for entry in value['cells'].values())} cells, "
                   f"{mw(value['power']):.4f} mW; {reach}")
        rows = [[cell, count, mw(cell_power)] for cell, (count, cell_power) in sorted(value["cells"].items())]
        out += format_table(["cell", "count", "mW"], rows, [20, 6, 8])
    out.append("")
    return out


def size_of(cell):
    match = re.match(r"(.*)_(\d+)$", cell.replace("sg13g2_df", "sg13g2_sdf"))
    return (match.group(1), int(match.group(2))) if match else (cell, 0)


def repair_section(level, synth):
    synthesized = read_netlist(synth)
    changes = defaultdict(lambda: [0, 0.0])
    added = defaultdict(lambda: [0, 0.0])
    for instance, row in level.instances.items():
        before = synthesized.get(instance)
        if before is None:
            if level.group_of[instance] != "antenna diodes, fill and decap":
                prefix = re.sub(r"\d+$", "", instance) if re.match(r"^[a-z_]+\d+$", instance) \
                    else level.group_of[instance]
                added[prefix][0] += 1
                added[prefix][1] += row["total"]
            continue
        old, new = before[0], row["cell"]
        if old == new:
            continue
        (old_base, old_size), (new_base, new_size) = size_of(old), size_of(new)
        if old.replace("sg13g2_df", "sg13g2_sdf") == new:
            kind = "scan swap"
        elif old_base == new_base and new_size > old_size:
            kind = "upsized flip-flops" if REGISTER.match(new) else "upsized logic"
        elif old_base == new_base:
            kind = "downsized"
        else:
            kind = "other cell"
        changes[kind][0] += 1
        changes[kind][1] += row["total"]
    removed = sum(1 for instance in synthesized if instance not in level.instances)
    out = [f"Cells changed after synthesis ({Path(synth).name} against layout/final.v; "
           f"{removed} synthesized instances no longer present)"]
    rows = [[kind, count, mw(cell_power)] for kind, (count, cell_power) in sorted(changes.items())]
    out += format_table(["change", "count", "mW"], rows, [30, 6, 8])
    out.append("Cells added after synthesis, by name")
    rows = [[prefix, count, mw(cell_power)] for prefix, (count, cell_power)
            in sorted(added.items(), key=lambda item: -item[1][1])]
    out += format_table(["added", "count", "mW"], rows, [40, 6, 8])
    out.append("")
    return out


def breakdown(args):
    level = load(args)
    groups, units, blocks, unit_clock = sums(level)
    total = sum(power(row) for row in groups.values())
    figures = level.figures
    difference = total - figures["power_mw"] / 1e3
    percent = 100.0 * difference / (figures["power_mw"] / 1e3)
    verdict = "PASS" if abs(percent) <= TOLERANCE_PCT and not level.unlisted else "FAIL"

    out = [f"# generated by scripts/power_breakdown.py from {level.folder}"
           + (f" and {Path(args.part)}" if level.partitions else ""),
           f"{level.name}: typical corner, workload run test=workload, clk period {figures['period_ns']} ns", ""]
    out += summary_section(level, groups, units, blocks, unit_clock, total)

    # The sections below walk the netlist and need a row for every instance.
    if level.unlisted:
        out += [f"{len(level.unlisted)} instances of layout/final.v have no row in instances.tsv, so the clock "
                "gates, registers, clock tree and repair are left out", ""]
    else:
        out += gate_section(level)
        out += register_section(level)[0]
        out += tree_section(level)
        if args.synth:
            out += repair_section(level, args.synth)
        if args.probe:
            out += sram_accesses(args.probe, level.instances, level.activity, level.libraries, figures,
                                 level.partition_level)

    line = (f"POWER BREAKDOWN {verdict}: {level.name} {mw(total):.3f} mW by group against sign-off's power_mw "
            f"{figures['power_mw']:.3f} mW ({percent:+.2f}%, {mw(difference):+.3f} mW, limit {TOLERANCE_PCT:g}%)")
    if level.unlisted:
        line += (f"; {len(level.unlisted)} instances of layout/final.v have no row in instances.tsv, "
                 f"{level.unlisted[0]} first")
    out.append(line)

    table = [f"# generated by scripts/power_breakdown.py from {level.folder}",
             "section\tname\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"]
    for section, rows in (("group", groups), ("unit", units)):
        for key, (cells, internal, switching, leakage) in sorted(rows.items()):
            table.append(f"{section}\t{key}\t{cells}\t{mw(internal):.6f}\t{mw(switching):.6f}\t{mw(leakage):.6f}\t"
                         f"{mw(internal + switching + leakage):.6f}")
    table.append(f"total\t{level.name}\t\t\t\t\t{mw(total):.6f}")
    table.append(f"signoff\tpower_mw\t\t\t\t\t{figures['power_mw']:.6f}")
    return out, table, verdict, line


def sram_accesses(path, instances, activity, libraries, figures, partition_level):
    entries = read_probe(path)
    blocks = [values for kind, _, values in entries if kind == "blocks"]
    if len({(values["blocks"], values["cycles"]) for values in blocks}) != 1:
        raise Refused(f"{path}: the partitions disagree on blocks or cycles")
    run = blocks[0]
    seconds = run["time_ns"] * 1e-9
    if abs(run["time_ns"] - figures["workload_ns"]) > 1e-3 * figures["workload_ns"]:
        raise Refused(f"{path}: the probe's run took {run['time_ns']} ns and sign-off's workload "
                      f"{figures['workload_ns']} ns, so they are not the same run")
    out = [f"SRAM accesses in the workload run ({Path(path).name}): {run['blocks']:.0f} blocks of four samples, "
           f"{run['trials']:.0f} trials, {run['cycles']:.0f} cycles in {run['time_ns']:.0f} ns"]
    macros = {}
    for instance, row in instances.items():
        match = SRAM.match(row["cell"])
        if match:
            macros.setdefault(match.group(1), (row["cell"], []))[1].append(instance)
    rows = []
    per_block = run["blocks"]
    for kind, name, values in entries:
        if kind == "sram" and partition_level:
            rows.append([name, int(values["reads"]), int(values["writes"]), int(values["word1_reads"]),
                         int(values["unused_reads"]), f"{values['reads'] / per_block:.1f}",
                         f"{values['writes'] / per_block:.1f}", f"{values['unused_reads'] / per_block:.1f}"])
        elif kind == "table" and not partition_level:
            rows.append([name, int(values["reads"]), int(values["writes"]), int(values["sequencer_reads"]),
                         int(values["port_reads"]), f"{values['reads'] / per_block:.1f}",
                         f"{values['writes'] / per_block:.1f}", f"{values['port_reads'] / per_block:.1f}"])
    if partition_level:
        header = ["SRAM", "reads", "writes", "word 1", "unused", "reads/blk", "writes/blk", "unused/blk"]
    else:
        header = ["SRAM", "reads", "writes", "trials", "port", "reads/blk", "writes/blk", "port/blk"]
    out += format_table(header, rows, [26, 6, 6, 6, 6, 9, 10, 10])
    beats = [values["beats"] for kind, _, values in entries if kind == "output"][0]
    sequencer = [values["sequencer_reads"] for kind, _, values in entries if kind == "table"]
    out.append(f"search output beats {beats:.0f}; sequencer reads of each table {min(sequencer):.0f}, so "
               f"{max(sequencer) - beats:.0f} table reads reach no output, and bits 47:44 of every word are never used")

    hertz = 1e3 / figures["period_ns"]
    size = "512x32" if partition_level else "256x48"
    if size in macros:
        cell, names = macros[size]
        energies = clock_energies(libraries, cell)
        read = energies[(True, False, True)]
        idle = energies[(False, False, True)]
        unused = sum(values["unused_reads"] for kind, _, values in entries if kind == "sram")
        if size == "512x32":
            out.append(f"Liberty energy of an A_CLK edge (typical): read {read} pJ, write "
                       f"{energies[(True, True, False)]} pJ, disabled with A_REN high {idle} pJ, all low 0 pJ")
            out.append(f"unused word-1 reads: {unused / 16:.0f} per SRAM in the run, "
                       f"{unused / 16 / seconds / 1e6:.3f} million per second, "
                       f"{unused / 16 / seconds * (read - idle) * 1e-9:.4f} mW per SRAM at {read - idle:.2f} pJ each, "
                       f"{unused / seconds * (read - idle) * 1e-9:.4f} mW for the tile's 16")
        idle_mw = []
        for name in names:
            enable = activity.get(f"{name}.A_MEN")
            write = activity.get(f"{name}.A_WEN")
            read_enable = activity.get(f"{name}.A_REN")
            if enable is None or write is None or read_enable is None:
                raise Refused(f"no activity on the enables of {name}")
            idle_mw.append((1 - enable[1]) * (1 - write[1]) * read_enable[1] * idle * hertz * 1e-3)
        out.append(f"sign-off counts {statistics.mean(idle_mw):.4f} mW per {size} SRAM for clock edges with A_MEN "
                   f"low and A_REN high ({idle} pJ each), {sum(idle_mw):.4f} mW for the {len(names)} of this level")
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off folder of the level")
    parser.add_argument("--part", help="sign-off folder of the partition, for the top")
    parser.add_argument("--clock-pins", required=True, help="table of scripts/clock_pin_power.tcl for the folder")
    parser.add_argument("--synth", help="synthesized netlist of the level, for the cells that the layout changed")
    parser.add_argument("--probe", help="simulation log with the SRAM counts of tests/power_probe.sv")
    parser.add_argument("--report", required=True, help="text report")
    parser.add_argument("--table", required=True, help="machine-readable table")
    args = parser.parse_args()

    try:
        out, table, verdict, line = breakdown(args)
    except (Refused, OSError) as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1
    Path(args.report).write_text("\n".join(out) + "\n")
    Path(args.table).write_text("\n".join(table) + "\n")
    print(line)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
