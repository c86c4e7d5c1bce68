#!/usr/bin/env python3
"""Hold a routed level's signal wires off a band along its die outline, pin stubs aside."""
import argparse
from pathlib import Path
import collections
import sys

EDGES = ("west", "east", "south", "north")
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "PINS", "NETS", "SPECIALNETS", "COMPONENTS", "REGIONS", "GROUPS",
            "BLOCKAGES", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES", "PROPERTYDEFINITIONS",
            "COMPONENTMASKSHIFT", "BEGINEXT"}


class InputError(Exception):
    pass


def transform(rect, orientation):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    if orientation == "S":
        corners = [(-x, -y) for x, y in corners]
    elif orientation == "W":
        corners = [(-y, x) for x, y in corners]
    elif orientation == "E":
        corners = [(y, -x) for x, y in corners]
    elif orientation == "FN":
        corners = [(-x, y) for x, y in corners]
    elif orientation == "FS":
        corners = [(x, -y) for x, y in corners]
    elif orientation == "FW":
        corners = [(y, x) for x, y in corners]
    elif orientation == "FE":
        corners = [(-y, -x) for x, y in corners]
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def bounding_box(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def generated_via(rule):
    """Metal rectangles of a via given by a via rule's parameters (LEF or DEF, same units in and out)."""
    cut_x, cut_y = rule["CUTSIZE"]
    space_x, space_y = rule["CUTSPACING"]
    rows, columns = rule.get("ROWCOL", (1, 1))
    bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
    origin_x, origin_y = rule.get("ORIGIN", (0, 0))
    offset = rule.get("OFFSET", (0, 0, 0, 0))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    bottom, _, top = rule["LAYERS"]
    rects = []
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                                          (top, top_x, top_y, offset[2], offset[3])):
        center_x, center_y = origin_x + shift_x, origin_y + shift_y
        rects.append((layer, (center_x - half_x - enclose_x, center_y - half_y - enclose_y,
                              center_x + half_x + enclose_x, center_y + half_y + enclose_y)))
    return rects


# Technology LEF

def read_lef(path):
    """Routing layers with their default widths, and the metal rectangles of each fixed via, in um."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    widths = {}
    layer_types = {}
    vias = {}
    block = None
    name = None
    current = None
    via_layer = None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0].upper()
        try:
            if block is None:
                if keyword == "END":
                    continue
                if keyword == "LAYER":
                    block, name = "layer", words[1]
                elif keyword == "VIA":
                    block, name = "via", words[1]
                    current = {"rects": [], "rule": {}}
                    via_layer = None
                elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "BEGINEXT"):
                    block, name = "skip", keyword
                elif keyword in ("MACRO", "SITE", "VIARULE", "NONDEFAULTRULE", "ARRAY", "NOISETABLE",
                                 "CORRECTIONTABLE"):
                    block, name = "skip", words[1]
                continue
            if keyword == "END" and len(words) > 1 and words[1] == name:
                if block == "via":
                    if current["rule"]:
                        current["rects"] = generated_via(current["rule"])
                    vias[name] = current["rects"]
                block = name = None
                continue
            if block == "layer":
                if keyword == "TYPE":
                    layer_types[name] = words[1].upper()
                elif keyword == "WIDTH" and words[2:] == [";"] and name not in widths:
                    widths[name] = float(words[1])
            elif block == "via":
                if keyword == "LAYER":
                    via_layer = words[1]
                elif keyword in ("RECT", "POLYGON"):
                    values = [float(word) for word in words[1:] if word not in (";", "MASK")]
                    if words[1] == "MASK":
                        values = values[1:]
                    xs, ys = values[0::2], values[1::2]
                    current["rects"].append((via_layer, (min(xs), min(ys), max(xs), max(ys))))
                elif keyword == "VIARULE":
                    current["rule"]["VIARULE"] = words[1]
                elif keyword == "LAYERS":
                    current["rule"]["LAYERS"] = words[1:4]
                elif keyword in ("CUTSIZE", "CUTSPACING", "ORIGIN"):
                    current["rule"][keyword] = (float(words[1]), float(words[2]))
                elif keyword in ("ENCLOSURE", "OFFSET"):
                    current["rule"][keyword] = tuple(float(word) for word in words[1:5])
                elif keyword == "ROWCOL":
                    current["rule"]["ROWCOL"] = (int(words[1]), int(words[2]))
        except (IndexError, ValueError, KeyError):
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")

    routing = {layer for layer, kind in layer_types.items() if kind == "ROUTING"}
    missing = sorted(layer for layer in routing if layer not in widths)
    if not routing or missing:
        raise InputError(f"{path}: no routing layers, or no WIDTH for {' '.join(missing)}")
    return {"widths": widths, "routing": routing, "vias": vias}


# DEF statements

def statements(lines, start, end, path):
    """Statements of a section as (line number, tokens), each ending at its ';'."""
    tokens = []
    first = None
    for index in range(start, end):
        for token in lines[index].split():
            if first is None:
                first = index + 1
            if token == ";":
                yield first, tokens
                tokens = []
                first = None
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield first, tokens
                tokens = []
                first = None
            else:
                tokens.append(token)
    if tokens:
        raise InputError(f"{path}:{first}: statement without ';'")


def point(tokens, index, previous):
    """A '( x y [extension] )' at tokens[index], with '*' taken from the previous point."""
    if tokens[index] != "(" or (previous is None and "*" in tokens[index + 1:index + 3]):
        raise ValueError
    x = previous[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
    y = previous[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
    if tokens[index + 3] == ")":
        return (x, y, None), index + 4
    if tokens[index + 4] != ")":
        raise ValueError
    return (x, y, int(tokens[index + 3])), index + 5


class Design:
    def __init__(self, path, tech):
        self.path = path
        self.tech = tech
        self.name = "?"
        self.units = None
        self.die = None
        self.vias = {}
        self.ndrs = {}
        self.pins = collections.defaultdict(list)
        self.pin_count = 0
        self.special_nets = []
        self.net_names = []
        self.nets_without_wires = 0
        self.segments = 0
        self.via_count = 0
        self.patches = 0
        self.wire_length = 0

    def fail(self, number, message):
        raise InputError(f"{self.path}:{number}: {message}")

    def read(self, band):
        try:
            with open(self.path) as handle:
                lines = handle.readlines()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"{self.path}: {getattr(error, 'strerror', None) or error}")

        sections = {}
        ended = False
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if not words or words[0].startswith("#"):
                index += 1
                continue
            keyword = words[0]
            if keyword in SECTIONS:
                closing = ["END", keyword]
                end = index + 1
                while end < len(lines) and lines[end].split()[:2] != closing:
                    end += 1
                if end == len(lines):
                    self.fail(index + 1, f"{keyword} has no END {keyword}")
                count = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                sections[keyword] = (index + 1, end, count)
                index = end + 1
                continue
            if keyword == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
            text = words
            while text[-1] != ";" and not text[-1].endswith(";") and index + 1 < len(lines):
                index += 1
                text = text + lines[index].split()
            try:
                if keyword == "DESIGN":
                    self.name = text[1].rstrip(";")
                elif keyword == "UNITS":
                    self.units = int(text[3].rstrip(";"))
                elif keyword == "DIEAREA":
                    self.read_die(text)
            except (IndexError, ValueError):
                self.fail(index + 1, f"cannot read '{' '.join(text)}'")
            index += 1

        if not ended:
            self.fail(len(lines), "no END DESIGN, so the file is cut short")
        if self.units is None or self.die is None:
            self.fail(len(lines), "no UNITS or no DIEAREA")
        for needed in ("PINS", "NETS"):
            if needed not in sections:
                self.fail(len(lines), f"no {needed} section")

        if "VIAS" in sections:
            self.read_vias(lines, sections["VIAS"])
        if "NONDEFAULTRULES" in sections:
            self.read_ndrs(lines, sections["NONDEFAULTRULES"])
        self.read_pins(lines, sections["PINS"])
        if "SPECIALNETS" in sections:
            start, end, _ = sections["SPECIALNETS"]
            for _, tokens in statements(lines, start, end, self.path):
                if tokens[:1] == ["-"] and len(tokens) > 1:
                    self.special_nets.append(tokens[1])
        band.start(self.die, self.units)
        self.read_nets(lines, sections["NETS"], band.add)

    def read_die(self, text):
        values = [int(word) for word in text[1:] if word not in ("(", ")", ";")]
        xs, ys = values[0::2], values[1::2]
        if len(xs) == 4 and len(set(xs)) == 2 and len(set(ys)) == 2:
            xs, ys = sorted(set(xs)), sorted(set(ys))
        if len(xs) != 2 or len(ys) != 2 or len(values) % 2:
            raise ValueError
        self.die = (min(xs), min(ys), max(xs), max(ys))

    def scale(self, rect):
        return tuple(round(value * self.units) for value in rect)

    def via_shape(self, name, number):
        shape = self.vias.get(name)
        if shape is None:
            rects = self.tech["vias"].get(name)
            if rects is None:
                self.fail(number, f"via {name} is neither in VIAS nor in the technology LEF")
            metal = [rect for layer, rect in rects if layer in self.tech["routing"]] or [rect for _, rect in rects]
            layers = [layer for layer, _ in rects if layer in self.tech["routing"]]
            shape = (self.scale(bounding_box(metal)), layers)
            self.vias[name] = shape
        return shape

    def read_vias(self, lines, section):
        start, end, _ = section
        for number, tokens in statements(lines, start, end, self.path):
            try:
                name = tokens[1]
                rects = []
                rule = {}
                index = 2
                while index < len(tokens):
                    if tokens[index] != "+":
                        raise ValueError
                    keyword = tokens[index + 1]
                    index += 2
                    if keyword in ("RECT", "POLYGON"):
                        layer = tokens[index]
                        values = []
                        index += 1
                        if tokens[index:index + 2] == ["+", "MASK"]:
                            index += 3
                        while index < len(tokens) and tokens[index] != "+":
                            if tokens[index] not in ("(", ")"):
                                values.append(int(tokens[index]))
                            index += 1
                        xs, ys = values[0::2], values[1::2]
                        rects.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    elif keyword == "VIARULE":
                        rule["VIARULE"] = tokens[index]
                        index += 1
                    elif keyword == "LAYERS":
                        rule["LAYERS"] = tokens[index:index + 3]
                        index += 3
                    elif keyword in ("CUTSIZE", "CUTSPACING", "ORIGIN"):
                        rule[keyword] = (int(tokens[index]), int(tokens[index + 1]))
                        index += 2
                    elif keyword in ("ENCLOSURE", "OFFSET"):
                        rule[keyword] = tuple(int(word) for word in tokens[index:index + 4])
                        index += 4
                    elif keyword == "ROWCOL":
                        rule["ROWCOL"] = (int(tokens[index]), int(tokens[index + 1]))
                        index += 2
                    elif keyword == "PATTERN":
                        index += 1
                    else:
                        raise ValueError
                if rule:
                    rects = generated_via(rule)
                metal = [rect for layer, rect in rects if layer in self.tech["routing"]]
                if not metal:
                    raise ValueError
                layers = [layer for layer, _ in rects if layer in self.tech["routing"]]
                self.vias[name] = (tuple(round(value) for value in bounding_box(metal)), layers)
            except (IndexError, ValueError, KeyError):
                self.fail(number, f"cannot read via '{' '.join(tokens[:4])} ...'")

    def read_ndrs(self, lines, section):
        start, end, _ = section
        for number, tokens in statements(lines, start, end, self.path):
            try:
                widths = {}
                for index, token in enumerate(tokens):
                    if token == "LAYER" and tokens[index + 2] == "WIDTH":
                        widths[tokens[index + 1]] = int(tokens[index + 3])
                self.ndrs[tokens[1]] = widths
            except (IndexError, ValueError):
                self.fail(number, f"cannot read rule '{' '.join(tokens[:2])}'")

    def read_pins(self, lines, section):
        start, end, count = section
        for number, tokens in statements(lines, start, end, self.path):
            try:
                if tokens[0] != "-":
                    raise ValueError
                self.pin_count += 1
                name = tokens[1]
                net = name
                special = False
                ports = [[[], None]]
                index = 2
                while index < len(tokens):
                    if tokens[index] != "+":
                        index += 1
                        continue
                    keyword = tokens[index + 1]
                    index += 2
                    shapes, _ = ports[-1]
                    if keyword == "NET":
                        net = tokens[index]
                    elif keyword == "SPECIAL":
                        special = True
                    elif keyword == "PORT":
                        if ports[-1][0] or ports[-1][1]:
                            ports.append([[], None])
                    elif keyword in ("LAYER", "POLYGON"):
                        layer = tokens[index]
                        index += 1
                        values = []
                        while index < len(tokens) and tokens[index] != "+":
                            if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                                index += 2
                                continue
                            if tokens[index] not in ("(", ")"):
                                values.append(int(tokens[index]))
                            index += 1
                        xs, ys = values[0::2], values[1::2]
                        shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                    elif keyword == "VIA":
                        via = tokens[index]
                        index += 1
                        if tokens[index] == "MASK":
                            index += 2
                        (x, y, _), index = point(tokens, index, None)
                        rect, layers = self.via_shape(via, number)
                        shapes.append((layers[-1] if layers else via,
                                       (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
                    elif keyword in ("PLACED", "FIXED", "COVER"):
                        (x, y, _), index = point(tokens, index, None)
                        if tokens[index] not in ORIENTATIONS:
                            raise ValueError
                        ports[-1][1] = (x, y, tokens[index])
                if special:
                    continue

                # an unplaced port has no position, so it gives no stub
                for shapes, placement in ports:
                    if placement is None:
                        continue
                    x, y, orientation = placement
                    for layer, rect in shapes:
                        x0, y0, x1, y1 = transform(rect, orientation)
                        self.pins[net].append((name, layer, (x0 + x, y0 + y, x1 + x, y1 + y)))
            except (IndexError, ValueError):
                self.fail(number, f"cannot read pin '{' '.join(tokens[:6])} ...'")
        if count is not None and count != self.pin_count:
            self.fail(start, f"PINS says {count} pins, but {self.pin_count} were read")

    def read_nets(self, lines, section, on_shape):
        start, end, count = section
        widths = {layer: round(width * self.units) for layer, width in self.tech["widths"].items()}
        for number, tokens in statements(lines, start, end, self.path):
            if not tokens or tokens[0] != "-" or len(tokens) < 2:
                self.fail(number, f"cannot read net '{' '.join(tokens[:4])}'")
            net = len(self.net_names)
            self.net_names.append(tokens[1])
            rule = None
            wired = False
            index = 2
            try:
                # the rule may follow the wiring that it widens
                if "NONDEFAULTRULE" in tokens:
                    name = tokens[tokens.index("NONDEFAULTRULE") + 1]
                    rule = self.ndrs.get(name)
                    if rule is None:
                        self.fail(number, f"net {tokens[1]} names the rule {name}, which is not defined")
                while index < len(tokens):
                    if tokens[index] != "+":
                        index += 1
                        continue
                    keyword = tokens[index + 1]
                    index += 2
                    if keyword in ROUTING_KEYWORDS:
                        index = self.read_wiring(tokens, index, net, rule, widths, on_shape, number)
                        wired = True
                    elif keyword in ("SUBNET", "VPIN"):
                        self.fail(number, f"net {tokens[1]} has a {keyword}, which this check does not read")
            except (IndexError, ValueError, KeyError):
                self.fail(number, f"cannot read the wiring of net {tokens[1]}")
            if not wired:
                self.nets_without_wires += 1
        if count is not None and count != len(self.net_names):
            self.fail(start, f"NETS says {count} nets, but {len(self.net_names)} were read")
        if not self.segments and not self.via_count:
            self.fail(start, "no net has wires, so this is not a routed DEF")

    def read_wiring(self, tokens, index, net, rule, widths, on_shape, number):
        layer = None
        previous = None
        taper = False
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                return index
            if layer is None or token == "NEW":
                if token == "NEW":
                    index += 1
                layer = tokens[index]
                if layer not in widths:
                    self.fail(number, f"net {self.net_names[net]} is routed on {layer}, not a routing layer of the LEF")
                previous = None
                taper = False
                index += 1
                continue
            width = widths[layer] if taper or rule is None else rule.get(layer, widths[layer])
            if token == "(" or token == "VIRTUAL":
                virtual = token == "VIRTUAL"
                here, index = point(tokens, index + 1 if virtual else index, previous)
                if previous is not None and not virtual:
                    self.add_segment(previous, here, width, layer, net, on_shape)
                previous = here
            elif token == "RECT":
                if previous is None:
                    raise ValueError
                dx0, dy0, dx1, dy1 = (int(word) for word in tokens[index + 2:index + 6])
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise ValueError
                x, y = previous[0], previous[1]
                self.patches += 1
                on_shape(net, "patch", layer, (x + dx0, y + dy0, x + dx1, y + dy1))
                index += 7
            elif token == "TAPER":
                taper = True
                index += 1
            elif token == "TAPERRULE":
                rule = self.ndrs.get(tokens[index + 1])
                if rule is None:
                    self.fail(number, f"taper rule {tokens[index + 1]} is not defined")
                index += 2
            elif token in ("MASK", "STYLE"):
                index += 2
            else:
                if previous is None:
                    raise ValueError
                rect, layers = self.via_shape(token, number)
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    rect = transform(rect, tokens[index])
                    index += 1
                x, y = previous[0], previous[1]
                self.via_count += 1
                on_shape(net, "via", token, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
                if len(layers) == 2 and layer in layers:
                    layer = layers[1] if layer == layers[0] else layers[0]
        return index

    def add_segment(self, start, end, width, layer, net, on_shape):
        half = width // 2 if width % 2 == 0 else width / 2
        (x0, y0, extension0), (x1, y1, extension1) = start, end
        extension0 = half if extension0 is None else extension0
        extension1 = half if extension1 is None else extension1
        if (x0, y0) > (x1, y1):
            x0, y0, extension0, x1, y1, extension1 = x1, y1, extension1, x0, y0, extension0
        if y0 == y1:
            rect = (x0 - extension0, y0 - half, x1 + extension1, y0 + half)
        elif x0 == x1:
            rect = (x0 - half, y0 - extension0, x0 + half, y1 + extension1)
        else:
            rect = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        self.segments += 1
        self.wire_length += abs(x1 - x0) + abs(y1 - y0)
        on_shape(net, "wire", layer, rect)


# Band

class Band:
    def __init__(self, width, stub):
        self.width_um = width
        self.stub_um = stub
        self.inside = []
        self.nearest = {edge: None for edge in EDGES}

    def start(self, die, units):
        self.die = die
        self.width = self.width_um * units
        self.stub = self.stub_um * units

    def distances(self, rect):
        x0, y0, x1, y1 = rect
        west, south, east, north = self.die
        return (x0 - west, east - x1, y0 - south, north - y1)

    def add(self, net, kind, label, rect):
        distances = self.distances(rect)
        inside = False
        for edge, distance in zip(EDGES, distances):
            if distance < self.width:
                inside = True
                continue
            best = self.nearest[edge]
            if best is None or distance < best[0]:
                self.nearest[edge] = (distance, net, label)
        if inside:
            self.inside.append((net, kind, label, rect, distances))


def counted(number, noun, plural=None):
    return f"{number} {noun}" if number == 1 else f"{number} {plural or noun + 's'}"


def along(rect, edge):
    return (rect[1], rect[3]) if edge in ("west", "east") else (rect[0], rect[2])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for layer widths and via sizes")
    parser.add_argument("--band", type=float, required=True, help="width of the band along the outline (um)")
    parser.add_argument("--stub", type=float, default=1.0,
                        help="how far along the edge past its pin's shape a stub of the pin's net may run (um)")
    parser.add_argument("--report", help="where to write every shape inside the band")
    parser.add_argument("--worst", type=int, default=10, help="nets listed in the summary")
    parser.add_argument("--pending", help="pending list: a row 'LEVEL:outline-band:NET reason' lets that net's shapes stand open")
    parser.add_argument("--level", default="dedisp_tile", help="the level's name in the pending list")
    options = parser.parse_args()

    # Open items: each listed net's shapes are reported as pending, and a listed net with no shape
    # in the band fails, since its row must then go.
    pending = {}
    if options.pending:
        try:
            for line in Path(options.pending).read_text().splitlines():
                words = line.split(maxsplit=1)
                if words and not line.startswith("#") and words[0].startswith(f"{options.level}:outline-band:"):
                    pending[words[0].split(":", 2)[2]] = words[1] if len(words) > 1 else ""
        except OSError as error:
            print(f"OUTLINE BAND ERROR: {options.pending}: {error.strerror}")
            return 2

    band = Band(options.band, options.stub)
    try:
        tech = read_lef(options.lef)
        design = Design(options.def_path, tech)
        design.read(band)
    except InputError as error:
        message = f"OUTLINE BAND ERROR: {error}"
        print(message)
        if options.report:
            try:
                with open(options.report, "w") as handle:
                    handle.write(message + "\n")
            except OSError:
                pass
        return 2
    units = design.units

    # stubs and violations per edge
    counts = {edge: collections.Counter() for edge in EDGES}
    violations = []
    stubs = []
    for net, kind, label, rect, distances in band.inside:
        name = design.net_names[net]
        failed = []
        for edge, distance in zip(EDGES, distances):
            if distance >= band.width:
                continue
            counts[edge]["inside"] += 1
            low, high = along(rect, edge)
            pin = None
            for pin_name, _, pin_rect in design.pins.get(name, ()):
                if band.distances(pin_rect)[EDGES.index(edge)] >= band.width:
                    continue
                pin_low, pin_high = along(pin_rect, edge)
                if low >= pin_low - band.stub and high <= pin_high + band.stub:
                    pin = pin_name
                    break
            if pin is not None:
                counts[edge]["stubs"] += 1
                stubs.append((name, pin, kind, label, edge, distance, rect))
                continue
            failed.append((edge, distance))
            counts[edge]["violations"] += 1
            best = band.nearest[edge]
            if best is None or distance < best[0]:
                band.nearest[edge] = (distance, net, label)
        if failed:
            failed.sort(key=lambda item: item[1])
            violations.append((failed[0][1], name, kind, label, [edge for edge, _ in failed], rect))

    # summary
    width, height = ((design.die[2] - design.die[0]) / units, (design.die[3] - design.die[1]) / units)
    pin_nets = len(design.pins)
    lines = [f"outline band of {design.name}: die {width:.2f} x {height:.2f} um, "
             f"band {options.band:.2f} um, stub allowance {options.stub:.2f} um",
             f"read {counted(len(design.net_names), 'net')}: {counted(design.segments, 'wire segment')}, "
             f"{counted(design.via_count, 'via')}, {counted(design.patches, 'patch', 'patches')}, "
             f"{design.wire_length / units:.0f} um of wire, {counted(pin_nets, 'signal pin net')}, "
             f"{counted(design.nets_without_wires, 'net')} without wires",
             f"not checked: {counted(len(design.special_nets), 'special net')} "
             f"({' '.join(design.special_nets[:6])}), the supply straps"]
    by_net = collections.defaultdict(list)
    for violation in violations:
        by_net[violation[1]].append(violation)
    for edge in EDGES:
        count = counts[edge]
        nets = len({name for _, name, _, _, edges, _ in violations if edge in edges})
        lines.append(f"{edge}: {counted(count['inside'], 'shape')} inside the band, "
                     f"{counted(count['stubs'], 'pin stub')}, {counted(count['violations'], 'violation')} "
                     f"of {counted(nets, 'net')}")
    for edge in EDGES:
        best = band.nearest[edge]
        if best is None:
            lines.append(f"nearest wire to the {edge} edge: none")
        else:
            distance, net, label = best
            lines.append(f"nearest wire to the {edge} edge: net {design.net_names[net]}, {label}, "
                         f"{distance / units:.2f} um")

    # worst nets first by their run along the outline inside the band
    def run(name):
        return sum(high - low for *_, edges, rect in by_net[name] for low, high in [along(rect, edges[0])])

    worst = sorted(by_net, key=lambda name: (-run(name), min(by_net[name])[0], name))
    for name in worst[:options.worst]:
        shapes = by_net[name]
        closest = min(shapes)
        lines.append(f"inside the band: net {name}, {counted(len(shapes), 'shape')} along {run(name) / units:.1f} um, "
                     f"nearest {closest[3]} {closest[0] / units:.2f} um from the {closest[4][0]} edge")
    open_nets = sorted(name for name in by_net if name in pending)
    unlisted = sorted(name for name in by_net if name not in pending)
    stale = sorted(name for name in pending if name not in by_net)
    for name in open_nets:
        lines.append(f"pending: net {name}, {pending[name]}")
    for name in stale:
        lines.append(f"pending row without a shape in the band: net {name}")
    if unlisted or stale:
        edges = ", ".join(f"{edge} {counts[edge]['violations']}" for edge in EDGES if counts[edge]["violations"])
        lines.append(f"OUTLINE BAND FAIL: {counted(len(violations), 'shape')} of {counted(len(by_net), 'net')} "
                     f"inside the {options.band:.2f} um band ({edges})"
                     + (f", {counted(len(unlisted), 'net')} not pending" if options.pending else "")
                     + (f", {counted(len(stale), 'stale pending row')}" if stale else ""))
    elif violations:
        lines.append(f"OUTLINE BAND OPEN: {counted(len(violations), 'shape')} of {counted(len(open_nets), 'net')} "
                     f"inside the {options.band:.2f} um band, every one pending: {', '.join(open_nets)}")
    else:
        lines.append(f"OUTLINE BAND PASS: no signal wire inside the {options.band:.2f} um band, "
                     f"{counted(len(stubs), 'pin stub shape')}")
    print("\n".join(lines))

    if options.report:
        try:
            with open(options.report, "w") as handle:
                handle.write("\n".join(lines[:-1]) + "\n\n")
                handle.write("# shapes inside the band: distance (um), net, kind, layer or via, edges, box (um)\n")
                for distance, name, kind, label, edges, rect in sorted(violations):
                    box = " ".join(f"{value / units:.3f}" for value in rect)
                    handle.write(f"{distance / units:8.3f}  {name}  {kind}  {label}  {','.join(edges)}  ({box})\n")
                handle.write("\n# pin stubs: net, pin, kind, layer or via, edge, distance (um)\n")
                for name, pin, kind, label, edge, distance, rect in sorted(stubs):
                    handle.write(f"{name}  {pin}  {kind}  {label}  {edge}  {distance / units:.3f}\n")
                handle.write(lines[-1] + "\n")
        except OSError as error:
            print(f"OUTLINE BAND ERROR: {options.report}: {error.strerror}")
            return 2
    return 1 if unlisted or stale else 0


if __name__ == "__main__":
    sys.exit(main())
