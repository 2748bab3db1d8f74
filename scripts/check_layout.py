#!/usr/bin/env python3
"""Holds a dwb layout stage (DEF and reports) to the specification's floorplan, layer, Vt, clock and loop targets."""

import argparse
import glob
import os
import re
import sys

# Outline and utilization
STARTING_UTILIZATION = 0.63
STARTING_TOLERANCE = 0.01
UTILIZATION_CEILING = 0.80
ASPECT_TOLERANCE = 0.05

# Macros and pins
MACROS = {"fakeram_256x64": 11, "fakeregfile_128x64": 4}
PIN_TABLE = (
    ("west", re.compile(r"s_axis_"), 259, {"M4", "M6"}),
    ("east", re.compile(r"m_axis_"), 260, {"M4", "M6"}),
    ("south", re.compile(r""), 120, {"M5"}),
)
SUPPLY_NETS = {"VDD", "VSS"}
SUPPLY_LAYER = "M9"
SPREAD_SHARE = 0.9

# Threshold voltages
SLVT_CEILING = 0.25
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Routing layers
SIGNAL_TOP_LAYER = "M7"
M7_PERIOD_TRACKS = 192
M7_RESERVED_TRACKS = 64

# Clock trees, in ps
# A group's skew is its farthest clock pin from the mean latency of all
# registers of its clock. The insertion delay at a port register must fit in
# what the period leaves inside that port's external delay.
# The tree's own targets are west and east port registers within PORT_SKEW
# of the mean, because the port budgets count from it, and every macro clock
# pin within MACRO_WINDOW of it. The macros hang one buffer below the
# registers' branch points and come after the mean. Later than the window,
# the register files' read into the accumulator loses its setup margin at
# SS. Earlier, the macros have most likely left the register tree.
CLOCK_PERIODS = {"core_clk": 909.0, "apb_clk": 10000.0}
SETUP_UNCERTAINTY = 27.0
PORT_SKEW = 20.0
MACRO_WINDOW = (-20.0, 60.0)
SKEW_CHECKED_CLOCKS = {"core_clk"}
PORT_REGISTERS = {
    "west input registers": ("core_clk", 410.0),
    "west output registers": ("core_clk", 410.0),
    "east input registers": ("core_clk", 360.0),
    "east output registers": ("core_clk", 360.0),
    "APB input registers": ("apb_clk", 4000.0),
    "APB output registers": ("apb_clk", 4000.0),
}
CLOCK_GROUPS = {
    "core_clk": ["west input registers", "west output registers", "east input registers",
                 "east output registers", "macros"],
    "apb_clk": ["APB input registers", "APB output registers"],
}
CORNERS = ("ss", "ff")

# Accumulator forwarding loop
LOOP_BANKS = 4

# Checks by stage
STAGES = {
    "place": {"clocks": False, "wires": False},
    "cts": {"clocks": True, "wires": False},
    "groute": {"clocks": True, "wires": False},
    "route": {"clocks": True, "wires": True},
    "final": {"clocks": True, "wires": True},
    "eco": {"clocks": True, "wires": True},
}

# Via orientations as maps of (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class LayoutError(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text.rstrip())
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        return passed

    def fail(self, text):
        return self.check(False, text)

    def note(self, text):
        print("INFO " + text.rstrip())


def need_file(path):
    if not os.path.isfile(path):
        raise LayoutError(f"missing file {path}")
    return path


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise LayoutError(f"{where}: expected a number, read '{token}'") from None


# Flow settings

def read_settings(path):
    settings = {}
    with open(need_file(path)) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def setting(settings, name):
    if name not in settings:
        raise LayoutError(f"flow settings have no '{name}'")
    return settings[name]


# LEF

class Library:
    def __init__(self):
        self.sizes = {}
        self.classes = {}
        self.site = None
        self.layers = []
        self.routing = set()
        self.widths = {}
        self.vias = {}

    def above(self, layer):
        """Routing and cut layers above the given one."""
        if layer not in self.layers:
            raise LayoutError(f"technology LEF has no layer {layer}")
        return set(self.layers[self.layers.index(layer) + 1:])


LEF_BLOCKS = {"MACRO", "LAYER", "VIA", "SITE", "VIARULE", "UNITS", "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "SPACING"}


def read_lef(path, library):
    block = None
    via_layer = None
    with open(need_file(path)) as text:
        for line in text:
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            if block is None:
                if key in LEF_BLOCKS:
                    name = words[1] if len(words) > 1 and words[1] != ";" else key
                    block = (key, name)
                    via_layer = None
                    if key == "VIA":
                        library.vias[name] = {}
                continue
            kind, name = block
            if key == "END" and words[1:2] == [name]:
                block = None
            elif kind == "MACRO" and key == "CLASS" and name not in library.classes:
                library.classes[name] = " ".join(word for word in words[1:] if word != ";")
            elif kind == "MACRO" and key == "SIZE":
                library.sizes[name] = (float(words[1]), float(words[3]))
            elif kind == "SITE" and key == "SIZE":
                library.site = (float(words[1]), float(words[3]))
            elif kind == "LAYER" and key == "TYPE" and words[1] in ("ROUTING", "CUT") and name not in library.layers:
                library.layers.append(name)
                if words[1] == "ROUTING":
                    library.routing.add(name)
            elif kind == "LAYER" and key == "WIDTH" and len(words) == 3 and words[2] == ";" and name not in library.widths:
                library.widths[name] = float(words[1])
            elif kind == "VIA" and key == "LAYER":
                via_layer = words[1]
                library.vias[name].setdefault(via_layer, [])
            elif kind == "VIA" and key == "RECT" and via_layer:
                library.vias[name][via_layer].append(tuple(float(word) for word in words[1:5]))


def read_library(platform):
    lef_dir = os.path.join(platform, "lef")
    library = Library()
    cell_lefs = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    if not cell_lefs:
        raise LayoutError(f"no standard-cell LEF under {lef_dir}")
    read_lef(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"), library)
    for path in cell_lefs + [os.path.join(lef_dir, f"{macro}.lef") for macro in MACROS]:
        read_lef(path, library)
    if library.site is None or SIGNAL_TOP_LAYER not in library.widths:
        raise LayoutError(f"LEFs under {lef_dir} give no site or no {SIGNAL_TOP_LAYER} width")
    return library


def cell_kind(library, master):
    """macro, filler, tap or cell; fillers include decaps, since both are spacers."""
    kind = library.classes.get(master, "")
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE SPACER":
        return "filler"
    if kind == "CORE WELLTAP":
        return "tap"
    return "cell"


# DEF

class Lines:
    """Lines of a file, counted, so that a message can give the line."""

    def __init__(self, text):
        self.text = text
        self.number = 0

    def __iter__(self):
        return self

    def __next__(self):
        line = next(self.text)
        self.number += 1
        return line


class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = []
        self.pins = {}
        self.blockages = []
        self.rules = {}
        self.vias = {}
        self.routed_nets = 0
        self.m7_shapes = []
        self.unknown_vias = set()


def tokens_of(statement):
    return statement.replace(";", " ; ").split()


def read_def(path, library, routes=True):
    """Die, rows, tracks, components, pins, blockages and, with routes, the signal wires on M7 and above."""
    layout = Layout(path)
    need_file(path)
    sections = {
        "COMPONENTS": parse_component,
        "PINS": parse_pin,
        "BLOCKAGES": parse_blockage,
        "VIAS": parse_via,
        "NONDEFAULTRULES": parse_rule,
    }
    skipped = {"SPECIALNETS", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS"}
    headers = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY", "GCELLGRID"}
    ended = False
    with open(path) as text:
        lines = Lines(text)
        for line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            where = f"{path}:{lines.number}"
            if key in headers:
                continue
            if key == "UNITS":
                layout.dbu = number(words[3], where)
            elif key == "DIEAREA":
                values = [number(word, where) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(values) != 4:
                    raise LayoutError(f"{where}: die area is not one rectangle")
                layout.die = [value / layout.dbu for value in values]
            elif key == "ROW":
                parse_row(words, layout, where)
            elif key == "TRACKS":
                parse_tracks(words, layout, where)
            elif key in sections:
                read_section(lines, key, sections[key], layout, library, path)
            elif key == "NETS":
                if routes:
                    read_nets(lines, layout, library, path)
                else:
                    skip_section(lines, key)
            elif key in skipped:
                skip_section(lines, key)
            elif key == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
            else:
                raise LayoutError(f"{where}: unparsed line '{line.strip()[:60]}'")
    if not ended:
        raise LayoutError(f"{path} ends before END DESIGN")
    if layout.dbu is None or layout.die is None:
        raise LayoutError(f"{path} has no UNITS or DIEAREA")
    return layout


def skip_section(lines, key):
    for line in lines:
        if line.split()[:2] == ["END", key]:
            return
    raise LayoutError(f"section {key} has no END")


def read_section(lines, key, parse, layout, library, path):
    statement = []
    for line in lines:
        words = tokens_of(line)
        if words[:2] == ["END", key]:
            if statement:
                raise LayoutError(f"{path}: {key} ends inside a statement")
            return
        statement += words
        while ";" in statement:
            end = statement.index(";") + 1
            if statement[0] != "-":
                raise LayoutError(f"{path}: unparsed {key} statement '{' '.join(statement[:end])[:60]}'")
            parse(statement[:end], layout, library)
            statement = statement[end:]
    raise LayoutError(f"{path}: section {key} has no END")


def parse_row(words, layout, where):
    # ROW name site x y orientation DO nx BY ny STEP sx sy ;
    if len(words) < 13 or words[6] != "DO" or words[8] != "BY":
        raise LayoutError(f"{where}: unparsed row")
    layout.rows.append((number(words[3], where) / layout.dbu, number(words[4], where) / layout.dbu,
                        int(words[7]), int(words[9])))


def parse_tracks(words, layout, where):
    # TRACKS X start DO count STEP step [MASK n [SAMEMASK]] LAYER name ... ;
    if len(words) < 9 or words[3] != "DO" or words[5] != "STEP" or "LAYER" not in words:
        raise LayoutError(f"{where}: unparsed tracks")
    start, count, step = int(words[2]), int(words[4]), int(words[6])
    for layer in words[words.index("LAYER") + 1:]:
        if layer != ";":
            layout.tracks.setdefault((words[1], layer), (start, count, step))


def read_point(statement, index):
    """( x y ) at index; returns the two values as strings and the next index."""
    if statement[index] != "(" or statement[index + 3] != ")":
        raise LayoutError(f"unparsed point in '{' '.join(statement)[:80]}'")
    return statement[index + 1], statement[index + 2], index + 4


def parse_component(statement, layout, library):
    name, master = statement[1], statement[2]
    place = None
    orientation = None
    index = 3
    while statement[index] != ";":
        if statement[index] != "+":
            raise LayoutError(f"unparsed component {name}")
        key = statement[index + 1]
        index += 2
        if key in ("PLACED", "FIXED", "COVER"):
            x, y, index = read_point(statement, index)
            place = (float(x) / layout.dbu, float(y) / layout.dbu)
            orientation = statement[index]
            index += 1
        elif key == "UNPLACED":
            pass
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 1
        elif key == "HALO":
            index += 5 if statement[index] == "SOFT" else 4
        else:
            raise LayoutError(f"component {name}: unparsed key {key}")
    layout.components.append((name, master, place, orientation))


def parse_pin(statement, layout, library):
    name = statement[1].replace("\\", "")
    pin = {"net": name, "use": "SIGNAL", "layers": [], "locations": []}
    index = 2
    while statement[index] != ";":
        if statement[index] != "+":
            raise LayoutError(f"unparsed pin {name}")
        key = statement[index + 1]
        index += 2
        if key == "NET":
            pin["net"] = statement[index].replace("\\", "")
            index += 1
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = statement[index]
            index += 1
        elif key in ("SPECIAL", "PORT"):
            pass
        elif key == "LAYER":
            pin["layers"].append(statement[index])
            index += 1
            while statement[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            _, _, index = read_point(statement, index)
            _, _, index = read_point(statement, index)
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y, index = read_point(statement, index)
            pin["locations"].append((float(x) / layout.dbu, float(y) / layout.dbu))
            index += 1
        else:
            raise LayoutError(f"pin {name}: unparsed key {key}")
    layout.pins[name] = pin


def parse_blockage(statement, layout, library):
    blockage = {"kind": statement[1], "layer": None, "soft": False, "boxes": []}
    index = 2
    if statement[1] == "LAYER":
        blockage["layer"] = statement[2]
        index = 3
    elif statement[1] != "PLACEMENT":
        raise LayoutError(f"unparsed blockage '{' '.join(statement)[:60]}'")
    while statement[index] != ";":
        token = statement[index]
        if token == "+":
            key = statement[index + 1]
            index += 2
            if key == "SOFT":
                blockage["soft"] = True
            elif key in ("PARTIAL", "COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                index += 1
            elif key not in ("PUSHDOWN", "SLOTS", "FILLS", "EXCEPTPGNET"):
                raise LayoutError(f"blockage: unparsed key {key}")
        elif token == "RECT":
            x0, y0, index = read_point(statement, index + 1)
            x1, y1, index = read_point(statement, index)
            blockage["boxes"].append([float(value) / layout.dbu for value in (x0, y0, x1, y1)])
        else:
            raise LayoutError(f"unparsed blockage '{' '.join(statement)[:60]}'")
    layout.blockages.append(blockage)


def parse_via(statement, layout, library):
    """Vias of the DEF, as rectangles by layer in database units; None where the form is not read."""
    name = statement[1]
    fields = {}
    rects = {}
    index = 2
    while statement[index] != ";":
        if statement[index] != "+":
            layout.vias[name] = None
            return
        key = statement[index + 1]
        index += 2
        if key == "RECT":
            layer = statement[index]
            x0, y0, index = read_point(statement, index + 1)
            x1, y1, index = read_point(statement, index)
            rects.setdefault(layer, []).append(tuple(float(value) for value in (x0, y0, x1, y1)))
            continue
        values = []
        while statement[index] not in ("+", ";"):
            values.append(statement[index])
            index += 1
        fields[key] = values
    if "VIARULE" in fields:
        try:
            bottom, cut, top = fields["LAYERS"]
            cut_x, cut_y = (float(value) for value in fields["CUTSIZE"])
            space_x, space_y = (float(value) for value in fields["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (float(value) for value in fields["ENCLOSURE"])
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (float(value) for value in fields.get("ORIGIN", ["0", "0"]))
            offsets = [float(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            layout.vias[name] = None
            return
        if "PATTERN" in fields:
            layout.vias[name] = None
            return
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        rects = {
            bottom: [(origin_x + offsets[0] - half_x - bottom_x, origin_y + offsets[1] - half_y - bottom_y,
                      origin_x + offsets[0] + half_x + bottom_x, origin_y + offsets[1] + half_y + bottom_y)],
            cut: [(origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)],
            top: [(origin_x + offsets[2] - half_x - top_x, origin_y + offsets[3] - half_y - top_y,
                   origin_x + offsets[2] + half_x + top_x, origin_y + offsets[3] + half_y + top_y)],
        }
    layout.vias[name] = rects


def parse_rule(statement, layout, library):
    name = statement[1]
    widths = {}
    for index, token in enumerate(statement):
        if token == "LAYER" and statement[index + 2] == "WIDTH":
            widths[statement[index + 1]] = float(statement[index + 3])
    layout.rules[name] = widths


# Wires of the NETS section

ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class NetReader:
    """Follows the routing of each net and keeps the metal that lies on M7 and above."""

    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.high = library.above(SIGNAL_TOP_LAYER)
        self.tracked = self.high | {SIGNAL_TOP_LAYER}
        self.lef_vias = {name: {layer: [tuple(value * layout.dbu for value in rect) for rect in rects]
                                for layer, rects in shapes.items()}
                         for name, shapes in library.vias.items()}
        self.state = "idle"
        self.net = None
        self.layer = None
        self.last = None

    def start_net(self, name):
        self.net = {"name": name, "use": "SIGNAL", "rule": None, "shapes": [], "routed": False}
        self.state = "header"

    def end_net(self):
        net = self.net
        if net["use"] not in ("POWER", "GROUND"):
            for layer, box in net["shapes"]:
                if layer == SIGNAL_TOP_LAYER:
                    self.layout.m7_shapes.append((net["name"], box))
        self.state = "idle"
        self.net = None

    def width(self, layer):
        rule = self.layout.rules.get(self.net["rule"] or "", {})
        if layer in rule:
            return rule[layer]
        if layer not in self.library.widths:
            raise LayoutError(f"net {self.net['name']}: no width for layer {layer}")
        return self.library.widths[layer] * self.layout.dbu

    def add_shape(self, layer, box):
        if layer in self.tracked:
            self.net["shapes"].append((layer, tuple(value / self.layout.dbu for value in box)))

    def add_segment(self, layer, start, end):
        if layer not in self.tracked:
            return
        (x0, y0, extension0), (x1, y1, extension1) = start, end
        half = self.width(layer) / 2
        extension0 = half if extension0 is None else extension0
        extension1 = half if extension1 is None else extension1
        if x0 == x1:
            low, high = (y0 - extension0, y1 + extension1) if y0 <= y1 else (y1 - extension1, y0 + extension0)
            self.add_shape(layer, (x0 - half, low, x0 + half, high))
        elif y0 == y1:
            low, high = (x0 - extension0, x1 + extension1) if x0 <= x1 else (x1 - extension1, x0 + extension0)
            self.add_shape(layer, (low, y0 - half, high, y0 + half))
        else:
            raise LayoutError(f"net {self.net['name']}: diagonal wire on {layer}")

    def add_via(self, name, point, orientation):
        shapes = self.layout.vias.get(name, self.lef_vias.get(name))
        if shapes is None:
            self.layout.unknown_vias.add(name)
            return None
        turn = ORIENTATIONS[orientation]
        x, y = point[0], point[1]
        for layer, rects in shapes.items():
            for x0, y0, x1, y1 in rects:
                (a0, b0), (a1, b1) = turn(x0, y0), turn(x1, y1)
                self.add_shape(layer, (x + min(a0, a1), y + min(b0, b1), x + max(a0, a1), y + max(b0, b1)))
        return shapes

    def feed(self, words):
        index = 0
        while index < len(words):
            token = words[index]
            if self.state == "idle":
                if token != "-" or index + 1 >= len(words):
                    raise LayoutError(f"unparsed net start '{' '.join(words)[:60]}'")
                self.start_net(words[index + 1])
                index += 2
            elif self.state == "header":
                index = self.header(words, index)
            elif self.state == "connection":
                if token == ")":
                    self.state = "header"
                index += 1
            elif self.state == "key":
                index = self.key(words, index)
            else:
                index = self.route(words, index)

    def header(self, words, index):
        token = words[index]
        if token == "(":
            self.state = "connection"
        elif token == "+":
            self.state = "key"
        elif token == ";":
            self.end_net()
        else:
            raise LayoutError(f"net {self.net['name']}: unparsed '{token}'")
        return index + 1

    def key(self, words, index):
        key = words[index]
        if key in ROUTE_KEYS:
            self.state = "layer"
            return index + 1
        if index + 1 >= len(words):
            raise LayoutError(f"net {self.net['name']}: key {key} without a value")
        value = words[index + 1]
        if key == "USE":
            self.net["use"] = value
        elif key == "NONDEFAULTRULE":
            self.net["rule"] = value
        elif key not in ("SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY"):
            raise LayoutError(f"net {self.net['name']}: unparsed key {key}")
        self.state = "header"
        return index + 2

    def route(self, words, index):
        token = words[index]
        if self.state == "layer":
            self.layer = token
            self.last = None
            self.state = "wire"
            if not self.net["routed"]:
                self.net["routed"] = True
                self.layout.routed_nets += 1
            return index + 1
        if token == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            if len(values) not in (2, 3):
                raise LayoutError(f"net {self.net['name']}: unparsed point")
            x = self.last[0] if values[0] == "*" and self.last else float(values[0])
            y = self.last[1] if values[1] == "*" and self.last else float(values[1])
            point = (x, y, float(values[2]) if len(values) == 3 else None)
            if self.last is not None:
                self.add_segment(self.layer, self.last, point)
            self.last = point
            return end + 1
        if token == "NEW":
            self.state = "layer"
            return index + 1
        if token == ";":
            self.end_net()
            return index + 1
        if token == "+":
            self.state = "key"
            return index + 1
        if token in ("MASK", "TAPERRULE"):
            return index + 2
        if token == "TAPER":
            return index + 1
        if token == "RECT":
            if self.last is None or words[index + 1] != "(" or words[index + 6] != ")":
                raise LayoutError(f"net {self.net['name']}: unparsed patch")
            dx0, dy0, dx1, dy1 = (float(value) for value in words[index + 2:index + 6])
            x, y = self.last[0], self.last[1]
            self.add_shape(self.layer, (x + dx0, y + dy0, x + dx1, y + dy1))
            return index + 7
        if token == "VIRTUAL":
            x, y, _ = read_point(words, index + 1)
            self.last = (float(x), float(y), None)
            return index + 5
        if token in ("STYLE", "SHAPE"):
            raise LayoutError(f"net {self.net['name']}: routing {token} is not read")
        if self.last is None:
            raise LayoutError(f"net {self.net['name']}: via {token} without a point")
        orientation = "N"
        index += 1
        if index < len(words) and words[index] in ORIENTATIONS:
            orientation = words[index]
            index += 1
        shapes = self.add_via(token, self.last, orientation)
        if shapes and self.layer in shapes:
            others = [layer for layer in shapes if layer != self.layer and layer in self.library.routing]
            if others:
                self.layer = others[-1]
        return index


def read_nets(lines, layout, library, path):
    reader = NetReader(layout, library)
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and words[1:2] == ["NETS"]:
            if reader.state != "idle":
                raise LayoutError(f"{path}: NETS ends inside net {reader.net['name']}")
            return
        reader.feed(words)
    raise LayoutError(f"{path}: NETS has no END")


# Synthesized netlist

def synthesized_area(path, library):
    """Standard-cell area of a structural Verilog netlist, taken through its hierarchy."""
    with open(need_file(path)) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.S)
    declarations = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, flags=re.S):
        contents = {}
        header_end = match.group(2).find(";")
        for statement in match.group(2)[header_end + 1:].split(";"):
            words = statement.split()
            if not words or words[0] in declarations:
                continue
            contents[words[0]] = contents.get(words[0], 0) + 1
        modules[match.group(1)] = contents
    if not modules:
        raise LayoutError(f"{path} holds no module")
    used = {name for contents in modules.values() for name in contents}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise LayoutError(f"{path}: expected one top module, found {' '.join(tops) or 'none'}")

    def area_of(module):
        cells = macros = 0.0
        for master, count in modules[module].items():
            if master in modules:
                sub_cells, sub_macros = area_of(master)
                cells += count * sub_cells
                macros += count * sub_macros
            elif master in library.sizes:
                width, height = library.sizes[master]
                if cell_kind(library, master) == "macro":
                    macros += count * width * height
                else:
                    cells += count * width * height
            else:
                raise LayoutError(f"{path}: unknown cell or statement '{master}'")
        return cells, macros

    return area_of(tops[0])


# Checks

def core_of(layout, settings):
    margin = float(setting(settings, "core_margin"))
    x0, y0, x1, y1 = layout.die
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check_starting_utilization(report, floorplan, synthesized, settings, library):
    core = core_of(floorplan, settings)
    cells, macros = synthesized
    utilization = (cells + macros) / area(core)
    report.check(abs(utilization - STARTING_UTILIZATION) <= STARTING_TOLERANCE,
                 f"starting utilization {100 * utilization:.1f}%: {cells:,.0f} um2 of synthesized cells and "
                 f"{macros:,.0f} um2 of macros in the {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core "
                 f"(target {100 * STARTING_UTILIZATION:.0f}% within {100 * STARTING_TOLERANCE:.0f} point)")
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    aspect = float(setting(settings, "aspect"))
    report.check(abs(ratio - aspect) <= ASPECT_TOLERANCE and ratio > 1,
                 f"aspect {ratio:.3f}, long side west to east (target {aspect} within {ASPECT_TOLERANCE})")


def check_outline(report, layout, floorplan):
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    planned = floorplan.die[2] - floorplan.die[0], floorplan.die[3] - floorplan.die[1]
    report.check(layout.die == floorplan.die,
                 f"die {width:.2f} x {height:.2f} um, as at the floorplan ({planned[0]:.2f} x {planned[1]:.2f} um)")


def check_cells(report, layout, settings, library):
    unplaced = [name for name, _, place, _ in layout.components if place is None]
    unknown = sorted({master for _, master, _, _ in layout.components if master not in library.sizes})
    report.check(not unplaced, f"unplaced instances {len(unplaced)} (limit 0) {' '.join(unplaced[:3])}")
    report.check(not unknown, f"masters without a LEF {len(unknown)} (limit 0) {' '.join(unknown[:3])}")
    if unknown:
        raise LayoutError("utilization and Vt mix need every master's LEF")

    # Utilization
    totals = {"macro": 0.0, "filler": 0.0, "tap": 0.0, "cell": 0.0}
    counts = {"cell": 0, "slvt": 0}
    no_vt = set()
    for _, master, _, _ in layout.components:
        kind = cell_kind(library, master)
        width, height = library.sizes[master]
        totals[kind] += width * height
        if kind == "cell":
            counts["cell"] += 1
            vt = VT_SUFFIX.search(master)
            if vt is None:
                no_vt.add(master)
            elif vt.group(1) == "SL":
                counts["slvt"] += 1
    core = core_of(layout, settings)
    site_width, site_height = library.site
    rows = sum(count_x * site_width * count_y * site_height for _, _, count_x, count_y in layout.rows)
    utilization = (totals["cell"] + totals["macro"]) / area(core)
    density = totals["cell"] / rows if rows else float("inf")
    report.check(utilization <= UTILIZATION_CEILING,
                 f"utilization {100 * utilization:.1f}%: {totals['cell']:,.0f} um2 of cells (no fillers or taps) "
                 f"and {totals['macro']:,.0f} um2 of macros over the core, cells fill {100 * density:.1f}% of the "
                 f"{rows:,.0f} um2 of rows beside the macros (at most {100 * UTILIZATION_CEILING:.0f}%)")

    # Threshold voltages
    share = counts["slvt"] / counts["cell"] if counts["cell"] else 1.0
    unread = f" no Vt in {' '.join(sorted(no_vt)[:3])}" if no_vt else ""
    report.check(not no_vt and counts["cell"] > 0 and share <= SLVT_CEILING,
                 f"SLVT share {100 * share:.1f}%: {counts['slvt']:,} of {counts['cell']:,} standard-cell instances "
                 f"(no fillers or taps; at most {100 * SLVT_CEILING:.0f}%){unread}")


def check_macros(report, layout, settings, library):
    macros = [component for component in layout.components if component[1] in MACROS]
    counts = {master: sum(1 for component in macros if component[1] == master) for master in MACROS}
    report.check(counts == MACROS, "macros " + ", ".join(f"{counts[master]} {master}" for master in MACROS)
                 + " (specification " + ", ".join(f"{count} {master}" for master, count in MACROS.items()) + ")")
    core = core_of(layout, settings)
    band_top = core[1] + float(setting(settings, "south_band"))
    boxes = []
    wrong = []
    for name, master, place, orientation in macros:
        if place is None:
            continue
        width, height = library.sizes[master]
        box = (place[0], place[1], place[0] + width, place[1] + height)
        boxes.append(box)
        inside = box[0] >= core[0] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        if orientation not in ("N", "FN") or not inside or box[1] < band_top - 1e-6:
            wrong.append(f"{name} {orientation} at ({place[0]:.2f}, {place[1]:.2f})")
    report.check(not wrong, f"macros in N or FN inside the core above the south band: {len(wrong)} not (limit 0) "
                            f"{'; '.join(wrong[:3])}")

    # Keep-outs
    halo_x = float(setting(settings, "row_halo")) - 1e-3
    halo_y = float(setting(settings, "row_halo_vertical")) - 1e-3
    site_width, site_height = library.site
    intruding = 0
    for x, y, count_x, count_y in layout.rows:
        row = (x, y, x + count_x * site_width, y + count_y * site_height)
        for box in boxes:
            if row[0] < box[2] + halo_x and row[2] > box[0] - halo_x and row[1] < box[3] + halo_y and row[3] > box[1] - halo_y:
                intruding += 1
    report.check(bool(layout.rows) and intruding == 0, f"rows inside a macro halo {intruding} (limit 0, {len(layout.rows)} rows)")
    soft = [blockage for blockage in layout.blockages if blockage["kind"] == "PLACEMENT" and blockage["soft"]]
    report.check(len(soft) > 0, f"soft placement blockages in narrow gaps {len(soft)} (at least 1)")


def pin_edge(layout, location):
    x0, y0, x1, y1 = layout.die
    distances = {"west": location[0] - x0, "east": x1 - location[0], "south": location[1] - y0, "north": y1 - location[1]}
    edge = min(distances, key=distances.get)
    return edge, distances[edge]


def check_pins(report, layout):
    counts = {edge: 0 for edge, _, _, _ in PIN_TABLE}
    counts["north"] = 0
    wrong = []
    for name, pin in sorted(layout.pins.items()):
        if pin["net"] in SUPPLY_NETS:
            continue
        if not pin["locations"]:
            wrong.append(f"{name} unplaced")
            continue
        for wanted, pattern, _, layers in PIN_TABLE:
            if pattern.match(name):
                break
        edges = {pin_edge(layout, location) for location in pin["locations"]}
        for edge, distance in edges:
            counts[edge] += 1
            if edge != wanted or distance > 1.0 or not pin["layers"] or not set(pin["layers"]) <= layers:
                wrong.append(f"{name} on the {edge} edge ({distance:.2f} um in) on {'/'.join(pin['layers']) or 'no layer'}")
    for edge, pattern, count, layers in PIN_TABLE:
        report.check(counts[edge] == count,
                     f"{edge} pins {counts[edge]} (specification {count}, on {' and '.join(sorted(layers))})")
    report.check(counts["north"] == 0, f"north pins {counts['north']} (specification 0)")
    report.check(not wrong, f"pins off their edge or layers {len(wrong)} (limit 0) {'; '.join(wrong[:4])}")

    # Spread and supply pins
    edge_height = layout.die[3] - layout.die[1]
    west = [pin["locations"][0][1] for name, pin in layout.pins.items() if name.startswith("s_axis_") and pin["locations"]]
    spread = (max(west) - min(west)) / edge_height if west else 0.0
    report.check(spread >= SPREAD_SHARE,
                 f"input stream spread over {100 * spread:.0f}% of the west edge (at least {100 * SPREAD_SHARE:.0f}%)")
    for name in sorted(SUPPLY_NETS):
        supply = [pin for pin in layout.pins.values() if pin["net"] == name]
        report.check(bool(supply) and all(set(pin["layers"]) == {SUPPLY_LAYER} for pin in supply),
                     f"{name} pins on {SUPPLY_LAYER} only ({len(supply)} pins)")


def reserved_bands(layout, library):
    """Contiguous runs of M7 tracks that the M7 blockages cover, as (first, last) track indices."""
    if ("X", SIGNAL_TOP_LAYER) not in layout.tracks:
        raise LayoutError(f"{layout.path} has no vertical {SIGNAL_TOP_LAYER} tracks")
    start, count, step = layout.tracks[("X", SIGNAL_TOP_LAYER)]
    half = library.widths[SIGNAL_TOP_LAYER] * layout.dbu / 2
    die_y0, die_y1 = layout.die[1], layout.die[3]
    reserved = set()
    short = []
    for blockage in layout.blockages:
        if blockage["layer"] != SIGNAL_TOP_LAYER:
            continue
        for box in blockage["boxes"]:
            if box[1] > die_y0 + 1e-6 or box[3] < die_y1 - 1e-6:
                short.append(box)
            x0, x1 = box[0] * layout.dbu, box[2] * layout.dbu
            reserved.update(track for track in range(count)
                            if start + track * step + half > x0 and start + track * step - half < x1)
    bands = []
    for track in sorted(reserved):
        if bands and track == bands[-1][1] + 1:
            bands[-1][1] = track
        else:
            bands.append([track, track])
    return bands, reserved, short, (start, count, step)


def check_m7_bands(report, layout, library, settings):
    top = setting(settings, "signal_layers").split("-")[-1]
    report.check(top == SIGNAL_TOP_LAYER,
                 f"signal routing top layer in the flow settings {top} (specification {SIGNAL_TOP_LAYER})")
    bands, reserved, short, (start, count, step) = reserved_bands(layout, library)
    full = [band for band in bands if band[1] - band[0] + 1 == M7_RESERVED_TRACKS]
    expected = set()
    if full:
        phase = full[0][0] % M7_PERIOD_TRACKS
        expected = {track for track in range(count) if (track - phase) % M7_PERIOD_TRACKS < M7_RESERVED_TRACKS}
    odd = sorted(reserved ^ expected)
    report.check(bool(full) and not odd and not short,
                 f"M7 reservation: {len(reserved)} of {count} tracks in {len(bands)} full-height bands "
                 f"(specification {M7_RESERVED_TRACKS} of every {M7_PERIOD_TRACKS}, evenly spaced)"
                 f"{f'; track {odd[0]} differs, {len(odd)} in all' if odd else ''}"
                 f"{f'; {len(short)} blockages short of the die height' if short else ''}")
    return bands


def check_wires(report, layout, library, bands):
    start, count, step = layout.tracks[("X", SIGNAL_TOP_LAYER)]
    half = library.widths[SIGNAL_TOP_LAYER] / 2
    regions = [((start + first * step) / layout.dbu - half, (start + last * step) / layout.dbu + half) for first, last in bands]
    inside = []
    for net, box in layout.m7_shapes:
        for low, high in regions:
            if box[0] < high - 1e-6 and box[2] > low + 1e-6:
                inside.append(f"{net} at x {(box[0] + box[2]) / 2:.3f}")
                break
    report.check(layout.routed_nets > 0 and not inside,
                 f"signal shapes on reserved M7 tracks {len(inside)} (limit 0; {len(layout.m7_shapes)} M7 shapes "
                 f"in {layout.routed_nets:,} routed nets) {'; '.join(inside[:3])}")
    report.check(not layout.unknown_vias, f"signal vias of unknown shape {len(layout.unknown_vias)} (limit 0) "
                                          f"{' '.join(sorted(layout.unknown_vias)[:3])}")


# Reports

GROUP_LINE = re.compile(r"\s+(\w+)\s+(.+?)\s+(\d+) pins\s+min\s+(-?[\d.]+)\s+max\s+(-?[\d.]+)\s+"
                        r"(?:mean\s+(-?[\d.]+)|farthest from the mean\s+(-?[\d.]+))\s*$")


MACRO_PIN_LINE = re.compile(r"\s+(\w+)\s+macro pin\s+(\S+)\s+latency\s+(-?[\d.]+)\s+after the mean\s+([-+]?[\d.]+)\s*$")


def read_clocks(path):
    """Per corner and clock: the mean of all registers, and each group's latest latency and distance from it."""
    corners = {}
    corner = None
    with open(need_file(path)) as text:
        for number_of_line, line in enumerate(text, 1):
            if line.startswith("Clock "):
                break
            if not line.strip() or line.startswith("[INFO"):
                continue
            header = re.match(r"corner (\w+) \(", line)
            if header:
                corner = corners.setdefault(header.group(1), {})
                continue
            pin = MACRO_PIN_LINE.match(line)
            if corner is not None and pin:
                clock, name, _, after = pin.groups()
                corner.setdefault(clock, {}).setdefault("macro pins", {})[name] = float(after)
                continue
            empty = re.match(r"\s+(\w+)(?::\s+no register clock pin has a propagated latency|\s+(.+?)\s+none)\s*$", line)
            if corner is not None and empty:
                corner.setdefault(empty.group(1), {})[empty.group(2) or "all registers"] = None
                continue
            match = GROUP_LINE.match(line)
            if corner is None or not match:
                raise LayoutError(f"{path}:{number_of_line}: unparsed line '{line.strip()[:60]}'")
            clock, group, pins, low, high, mean, farthest = match.groups()
            values = {"pins": int(pins), "min": float(low), "max": float(high)}
            if mean is not None:
                values["mean"] = float(mean)
            else:
                values["farthest"] = float(farthest)
            corner.setdefault(clock, {})[group] = values
    return corners


def check_clocks(report, path):
    corners = read_clocks(path)
    for corner_name in CORNERS:
        if corner_name not in corners:
            raise LayoutError(f"{path} has no corner {corner_name}")
        for clock, groups in CLOCK_GROUPS.items():
            table = corners[corner_name].get(clock, {})
            period = CLOCK_PERIODS[clock]
            if table.get("all registers") is None:
                raise LayoutError(f"{path}: corner {corner_name} has no mean latency of {clock}")
            for group in groups:
                if group not in table:
                    raise LayoutError(f"{path}: corner {corner_name} has no line for {clock} {group}")
                values = table[group]
                if values is None:
                    report.fail(f"{clock} {group} at {corner_name.upper()}: no clock pin with a latency")
                    continue
                report.note(f"{clock} {group} at {corner_name.upper()}: {values['farthest']:.1f} ps from the mean "
                            f"clock latency, {values['min']:.1f} to {values['max']:.1f} ps")
                if group == "macros":
                    check_macro_pins(report, path, corner_name, clock, values, table.get("macro pins", {}))
                if group in PORT_REGISTERS and clock in SKEW_CHECKED_CLOCKS:
                    report.check(values["farthest"] <= PORT_SKEW,
                                 f"{clock} {group} at {corner_name.upper()}: skew {values['farthest']:.1f} ps from the "
                                 f"mean (at most {PORT_SKEW:.0f} ps)")
                if group in PORT_REGISTERS:
                    _, budget = PORT_REGISTERS[group]
                    inside = period - budget - SETUP_UNCERTAINTY
                    report.check(values["max"] < inside,
                                 f"{clock} {group} at {corner_name.upper()}: insertion delay {values['max']:.1f} ps "
                                 f"(less than the {inside:.0f} ps left inside the port budget)")


def check_macro_pins(report, path, corner_name, clock, group, pins):
    if len(pins) != group["pins"]:
        raise LayoutError(f"{path}: corner {corner_name} lists {len(pins)} macro clock pins of {clock}, "
                          f"its macros line counts {group['pins']}")
    low, high = MACRO_WINDOW
    outside = sorted(name for name, after in pins.items() if not low <= after <= high)
    earliest, latest = min(pins.values()), max(pins.values())
    latest_pin = max(pins, key=pins.get)
    text = (f"{clock} macros at {corner_name.upper()}: clock pins {earliest:+.1f} to {latest:+.1f} ps after the "
            f"registers' mean (window {low:+.0f} to {high:+.0f} ps), latest {latest_pin}")
    if outside:
        text += f"; outside: {', '.join(f'{name} {pins[name]:+.1f}' for name in outside)}"
    report.check(not outside, text)


LOOP_LINE = re.compile(r"bank (\d+): (\d+) S register bits, setup slack (-?[\d.]+) ps, hold slack (-?[\d.]+) ps\s*$")
LOOP_END_LINE = re.compile(r"bank (\d+) (setup|hold): from (\S+) to (\S+)\s*$")
LOOP_CHECKS = {"setup": "max", "hold": "min"}


def read_loop(path):
    """Setup and hold slack per bank, the banks whose path ends are named, and each worst path's corner and slack."""
    banks = {}
    ends = set()
    paths = {}
    kind = None
    with open(need_file(path)) as text:
        for number_of_line, line in enumerate(text, 1):
            if line.startswith("Startpoint:"):
                kind = "path"
                continue
            if kind is None:
                if not line.strip():
                    continue
                match = LOOP_LINE.match(line)
                if match:
                    banks[int(match.group(1))] = {"setup": float(match.group(3)), "hold": float(match.group(4))}
                    continue
                match = LOOP_END_LINE.match(line)
                if not match:
                    raise LayoutError(f"{path}:{number_of_line}: unparsed line '{line.strip()[:60]}'")
                ends.add((int(match.group(1)), match.group(2)))
                continue
            found = re.match(r"Path Type:\s+(max|min)", line)
            if found:
                kind = found.group(1)
                paths[kind] = {"corner": None, "slack": None}
            found = re.match(r"Corner:\s+(\w+)", line)
            if found and kind in paths:
                paths[kind]["corner"] = found.group(1)
            found = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
            if found and kind in paths:
                paths[kind]["slack"] = float(found.group(1))
    return banks, ends, paths


def check_loop(report, path, corner):
    banks, ends, paths = read_loop(path)
    if sorted(banks) != list(range(LOOP_BANKS)):
        raise LayoutError(f"{path}: banks {sorted(banks)} instead of 0 to {LOOP_BANKS - 1}")
    missing = [f"bank {bank} {check}" for bank in range(LOOP_BANKS) for check in LOOP_CHECKS if (bank, check) not in ends]
    if missing:
        raise LayoutError(f"{path}: no path ends for {', '.join(missing)}")
    for check, delay in LOOP_CHECKS.items():
        worst_path = paths.get(delay)
        if worst_path is None or worst_path["corner"] != corner or worst_path["slack"] is None:
            raise LayoutError(f"{path}: the worst {check} path's report is missing or not at corner {corner}")
        worst = min(banks, key=lambda bank: banks[bank][check])
        slack = banks[worst][check]
        if abs(worst_path["slack"] - slack) > 0.15:
            raise LayoutError(f"{path}: worst {check} path slack {worst_path['slack']} ps differs from bank {worst}'s "
                              f"{slack} ps")
        report.check(slack >= 0,
                     f"accumulator forwarding loop at {corner.upper()}: {check} slack {slack:.1f} ps, worst in bank "
                     f"{worst} of {LOOP_BANKS} (at least 0 ps; banks "
                     f"{', '.join(f'{banks[bank][check]:.1f}' for bank in sorted(banks))})")


# Runs

READ_ERRORS = (LayoutError, OSError, IndexError, KeyError, ValueError, RecursionError)


def guarded(report, what, step, *arguments):
    """Runs one group of checks; a missing input or an unread line fails the group and the rest go on."""
    try:
        return step(report, *arguments)
    except READ_ERRORS as problem:
        report.fail(f"{what}: {problem}")
        return None


def load(report, what, reader, *arguments):
    try:
        return reader(*arguments)
    except READ_ERRORS as problem:
        report.fail(f"{what}: {problem}")
        return None


def run_layout_checks(report, def_path, build, settings_path, platform, routes):
    settings = load(report, "flow settings", read_settings, settings_path)
    library = load(report, "LEFs", read_library, platform)
    if settings is None or library is None:
        return None, None
    layout = load(report, "layout", read_def, def_path, library, routes)
    floorplan = load(report, "floorplan", read_def, os.path.join(build, "floorplan", "dwb.def"), library, False)
    synthesized = load(report, "synthesized netlist", synthesized_area, os.path.join(build, "synth", "dwb.v"), library)
    if floorplan is not None and synthesized is not None:
        guarded(report, "starting utilization", check_starting_utilization, floorplan, synthesized, settings, library)
    if layout is None:
        return None, library
    if floorplan is not None:
        guarded(report, "outline", check_outline, layout, floorplan)
    guarded(report, "cells", check_cells, layout, settings, library)
    guarded(report, "macros", check_macros, layout, settings, library)
    guarded(report, "pins", check_pins, layout)
    bands = guarded(report, "M7 reservation", check_m7_bands, layout, library, settings)
    return (layout, bands), library


def finish(report):
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage_dir", nargs="?", default="build/dwb/eco", help="stage folder with dwb.def and reports/")
    parser.add_argument("--stage", choices=sorted(STAGES), help="checks of this stage (default: the folder's name)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args(argv)

    report = Report()
    stage_dir = os.path.normpath(args.stage_dir)
    stage = args.stage or os.path.basename(stage_dir)
    if stage not in STAGES:
        report.fail(f"stage '{stage}' unknown; give --stage ({', '.join(sorted(STAGES))})")
        return finish(report)
    applies = STAGES[stage]
    left_out = [what for what, key in (("clock trees", "clocks"), ("routed wires", "wires")) if not applies[key]]
    print(f"stage {stage} in {stage_dir}" + (f"; not checked before they exist: {', '.join(left_out)}" if left_out else ""))

    # Layout
    build = os.path.dirname(stage_dir)
    result, library = run_layout_checks(report, os.path.join(stage_dir, "dwb.def"), build, args.settings,
                                        args.platform, applies["wires"])
    if applies["wires"]:
        if result is None or result[1] is None:
            report.fail("routed wires: not checked without the layout and its M7 bands")
        else:
            guarded(report, "routed wires", check_wires, result[0], library, result[1])

    # Reports
    reports = os.path.join(stage_dir, "reports")
    if applies["clocks"]:
        guarded(report, "clock trees", check_clocks, os.path.join(reports, "clocks.rpt"))
    for corner in CORNERS:
        guarded(report, f"forwarding loop at {corner.upper()}", check_loop,
                os.path.join(reports, f"forwarding_loop_{corner}.rpt"), corner)
    return finish(report)


def main_floorplan(argv=None):
    """The placed design's subset: one DEF, its neighbouring floorplan and synthesis outputs, no reports."""
    parser = argparse.ArgumentParser(description="Holds a placed dwb layout (DEF) and the flow's settings "
                                                 "to the floorplan targets.")
    parser.add_argument("def_file", help="placed DEF of the block")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    args = parser.parse_args(argv)

    report = Report()
    build = os.path.dirname(os.path.dirname(os.path.abspath(args.def_file)))
    run_layout_checks(report, args.def_file, build, args.settings, args.platform, False)
    return finish(report)


if __name__ == "__main__":
    sys.exit(main())
