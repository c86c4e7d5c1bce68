#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan and scan targets of its level.

Run as check_floorplan.py part FOLDER (the partition's 3_place.def, with the
targets of flow/flow.mk) or check_floorplan.py tile FOLDER [OPTIONS] (the top's
routed 6_final.def, with the partition's beside it), or with the options spelled out.
Exits 1 on a failure.
"""
import argparse
import fnmatch
import os
import re
import sys

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FILL = re.compile(r"sg13g2_(fill|decap)_")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")


def read_lef(paths):
    """Macro sizes, classes, pin names, and the side that a block's signal pins sit on."""
    macros = {}
    for path in paths:
        macro = pin = None
        use = ""
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": (0.0, 0.0), "class": "", "pins": set(), "pin_y": [], "pin_points": []}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                    macro["pins"].add(pin)
                elif words[0] == "USE" and pin is not None:
                    use = words[1]
                elif words[0] == "RECT" and pin is not None and use == "SIGNAL":
                    macro["pin_y"].append((float(words[2]) + float(words[4])) / 2)
                    macro["pin_points"].append(((float(words[1]) + float(words[3])) / 2, macro["pin_y"][-1]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
    return macros


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count_x * max(step_x, 1) / units))
    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5])
        components[name] = (master, place)
    pins = {}
    for words in statements(text, "PINS"):
        name = words[1]
        layer = place = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
            if word in ("PLACED", "FIXED"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        pins[name] = (layer, place)
    nets = {}
    for words in statements(text, "NETS"):
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        layers = set(word for word in words if word in LAYER_ORDER)
        nets[words[1]] = (connections, layers)
    return die, rows, components, pins, nets


def level_arguments(level, folder):
    """Arguments for a level's placed DEF, with the targets that flow/flow.mk sets."""
    flow = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "flow.mk")
    with open(flow) as handle:
        settings = dict(re.findall(r"^(\w+) \?= (.*)$", handle.read(), re.M))
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    levels = {
        "part": ["--lef", f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
                 f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
                 f"{kit}/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
                 "--scan-chains", "4", "--west", "smp_*", "clk", "rst_n", "scan_*", "test_mode",
                 "--east", "trl_*", "psum_*", "--macro-pins-facing", "south", "--macro-edge", "north"],
    }
    if level not in levels:
        sys.exit(f"check_floorplan: no targets for level {level}")
    return ["--def", os.path.join(folder, "3_place.def"),
            "--utilization", settings["CORE_UTILIZATION"],
            "--max-layer", settings["MAX_ROUTING_LAYER"]] + levels[level]


# Top level, read from the routed DEF with every statement accounted for

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = ("PLACED", "FIXED", "COVER")
# Spare flip-flops stay off the chains, held in reset with a tied clock (Wexford-DEDISP plan, Spare cells).
SPARE = re.compile(r"spare_g\d+_")
SCAN_IN = re.compile(r"scan_in\[(\d+)\]")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]")
TABLE_INDEX = re.compile(r"\\?\[(\d+)\\?\]")
PARTITION_INDEX = re.compile(r"(\d+)$")


def read_vias(paths):
    """Metal layers of each via that the LEFs define."""
    vias = {}
    for path in paths:
        via = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0].upper() == "VIA" and not line[0].isspace() and ";" not in words:
                    via = words[1]
                    vias[via] = set()
                elif via and words[0] == "LAYER":
                    vias[via].add(words[1])
                elif via and words[0] == "END" and words[1:2] == [via]:
                    via = None
    return {name: layers & set(LAYER_ORDER) for name, layers in vias.items()}


def read_sites(paths):
    """Width and height of each site that the LEFs define."""
    sites = {}
    for path in paths:
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["SITE"] and len(words) > 1 and not line[0].isspace():
                    site = words[1]
                elif site and words[:1] == ["SIZE"]:
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[:2] == ["END", site]:
                    site = None
    return sites


def placed_pins(macro, orient):
    """Centres of a macro's signal pins once placed in orient, from its lower left corner."""
    width, height = macro["size"]
    moves = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (width - x, height - y),
        "W": lambda x, y: (height - y, x), "E": lambda x, y: (y, width - x),
        "FN": lambda x, y: (width - x, y), "FS": lambda x, y: (x, height - y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (height - y, width - x),
    }
    return [moves[orient](x, y) for x, y in macro["pin_points"]]


def nearest_edge(x, y, box):
    x0, y0, x1, y1 = box
    return min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]


class DefReader:
    """Sections of a DEF as statements, noting whatever it cannot read."""

    def __init__(self, path, vias):
        self.name = os.path.basename(path)
        self.vias = dict(vias)
        self.problems = []
        with open(path) as handle:
            self.text = handle.read()
        design = re.search(r"^DESIGN (\S+) ;", self.text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", self.text, re.M)
        self.design = design.group(1) if design else None
        self.units = float(units.group(1)) if units else 1000.0
        self.die = tuple(int(value) / self.units for value in die.groups()) if die else None
        for label, found in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die)):
            if not found:
                self.trouble(f"no {label} statement")

        # Vias that the DEF generates itself
        if re.search(r"^VIAS \d+ ;", self.text, re.M):
            for words in self.statements("VIAS"):
                if "LAYERS" in words:
                    layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
                else:
                    layers = [words[at + 1] for at, word in enumerate(words) if word in ("RECT", "POLYGON")]
                self.vias[words[0]] = set(layers) & set(LAYER_ORDER)

    def trouble(self, message):
        self.problems.append(f"{self.name}: {message}")

    def statements(self, section):
        match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}\s*$", self.text, re.S | re.M)
        if not match:
            self.trouble(f"no {section} section")
            return []
        found = []
        current = None
        for word in match.group(2).replace(";", " ; ").split():
            if current is None:
                if word == "-":
                    current = []
                else:
                    self.trouble(f"{section}: '{word}' outside a statement")
            elif word == ";":
                found.append(current)
                current = None
            else:
                current.append(word)
        if current is not None:
            self.trouble(f"{section}: the last statement has no ';'")
        if len(found) != int(match.group(1)):
            self.trouble(f"{section} holds {len(found)} statements, its header says {match.group(1)}")
        return found

    def each(self, section, reader):
        """Apply reader to every statement of a section; a statement it cannot read is a problem."""
        results = {}
        for words in self.statements(section):
            try:
                name, value = reader(words)
            except (IndexError, ValueError) as error:
                self.trouble(f"{section} {words[0] if words else ''}: cannot read ({error})")
                continue
            results[name] = value
        return results

    def point(self, words, index, previous=(0, 0)):
        """A point '( x y [extension] )' at words[index], with '*' for the previous value."""
        end = words.index(")", index)
        values = words[index + 1:end]
        if words[index] != "(" or len(values) not in (2, 3):
            raise ValueError(f"bad point at '{' '.join(words[index:end + 1])}'")
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        return (x, y), end + 1

    def wiring(self, words, index, special, where):
        """Segments of a ROUTED stretch from words[index], up to the option that ends it."""
        segments = []
        segment = None
        expect_layer = True
        while index < len(words):
            word = words[index]
            if expect_layer:
                segment = {"layer": word, "shape": "", "points": [], "vias": []}
                segments.append(segment)
                index += 1
                if special:
                    int(words[index])
                    index += 1
                expect_layer = False
            elif word == "NEW":
                expect_layer = True
                index += 1
            elif word == "+":
                option = words[index + 1] if index + 1 < len(words) else ""
                if not (special and option in ("SHAPE", "STYLE", "MASK")):
                    break
                if option == "SHAPE":
                    segment["shape"] = words[index + 2]
                index += 3
            elif word == "(":
                previous = segment["points"][-1] if segment["points"] else (0, 0)
                place, index = self.point(words, index, previous)
                segment["points"].append(place)
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise ValueError(f"bad patch at '{' '.join(words[index:index + 7])}'")
                [int(value) for value in words[index + 2:index + 6]]
                index += 7
            elif word == "VIRTUAL":
                _, index = self.point(words, index + 1)
            elif word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word in self.vias:
                segment["vias"].append(word)
                index += 1
                if index < len(words) and words[index] in ORIENTATIONS:
                    index += 1
            else:
                self.trouble(f"{where}: unknown word '{word}' in its wiring")
                index += 1
        return segments, index

    def net(self, words, special=False, wiring=True):
        name = words[0]
        where = f"{'SPECIALNETS' if special else 'NETS'} {name}"
        connections = []
        index = 1
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            inner = words[index + 1:end]
            if len(inner) not in (2, 4):
                raise ValueError(f"bad connection '{' '.join(inner)}'")
            connections.append((inner[0], inner[1]))
            index = end + 1
        net = {"connections": connections, "use": "SIGNAL", "segments": []}
        while index < len(words):
            option = words[index + 1] if words[index] == "+" else None
            if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if not wiring:
                    net["segments"].append(None)
                    index = next((at for at in range(index + 2, len(words)) if words[at] == "+"), len(words))
                    continue
                segments, index = self.wiring(words, index + 2, special, where)
                net["segments"] += segments
            elif option == "USE":
                net["use"] = words[index + 2]
                index += 3
            elif option in ("NONDEFAULTRULE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                index += 3
            else:
                self.trouble(f"{where}: unknown '{' '.join(words[index:index + 2])}'")
                index = next((at for at in range(index + 1, len(words)) if words[at] == "+"), len(words))
        return name, net

    def component(self, words):
        name, master = words[0], words[1]
        place = None
        index = 2
        while index < len(words):
            option = words[index + 1] if words[index] == "+" else None
            if option in PLACEMENTS:
                (x, y), after = self.point(words, index + 2)
                if words[after] not in ORIENTATIONS:
                    raise ValueError(f"bad orientation '{words[after]}'")
                place = (x / self.units, y / self.units, words[after])
                index = after + 1
            elif option == "UNPLACED":
                index += 2
            elif option in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
                index += 3
            else:
                self.trouble(f"COMPONENTS {name}: unknown '{' '.join(words[index:index + 2])}'")
                index = next((at for at in range(index + 1, len(words)) if words[at] == "+"), len(words))
        return name, (master, place)

    def rows(self, sites):
        """Rows as (site, west end, y, east end) in um, the east end one site past the last origin."""
        found = []
        for line in re.findall(r"^ROW\b.*$", self.text, re.M):
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+)(?: DO (\d+) BY (\d+)(?: STEP (\d+) (\d+))?)? ",
                             line)
            if not match or match.group(4) not in ORIENTATIONS:
                self.trouble(f"cannot read '{line.strip()}'")
                continue
            site, x, y, count, step = match.group(1, 2, 3, 5, 7)
            if site not in sites:
                self.trouble(f"ROW site {site} is in no LEF")
                continue
            west = int(x) / self.units
            east = west + (int(count or 1) - 1) * int(step or 0) / self.units + sites[site][0]
            found.append((site, west, int(y) / self.units, east))
        return found

    def pin(self, words):
        name = words[0]
        pin = {"NET": None, "DIRECTION": None, "USE": "SIGNAL", "ports": []}
        port = None
        index = 1
        while index < len(words):
            option = words[index + 1] if words[index] == "+" else None
            if option in ("NET", "DIRECTION", "USE"):
                pin[option] = words[index + 2]
                index += 3
            elif option == "SPECIAL":
                index += 2
            elif option == "PORT" or (option in ("LAYER", *PLACEMENTS) and port is None):
                port = {"layers": [], "place": None}
                pin["ports"].append(port)
                index += 2 if option == "PORT" else 0
            elif option == "LAYER":
                port["layers"].append(words[index + 2])
                index += 3
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                _, index = self.point(words, index)
                _, index = self.point(words, index)
            elif option in PLACEMENTS:
                (x, y), after = self.point(words, index + 2)
                if words[after] not in ORIENTATIONS:
                    raise ValueError(f"bad orientation '{words[after]}'")
                port["place"] = (x / self.units, y / self.units)
                index = after + 1
            else:
                self.trouble(f"PINS {name}: unknown '{' '.join(words[index:index + 2])}'")
                index = next((at for at in range(index + 1, len(words)) if words[at] == "+"), len(words))
        return name, pin


def trace_scan(components, nets, macros, crossings=None):
    """Chains from every scan_in port, through SCD pins, buffers, pairs of inverters and crossings.

    crossings maps (master, input pin) to (output pin, flip-flops) for blocks whose own
    chains are traced from their netlist. Returns the chains and the scan flip-flops in none.
    """
    crossings = crossings or {}
    loads = {}
    drivers = {}
    for net, value in nets.items():
        for instance, pin in value["connections"]:
            loads.setdefault(net, []).append((instance, pin))
            drivers[(instance, pin)] = net

    def successors(net):
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current is None or (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for instance, pin in loads.get(current, []):
                master = components.get(instance, ("", None))[0]
                if instance == "PIN" and SCAN_OUT.fullmatch(pin):
                    found.append(("PIN", pin, inverted))
                elif pin == "SCD" or (master, pin) in crossings:
                    found.append((instance, pin, inverted))
                elif pin == "A" and BUFFER.match(master):
                    queue.append((drivers.get((instance, "X")), inverted))
                elif pin == "A" and INVERTER.match(master):
                    queue.append((drivers.get((instance, "Y")), not inverted))
        return found

    scan_flops = {name for name, (master, place) in components.items()
                  if master in macros and "SCD" in macros[master]["pins"]}
    chained = set()
    chains = []
    ports = [pin for instance, pin in drivers if instance == "PIN" and SCAN_IN.fullmatch(pin)]
    for port in sorted(ports, key=lambda name: int(SCAN_IN.fullmatch(name).group(1))):
        chain = {"port": port, "end": None, "flops": 0, "through": [], "error": None}
        chains.append(chain)
        net = drivers[("PIN", port)]
        while chain["end"] is None and chain["error"] is None:
            following = successors(net)
            if len(following) != 1:
                chain["error"] = f"net {net} reaches {len(following)} scan inputs or outputs"
                break
            instance, pin, inverted = following[0]
            master = components.get(instance, ("", None))[0]
            if inverted:
                chain["error"] = f"net {net} reaches {instance} inverted"
            elif instance == "PIN":
                chain["end"] = pin
            elif (master, pin) in crossings:
                out_pin, flops = crossings[(master, pin)]
                if (instance, pin) in chained:
                    chain["error"] = f"{instance} {pin} is in two chains"
                chained.add((instance, pin))
                chain["through"].append((instance, pin, out_pin, flops))
                net = drivers.get((instance, out_pin))
            elif instance in chained:
                chain["error"] = f"flip-flop {instance} is in two chains"
            else:
                chained.add(instance)
                chain["flops"] += 1
                net = drivers.get((instance, "Q"))
            if net is None and chain["end"] is None and chain["error"] is None:
                chain["error"] = f"{instance} drives no net"
    return chains, scan_flops - chained


def tile_arguments(folder):
    """Arguments for the top's routed DEF, with the partition's netlist and abstract beside it."""
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    part = os.path.join(folder, "..", "part")
    return ["--def", os.path.join(folder, "6_final.def"),
            "--partition-def", os.path.join(part, "6_final.def"),
            "--lef", f"{platform}/sg13g2_tech.lef", f"{platform}/sg13g2_stdcell.lef",
            f"{platform}/RM_IHPSG13_1P_256x48_c2_bm_bist.lef", os.path.join(part, "dedisp_part.lef")]


def check_tile(words):
    parser = argparse.ArgumentParser(prog="check_floorplan.py tile",
                                     description="Hold the top's routed DEF to its floorplan, routing and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition-def", required=True, help="the partition's routed DEF, for its chains")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", default="dedisp_part")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--tables", type=int, default=4, help="table SRAMs")
    parser.add_argument("--table-pins-facing", default="west", choices=["west", "east", "south", "north"])
    parser.add_argument("--table-edge-sites", type=float, default=2,
                        help="sites allowed between the table column and the core's east edge")
    parser.add_argument("--table-columns", type=int, default=1, help="columns of tables, the outer one at the east edge")
    parser.add_argument("--table-column-gap", type=float, default=15.0,
                        help="least space between neighbouring table columns, um, with --table-edge-sites more allowed")
    parser.add_argument("--beside", type=float, default=0.5,
                        help="least share of a table's height alongside its partition")
    parser.add_argument("--search-output", nargs="*", default=["so_*"], help="pins held to the gap below")
    parser.add_argument("--search-gap", nargs=2, type=int, default=[1, 2], metavar="TABLE",
                        help="the two tables of the outer column whose gap the search output pins face")
    parser.add_argument("--channel", type=float, default=40.0, help="widest channel between partitions, um")
    parser.add_argument("--max-layer", default="Metal5")
    parser.add_argument("--power-layer", default="TopMetal2")
    parser.add_argument("--scan-chains", type=int, default=19)
    parser.add_argument("--west", nargs="*", default=["ch_*"])
    parser.add_argument("--east", nargs="*", default=["so_*"])
    parser.add_argument("--south", nargs="*",
                        default=["ahb_*", "clk", "hclk", "rst_n", "hresetn", "scan_*", "test_mode"])
    parser.add_argument("--north", nargs="*", default=[])
    parser.add_argument("--mid-height", nargs="*", default=["ch_*", "so_*"],
                        help="pin groups whose span must cross the die's mid-height")
    if words and not words[0].startswith("-"):
        words = tile_arguments(words[0]) + words[1:]
    args = parser.parse_args(words)
    failures = []

    def report(passed, message):
        print(f"{'PASS' if passed else 'FAIL'} {message}")
        if not passed:
            failures.append(message)

    # Inputs
    try:
        macros = read_lef(args.lef)
        vias = read_vias(args.lef)
        sites = read_sites(args.lef)
        layout = DefReader(args.def_file, vias)
        inner = DefReader(args.partition_def, vias)
    except OSError as error:
        report(False, f"inputs: {error}")
        print(f"check_floorplan: {len(failures)} failures")
        return 1
    components = layout.each("COMPONENTS", layout.component)
    pins = layout.each("PINS", layout.pin)
    power = layout.each("SPECIALNETS", lambda words: layout.net(words, special=True))
    nets = layout.each("NETS", layout.net)
    core_rows = layout.rows(sites)
    inner_components = inner.each("COMPONENTS", inner.component)
    inner_nets = inner.each("NETS", lambda words: inner.net(words, wiring=False))
    if inner.design != args.partition:
        inner.trouble(f"design is {inner.design}, not {args.partition}")
    unknown = sorted({master for master, place in components.values() if master not in macros})
    if unknown:
        layout.trouble(f"no LEF for {', '.join(unknown[:3])}")
    unplaced = sorted(name for name, (master, place) in components.items() if place is None)
    if unplaced:
        layout.trouble(f"{len(unplaced)} components unplaced, such as {unplaced[0]}")
    problems = layout.problems + inner.problems
    for problem in problems[:5]:
        print(f"  {problem}")
    report(not problems, f"read {layout.name} ({len(components)} components, {len(pins)} pins, "
           f"{len(nets)} nets, {len(power)} special nets) and {inner.name} of {args.partition}, "
           f"statements not read {len(problems)}")
    if layout.die is None:
        print(f"check_floorplan: {len(failures)} failures")
        return 1

    def box(master, place):
        width, height = macros[master]["size"] if master in macros else (0.0, 0.0)
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return place[0], place[1], place[0] + width, place[1] + height

    placed = {name: (master, place) for name, (master, place) in components.items() if place and master in macros}

    # Pin edges, spread and layers
    die = layout.die
    allowed = set(LAYER_ORDER[:LAYER_ORDER.index(args.max_layer) + 1])
    mid_height = (die[1] + die[3]) / 2
    groups = [(pattern, side) for side in ("west", "east", "south", "north")
              for pattern in getattr(args, side)]
    members = {pattern: [] for pattern, side in groups}
    strays = []
    pin_layers = set()
    for name, pin in sorted(pins.items()):
        if pin["USE"] in ("POWER", "GROUND"):
            continue
        group = next((pattern for pattern, side in groups if fnmatch.fnmatchcase(name, pattern)), None)
        if group is None:
            strays.append(name)
        if not pin["ports"] or any(port["place"] is None or not port["layers"] for port in pin["ports"]):
            report(False, f"pin {name}: not placed")
            continue
        for port in pin["ports"]:
            pin_layers.update(port["layers"])
            if group:
                members[group].append((name, port["place"], nearest_edge(*port["place"], die)))
    for pattern, side in groups:
        found = members[pattern]
        wrong = [(name, edge) for name, place, edge in found if edge != side]
        axis = "y" if side in ("west", "east") else "x"
        along = sorted(place[axis == "y"] for name, place, edge in found)
        span = f"{axis} {along[0]:.2f} to {along[-1]:.2f} um" if along else "none"
        if len(along) == 1:
            span = f"{axis} {along[0]:.2f} um"
        crossing = pattern in args.mid_height
        across = bool(along) and min(along) <= mid_height <= max(along)
        message = f"pins {pattern}: {len(found) - len(wrong)} of {len(found)} on the {side} edge, {span}"
        if crossing:
            message += f", {'across' if across else 'clear of'} mid-height {mid_height:.2f} um"
        if wrong:
            message += f"; {wrong[0][0]} is on the {wrong[0][1]} edge"
        report(bool(found) and not wrong and (across or not crossing), message)
    report(not strays, f"pins in no group: {len(strays)}" + (f", such as {strays[0]}" if strays else ""))
    report(bool(pin_layers) and pin_layers <= allowed,
           f"signal pin layers: {', '.join(sorted(pin_layers, key=layer_rank))} (at most {args.max_layer})")

    # Table SRAMs, turned with their pins towards the logic
    partitions = {name: place for name, (master, place) in placed.items() if master == args.partition}
    tables = {name: (master, place) for name, (master, place) in placed.items()
              if macros[master]["class"] == "BLOCK" and master != args.partition}
    report(len(tables) == args.tables, f"table SRAMs: {len(tables)} ({args.tables} wanted)")
    for name, (master, place) in sorted(tables.items()):
        outline = box(master, place)
        width, height = outline[2] - outline[0], outline[3] - outline[1]
        edges = {nearest_edge(x, y, (0, 0, width, height)) for x, y in placed_pins(macros[master], place[2])}
        facing = edges.pop() if len(edges) == 1 else f"{len(edges)} edges"
        report(facing == args.table_pins_facing,
               f"table SRAM {name}: {master} {place[2]} at ({place[0]:.2f}, {place[1]:.2f}), "
               f"pins facing {facing} ({args.table_pins_facing} wanted)")

    # Channels between partitions and the column they make
    report(len(partitions) == args.partitions, f"partitions: {len(partitions)} ({args.partitions} wanted)")
    outlines = sorted(((box(args.partition, place), name) for name, place in partitions.items()),
                      key=lambda item: item[0][1])
    for (lower, lower_name), (upper, upper_name) in zip(outlines, outlines[1:]):
        channel = upper[1] - lower[3]
        beside = min(lower[2], upper[2]) - max(lower[0], upper[0])
        report(0 <= channel <= args.channel and beside > 0,
               f"channel {upper_name} to {lower_name}: {channel:.2f} um (at most {args.channel:g})"
               + ("" if beside > 0 else ", not one above the other"))
    if outlines:
        column = (min(outline[0] for outline, name in outlines), min(outline[1] for outline, name in outlines),
                  max(outline[2] for outline, name in outlines), max(outline[3] for outline, name in outlines))
        inside = sorted(name for name, (master, place) in placed.items() if master != args.partition
                        and overlaps(box(master, place), column))
        report(not inside, f"cells in the partition column ({column[0]:.2f}, {column[1]:.2f}) to "
               f"({column[2]:.2f}, {column[3]:.2f}): {len(inside)}" + (f", such as {inside[0]}" if inside else ""))
    else:
        report(False, "partition column: no partitions placed")

    # Table columns, the outer one flush with the core's east edge
    table_boxes = {name: box(master, place) for name, (master, place) in tables.items()}
    columns = []
    for name, outline in sorted(table_boxes.items(), key=lambda item: item[1][0]):
        if columns and outline[0] < table_boxes[columns[-1][-1]][2] - 1e-6:
            columns[-1].append(name)
        else:
            columns.append([name])
    outer = columns[-1] if columns else []
    site_width = sites[core_rows[0][0]][0] if core_rows else 0.0
    tolerance = args.table_edge_sites * site_width
    for number, column in enumerate(columns):
        outlines = [table_boxes[name] for name in column]
        table_xs = sorted({outline[0] for outline in outlines})
        turns = sorted({tables[name][1][2] for name in column})
        if args.table_columns == 1:
            label = "table column"
        elif column is outer:
            label = "outer table column"
        else:
            label = "inner table column" if len(columns) == 2 else f"table column {number + 1} from the west"
        message = (f"{label}: {len(column)} tables at x {table_xs[0]:.2f}"
                   + (f" to {table_xs[-1]:.2f}" if len(table_xs) > 1 else "") + " um, "
                   + (f"all {turns[0]}" if len(turns) == 1 else f"orientations {', '.join(turns)}"))
        if column is not outer:
            following = min(table_boxes[name][0] for name in columns[number + 1])
            gaps = sorted(following - outline[2] for outline in outlines)
            message += (f", east sides {gaps[0]:.2f}" + (f" to {gaps[-1]:.2f}" if gaps[-1] - gaps[0] > 0.005 else "")
                        + f" um from the next column ({args.table_column_gap:.2f} to "
                        f"{args.table_column_gap + tolerance:.2f} allowed)")
            placed_well = (bool(core_rows) and gaps[0] >= args.table_column_gap - 0.005
                           and gaps[-1] <= args.table_column_gap + tolerance + 0.005)
        elif core_rows:
            core_east = max(east for site, west, y, east in core_rows)
            inside = sorted(core_east - outline[2] for outline in outlines)
            message += (f", east sides {inside[0]:.2f}"
                        + (f" to {inside[-1]:.2f}" if inside[-1] - inside[0] > 0.005 else "")
                        + f" um from the core's east edge at {core_east:.2f} um (0 to {tolerance:.2f} allowed)")
            placed_well = inside[0] >= -0.005 and inside[-1] <= tolerance + 0.005
        else:
            message += ", no rows to give the core's east edge"
            placed_well = False
        stacked = sorted(column, key=lambda name: table_boxes[name][1])
        clashes = [(lower, upper) for lower, upper in zip(stacked, stacked[1:])
                   if table_boxes[upper][1] < table_boxes[lower][3] - 1e-6]
        if clashes:
            message += f"; {clashes[0][0]} overlaps {clashes[0][1]}"
        report(len(table_xs) == 1 and len(turns) == 1 and placed_well and not clashes, message)
    if not columns:
        report(False, "table column: no tables placed")
    elif len(columns) != args.table_columns:
        report(False, f"table columns: {len(columns)} ({args.table_columns} wanted)")
    # The gap between the columns carries the wires from the pins of the outer tables where they overlap
    # the inner ones, so no cell may stand in it there.
    if len(columns) > 1:
        gap_x0 = max(table_boxes[name][2] for name in columns[-2])
        gap_x1 = min(table_boxes[name][0] for name in outer)
        gap_boxes = [(gap_x0, max(table_boxes[first][1], table_boxes[second][1]), gap_x1,
                      min(table_boxes[first][3], table_boxes[second][3]))
                     for first in outer for second in columns[-2]]
        gap_boxes = sorted(gap for gap in gap_boxes if gap[3] > gap[1])
        inside = sorted(name for name, (master, place) in placed.items()
                        if any(overlaps(box(master, place), gap) for gap in gap_boxes))
        spans = ", ".join(f"y {gap[1]:.2f} to {gap[3]:.2f}" for gap in gap_boxes) or "no overlap"
        report(not inside, f"cells between the table columns, x {gap_x0:.2f} to {gap_x1:.2f} um, {spans} um: "
               f"{len(inside)}" + (f", such as {inside[0]}" if inside else ""))

    # Each table beside its own partition, P0 at the north end
    north_first = sorted(partitions, key=lambda name: -partitions[name][1])
    ranks = [PARTITION_INDEX.search(name) for name in north_first]
    report(bool(north_first) and all(ranks) and [int(rank.group(1)) for rank in ranks]
           == sorted(int(rank.group(1)) for rank in ranks),
           f"partitions north to south: {', '.join(north_first) or 'none'}")
    part_spans = {name: box(args.partition, place)[1::2] for name, place in partitions.items()}
    table_index = {}
    for name in table_boxes:
        match = TABLE_INDEX.search(name)
        if match:
            table_index[name] = int(match.group(1))
        else:
            report(False, f"table {name}: no index in its name")
    pairs = {}
    for name in table_index:
        bottom, top = table_boxes[name][1::2]
        alongside = {part: min(top, span[1]) - max(bottom, span[0]) for part, span in part_spans.items()}
        pairs[name] = [part for part in north_first if alongside[part] >= args.beside * (top - bottom)]
    for name in sorted(table_index, key=lambda name: -table_boxes[name][1]):
        index = table_index[name]
        bottom, top = table_boxes[name][1::2]
        wanted = [part for part in north_first if PARTITION_INDEX.search(part)
                  and int(PARTITION_INDEX.search(part).group(1)) == index]
        found = pairs[name]
        shared = sorted(str(table_index[other]) for other in pairs
                        if other != name and set(pairs[other]) & set(found))
        if len(found) == 1:
            part = found[0]
            length = min(top, part_spans[part][1]) - max(bottom, part_spans[part][0])
            message = f"table {index} beside {part}: {length:.2f} of {top - bottom:.2f} um alongside"
        else:
            message = f"table {index} beside {len(found)} partitions: {', '.join(found) or 'none'}"
        message += f" ({wanted[0]} wanted)" if wanted else f" (no partition {index} placed)"
        if shared:
            message += f"; shared with table {', '.join(shared)}"
        report(found == wanted and len(wanted) == 1 and not shared, message)

    # Search output beside the gap between the two named tables of the outer column
    table_column = sorted((table_boxes[name][1], table_boxes[name][3], index) for name, index in table_index.items()
                          if name in outer)
    gaps = [(lower[1], upper[0], {lower[2], upper[2]}) for lower, upper in zip(table_column, table_column[1:])]
    wanted_gap = next((gap for gap in gaps if gap[2] == set(args.search_gap) and gap[1] > gap[0]), None)
    first, second = args.search_gap
    search = [(name, port["place"]) for name, pin in sorted(pins.items()) for port in pin["ports"]
              if port["place"] and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.search_output)]
    misplaced = []
    for name, (x, y) in search:
        edge = nearest_edge(x, y, die)
        behind = [index for bottom, top, index in table_column if bottom <= y <= top]
        if edge != "east":
            misplaced.append(f"{name} is on the {edge} edge")
        elif behind:
            misplaced.append(f"{name} at y {y:.2f} um is behind table {behind[0]}")
        elif not (wanted_gap and wanted_gap[0] < y < wanted_gap[1]):
            flank = next((sorted(gap[2]) for gap in gaps if gap[0] < y < gap[1]), None)
            where = (f"beside the gap between tables {flank[0]} and {flank[1]}" if flank
                     else f"{'north' if table_column and y > table_column[-1][1] else 'south'} of the table column")
            misplaced.append(f"{name} at y {y:.2f} um is {where}")
    if wanted_gap is None:
        report(False, f"pins {', '.join(args.search_output)}: no gap between tables {first} and {second}")
    else:
        report(bool(search) and not misplaced,
               f"pins {', '.join(args.search_output)}: {len(search) - len(misplaced)} of {len(search)} "
               f"on the east edge beside the gap between tables {first} and {second}, y {wanted_gap[0]:.2f} to {wanted_gap[1]:.2f} um"
               + (f"; {misplaced[0]}" if misplaced else ""))

    # Routing layers of signals and power
    used = set()
    high_nets = []
    open_nets = []
    for name, net in nets.items():
        layers = {segment["layer"] for segment in net["segments"]}
        layers.update(layer for segment in net["segments"] for via in segment["vias"]
                      for layer in layout.vias[via])
        used |= layers
        if layers - allowed:
            high_nets.append(name)
        if not net["segments"] and len(net["connections"]) > 1:
            open_nets.append(name)
    routed = sum(1 for net in nets.values() if net["segments"])
    report(bool(used) and not high_nets,
           f"signal routing: {routed} nets on {', '.join(sorted(used, key=layer_rank)) or 'no layer'} "
           f"(at most {args.max_layer})" + (f"; {len(high_nets)} above, such as {sorted(high_nets)[0]}"
                                            if high_nets else ""))
    report(not open_nets, f"unrouted nets with two or more terminals: {len(open_nets)}"
           + (f", such as {sorted(open_nets)[0]}" if open_nets else ""))
    for name in sorted(set(power) | {"VDD", "VSS"}):
        net = power.get(name)
        if net is None:
            report(False, f"power {name}: no special net")
            continue
        layers = {segment["layer"] for segment in net["segments"]}
        layers.update(layer for segment in net["segments"] for via in segment["vias"]
                      for layer in layout.vias[via])
        straps = [[(x / layout.units, y / layout.units) for x, y in segment["points"]]
                  for segment in net["segments"] if segment["layer"] == args.power_layer
                  and segment["shape"] == "STRIPE" and len(segment["points"]) == 2]
        rows = sorted(start[1] for start, end in straps if start[1] == end[1]
                      and min(start[0], end[0]) <= die[0] and max(start[0], end[0]) >= die[2])
        columns = sorted(start[0] for start, end in straps if start[0] == end[0]
                         and min(start[1], end[1]) <= die[1] and max(start[1], end[1]) >= die[3])
        across = max(rows, columns, key=len)
        pitch = (f", pitch {min(b - a for a, b in zip(across, across[1:])):.2f} um" if len(across) > 1 else "")
        known = net["use"] in ("POWER", "GROUND")
        report(known and bool(across) and len(rows) + len(columns) == len(straps),
               f"power {name} ({net['use'].lower()}): {len(rows) + len(columns)} of {len(straps)} "
               f"{args.power_layer} straps across the die{pitch}; layers {', '.join(sorted(layers, key=layer_rank))}")

    # Scan chains. They are traced through the nets, because a SCANCHAINS section (the routed DEF
    # has none) would only record the order that scan insertion meant. Each partition's chains are
    # traced in its own DEF and crossed as one step.
    inner_chains, inner_missing = trace_scan(inner_components, inner_nets, macros)
    inner_spares = {name for name in inner_missing if SPARE.match(name.replace("\\", ""))}
    inner_missing = set(inner_missing) - inner_spares
    crossings = {}
    for chain in inner_chains:
        if chain["end"] and not chain["error"]:
            crossings[(args.partition, chain["port"])] = (chain["end"], chain["flops"])
    report(len(crossings) == len(inner_chains) and inner_chains and not inner_missing,
           f"partition chains: {len(crossings)} of {len(inner_chains)} traced, lengths "
           + ", ".join(str(chain["flops"]) for chain in inner_chains if chain["end"] and not chain["error"])
           + f"; scan flip-flops in no chain {len(inner_missing)}, spare flip-flops off the chains {len(inner_spares)}")
    chains, missing = trace_scan(components, nets, macros, crossings)
    spares = {name for name in missing if SPARE.match(name.replace("\\", ""))}
    missing = set(missing) - spares
    for chain in chains:
        wanted = f"scan_out[{SCAN_IN.fullmatch(chain['port']).group(1)}]"
        through = "".join(f" -> {instance} {pin} ({flops})" for instance, pin, out, flops in chain["through"])
        total = chain["flops"] + sum(flops for instance, pin, out, flops in chain["through"])
        if chain["error"]:
            report(False, f"scan chain {chain['port']}{through}: {chain['error']}")
        else:
            report(chain["end"] == wanted, f"scan chain {chain['port']}{through} -> {chain['end']}: "
                   f"length {total}, {chain['flops']} at the top")
    complete = [chain for chain in chains if chain["end"] and not chain["error"]]
    crossed = {(instance, pin) for chain in complete for instance, pin, out, flops in chain["through"]}
    report(len(complete) == args.scan_chains and not missing and len(crossed) == len(partitions) * len(crossings),
           f"scan chains: {len(complete)} ({args.scan_chains} wanted), {len(crossed)} of "
           f"{len(partitions) * len(crossings)} partition chains crossed, top scan flip-flops in no chain {len(missing)}"
           + (f", such as {sorted(missing)[0]}" if missing else "") + f", spare flip-flops off the chains {len(spares)}")

    print(f"check_floorplan: {len(failures)} failures")
    return 1 if failures else 0


def layer_rank(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


def overlaps(first, second):
    return (first[0] < second[2] - 1e-6 and first[2] > second[0] + 1e-6
            and first[1] < second[3] - 1e-6 and first[3] > second[1] + 1e-6)


def main():
    if sys.argv[1:2] == ["tile"]:
        return check_tile(sys.argv[2:])
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="floorplan target, percent")
    parser.add_argument("--utilization-below", type=float, default=3.0, help="points allowed under the target")
    parser.add_argument("--utilization-above", type=float, default=8.0, help="points allowed for repair and scan")
    parser.add_argument("--halo", type=float, default=7.5, help="keep-out around each macro, um")
    parser.add_argument("--max-layer", default="Metal5")
    parser.add_argument("--scan-chains", type=int, required=True)
    parser.add_argument("--first-stage", default="*.stage1*", help="synchronizer first stages, glob")
    parser.add_argument("--west", nargs="*", default=[])
    parser.add_argument("--east", nargs="*", default=[])
    parser.add_argument("--south", nargs="*", default=[])
    parser.add_argument("--north", nargs="*", default=[])
    parser.add_argument("--macro-pins-facing", choices=["south", "north"], default="south")
    parser.add_argument("--macro-edge", choices=["north", "south"], default="north")
    words = sys.argv[1:]
    if len(words) == 2 and not words[0].startswith("-"):
        words = level_arguments(*words)
    args = parser.parse_args(words)

    macros = read_lef(args.lef)
    die, rows, components, pins, nets = read_def(args.def_file)
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    # Utilization: cells over the rows, which leave out the SRAMs and their halos
    row_height = min((macro["size"][1] for macro in macros.values() if macro["class"] == "CORE"), default=0)
    row_area = sum(width for x, y, width in rows) * row_height
    cell_area = 0.0
    blocks = {}
    for name, (master, place) in components.items():
        if master not in macros:
            fail(f"cell {name} has unknown master {master}")
            continue
        if place is None:
            fail(f"cell {name} is not placed")
            continue
        width, height = macros[master]["size"]
        if macros[master]["class"] == "BLOCK":
            blocks[name] = (master, place)
        elif not FILL.match(master):
            cell_area += width * height
    utilization = 100.0 * cell_area / row_area if row_area else 0.0
    low = args.utilization - args.utilization_below
    high = args.utilization + args.utilization_above
    print(f"utilization {utilization:.1f}% of {row_area:.0f} um2 of rows (allowed {low:.1f} to {high:.1f})")
    if not low <= utilization <= high:
        fail(f"utilization {utilization:.1f}% outside {low:.1f} to {high:.1f}")

    # Macros: orientation, pins facing the logic, one row on the given edge
    def box(master, place):
        width, height = macros[master]["size"]
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return place[0], place[1], place[0] + width, place[1] + height

    for name, (master, place) in sorted(blocks.items()):
        pin_y = macros[master]["pin_y"]
        height = macros[master]["size"][1]
        drawn = "south" if pin_y and sum(pin_y) / len(pin_y) < height / 2 else "north"
        flipped = place[2] in ("S", "FS")
        facing = {"south": "north", "north": "south"}[drawn] if flipped else drawn
        if place[2] in ("E", "W", "FE", "FW"):
            fail(f"macro {name} is turned ({place[2]})")
        elif facing != args.macro_pins_facing:
            fail(f"macro {name} ({place[2]}) has its pins facing {facing}")
        else:
            print(f"macro {name} {place[2]}, pins facing {facing}")
    if blocks:
        tops = [box(master, place)[3] for master, place in blocks.values()]
        bottoms = [box(master, place)[1] for master, place in blocks.values()]
        edge = tops if args.macro_edge == "north" else bottoms
        if max(edge) - min(edge) > 0.01:
            fail("macros are not in one row")
        distance = die[3] - max(tops) if args.macro_edge == "north" else min(bottoms) - die[1]
        if distance > 10.0:
            fail(f"macro row is {distance:.1f} um from the {args.macro_edge} edge")

    # Keep-outs: no cell within the halo of a macro
    keep_outs = [(x0 - args.halo, y0 - args.halo, x1 + args.halo, y1 + args.halo)
                 for x0, y0, x1, y1 in (box(master, place) for master, place in blocks.values())]
    intruders = 0
    for name, (master, place) in components.items():
        if name in blocks or master not in macros or place is None or FILL.match(master):
            continue
        x0, y0, x1, y1 = box(master, place)
        for kx0, ky0, kx1, ky1 in keep_outs:
            if x0 < kx1 - 1e-6 and x1 > kx0 + 1e-6 and y0 < ky1 - 1e-6 and y1 > ky0 + 1e-6:
                intruders += 1
                if intruders <= 5:
                    fail(f"cell {name} lies within {args.halo} um of a macro")
                break
    if intruders > 5:
        fail(f"{intruders} cells in all lie within the macros' keep-out")

    # Pins: edge and layer
    max_level = LAYER_ORDER.index(args.max_layer)
    edges = {"west": args.west, "east": args.east, "south": args.south, "north": args.north}
    for name, (layer, place) in sorted(pins.items()):
        if layer in ("TopMetal1", "TopMetal2") and name in ("VDD", "VSS"):
            continue
        if layer is None or place is None:
            fail(f"pin {name} is not placed")
            continue
        if LAYER_ORDER.index(layer) > max_level:
            fail(f"pin {name} is on {layer}, above {args.max_layer}")
        side = min((place[0] - die[0], "west"), (die[2] - place[0], "east"),
                   (place[1] - die[1], "south"), (die[3] - place[1], "north"))[1]
        wanted = [edge for edge, patterns in edges.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if wanted and side not in wanted:
            fail(f"pin {name} is on the {side} edge, not {wanted[0]}")

    # Routing layers of signal nets
    for name, (connections, layers) in nets.items():
        high_layers = [layer for layer in layers if LAYER_ORDER.index(layer) > max_level]
        if high_layers:
            fail(f"net {name} is routed on {', '.join(sorted(high_layers))}")

    # Scan chains, traced from each scan input through SCD pins and buffers
    loads = {}
    drivers = {}
    for net, (connections, layers) in nets.items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
            drivers.setdefault((instance, pin), net)
    scan_flops = {name for name, (master, place) in components.items()
                  if master in macros and "SCD" in macros[master]["pins"]}
    chained = set()
    port_net = {pin: net for net, connections in loads.items() for instance, pin in connections if instance == "PIN"}
    def successors(net):
        """Scan inputs and outputs that a net reaches directly, or through buffers and pairs of inverters."""
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current is None or (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for instance, pin in loads.get(current, []):
                master = components.get(instance, ("", None))[0]
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin, inverted))
                elif pin == "SCD":
                    found.append((instance, pin, inverted))
                elif pin == "A" and BUFFER.match(master):
                    queue.append((drivers.get((instance, "X")), inverted))
                elif pin == "A" and INVERTER.match(master):
                    queue.append((drivers.get((instance, "Y")), not inverted))
        return found

    chains = 0
    for port in sorted((name for name in pins if re.fullmatch(r"scan_in\[\d+\]", name)), key=lambda p: int(p[8:-1])):
        net = port_net.get(port)
        length = 0
        last = None
        end = None
        while net is not None:
            following = successors(net)
            if len(following) != 1:
                fail(f"net {net} reaches {len(following)} scan inputs or outputs")
                break
            instance, pin, inverted = following[0]
            if inverted:
                fail(f"net {net} reaches {instance} inverted")
                break
            if instance == "PIN":
                end = pin
                break
            if instance in chained:
                fail(f"flip-flop {instance} is in two chains")
                break
            chained.add(instance)
            last = instance
            length += 1
            net = drivers.get((instance, "Q"))
        if end is None:
            fail(f"chain from {port} does not reach a scan output")
            continue
        chains += 1
        print(f"chain {port} -> {end}: {length} flip-flops, last {last}")
        if last and fnmatch.fnmatchcase(last.replace("\\", ""), args.first_stage):
            fail(f"chain from {port} ends on synchronizer stage {last}")
    if chains != args.scan_chains:
        fail(f"{chains} chains, expected {args.scan_chains}")
    missing = scan_flops - chained
    spares = {name for name in missing if SPARE.match(name.replace("\\", ""))}
    missing -= spares
    print(f"spare flip-flops off the chains: {len(spares)}")
    if missing:
        fail(f"{len(missing)} scan flip-flops are in no chain, such as {sorted(missing)[0]}")

    print(f"check_floorplan: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
