#!/usr/bin/env python3
"""Floorplan and scan rule check"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_RULES = ROOT / "scripts" / "floorplan_rules.toml"
DEFAULT_PLATFORM = ROOT / "build" / "platform" / "asap7"

CONFIG_NAMES = [
    "DESIGN_NAME", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "UTILIZATION_TARGET",
    "CORE_UTILIZATION", "PLACE_DENSITY", "DIE_AREA", "CORE_AREA", "CORE_SPACE",
    "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "MACRO_BLOCKAGE_HALO", "SCAN_CHAINS",
    "ADDITIONAL_LEFS",
]

# DEF orientations as matrices (x' = a x + b y, y' = c x + d y)
ORIENTS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
EDGES = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


class Unreadable(Exception):
    pass


def progress(message):
    print(message, file=sys.stderr, flush=True)


def clean(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def listing(items, limit=5):
    items = list(items)
    text = ", ".join(str(item) for item in items[:limit])
    if len(items) > limit:
        text += f" and {len(items) - limit} more"
    return text


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "es" if noun.endswith("s") else "s")


def turn(orient, vector):
    a, b, c, d = ORIENTS[orient]
    x, y = vector
    return (a * x + b * y, c * x + d * y)


def edge_of(vector):
    return next(name for name, direction in EDGES.items() if direction == vector)


def overlap(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]),
            min(first[2], second[2]), min(first[3], second[3]))


def area(rect):
    return max(0, rect[2] - rect[0]) * max(0, rect[3] - rect[1])


def subtract(rect, cut):
    """Parts of rect outside cut, as up to four rectangles."""
    inner = overlap(rect, cut)
    if area(inner) == 0:
        return [rect]
    x1, y1, x2, y2 = rect
    parts = [(x1, y1, x2, inner[1]), (x1, inner[3], x2, y2),
             (x1, inner[1], inner[0], inner[3]), (inner[2], inner[1], x2, inner[3])]
    return [part for part in parts if area(part) > 0]


# Tokens of a LEF or DEF file

TOKEN = re.compile(r'"[^"]*"|#[^\n]*|[^\s;]+|;')


class Tokens:
    def __init__(self, path):
        self.path = path
        try:
            self.text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        self.stream = TOKEN.finditer(self.text)
        self.ahead = None
        self.position = 0

    def peek(self):
        while self.ahead is None:
            match = next(self.stream, None)
            if match is None:
                return None
            if not match.group().startswith("#"):
                self.ahead = match
        return self.ahead.group()

    def next(self):
        token = self.peek()
        if token is None:
            raise Unreadable(f"{self.path}: unexpected end of file")
        self.position = self.ahead.start()
        self.ahead = None
        return token

    def fail(self, message):
        line = self.text.count("\n", 0, self.position) + 1
        raise Unreadable(f"{self.path}:{line}: {message}")

    def expect(self, value):
        token = self.next()
        if token != value:
            self.fail(f"expected '{value}', found '{token}'")

    def number(self):
        token = self.next()
        try:
            return float(token)
        except ValueError:
            self.fail(f"expected a number, found '{token}'")

    def statement(self):
        tokens = []
        while (token := self.next()) != ";":
            tokens.append(token)
        return tokens

    def skip_to_end(self, name):
        while True:
            if self.next() == "END" and self.peek() == name:
                self.next()
                return


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.subclass = ""
        self.width = 0.0
        self.height = 0.0
        self.origin = (0.0, 0.0)
        self.pins = {}

    def signal_edge(self):
        """Edge of the cell that holds every signal pin, or None."""
        edges = set()
        for pin in self.pins.values():
            if pin.use in ("POWER", "GROUND"):
                continue
            for _, x1, y1, x2, y2 in pin.shapes:
                x1, x2 = x1 + self.origin[0], x2 + self.origin[0]
                y1, y2 = y1 + self.origin[1], y2 + self.origin[1]
                gaps = {"west": x1, "east": self.width - x2, "south": y1, "north": self.height - y2}
                nearest = min(gaps, key=gaps.get)
                edges.add(nearest if gaps[nearest] < 1e-3 else "inside")
        return edges.pop() if len(edges) == 1 else None


class MasterPin:
    def __init__(self):
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


class Library:
    def __init__(self):
        self.layers = []
        self.sites = {}
        self.masters = {}
        self.vias = {}

    def read(self, path):
        tokens = Tokens(path)
        while tokens.peek() is not None:
            keyword = tokens.next()
            if keyword == "END":
                if tokens.next() != "LIBRARY":
                    tokens.fail("stray END")
                break
            if keyword == "LAYER":
                self.read_layer(tokens)
            elif keyword == "SITE":
                self.read_site(tokens)
            elif keyword == "MACRO":
                self.read_macro(tokens)
            elif keyword == "VIA":
                self.read_via(tokens)
            elif keyword in ("VIARULE", "NONDEFAULTRULE"):
                tokens.skip_to_end(tokens.next())
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                tokens.skip_to_end(keyword)
            elif keyword == "BEGINEXT":
                while tokens.next() != "ENDEXT":
                    pass
            else:
                tokens.statement()

    def read_layer(self, tokens):
        name = tokens.next()
        while True:
            keyword = tokens.next()
            if keyword == "END" and tokens.peek() == name:
                tokens.next()
                return
            rest = tokens.statement()
            if keyword == "TYPE" and rest == ["ROUTING"] and name not in self.layers:
                self.layers.append(name)

    def read_via(self, tokens):
        name = tokens.next()
        shapes = []
        layer = None
        while True:
            keyword = tokens.next()
            if keyword == "END" and tokens.peek() == name:
                tokens.next()
                break
            rest = tokens.statement()
            if rest and rest[0] == "MASK":
                rest = rest[2:]
            if keyword == "LAYER":
                layer = rest[0]
            elif keyword == "RECT":
                x1, y1, x2, y2 = map(float, rest[:4])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        self.vias[name] = shapes

    def read_site(self, tokens):
        name = tokens.next()
        while True:
            keyword = tokens.next()
            if keyword == "END" and tokens.peek() == name:
                tokens.next()
                return
            rest = tokens.statement()
            if keyword == "SIZE":
                self.sites[name] = (float(rest[0]), float(rest[2]))

    def read_macro(self, tokens):
        master = Master(tokens.next())
        while True:
            keyword = tokens.next()
            if keyword == "END":
                if tokens.next() != master.name:
                    tokens.fail(f"macro {master.name} ends badly")
                break
            if keyword == "PIN":
                self.read_pin(tokens, master)
            elif keyword in ("OBS", "DENSITY"):
                while tokens.next() != "END":
                    pass
            else:
                rest = tokens.statement()
                if keyword == "CLASS":
                    master.kind = rest[0]
                    master.subclass = rest[1] if len(rest) > 1 else ""
                elif keyword == "SIZE":
                    master.width, master.height = float(rest[0]), float(rest[2])
                elif keyword == "ORIGIN":
                    master.origin = (float(rest[0]), float(rest[1]))
        self.masters[master.name] = master

    def read_pin(self, tokens, master):
        name = tokens.next()
        pin = MasterPin()
        while True:
            keyword = tokens.next()
            if keyword == "END":
                if tokens.next() != name:
                    tokens.fail(f"pin {name} of {master.name} ends badly")
                break
            if keyword == "PORT":
                layer = None
                while (keyword := tokens.next()) != "END":
                    rest = tokens.statement()
                    if rest and rest[0] == "MASK":
                        rest = rest[2:]
                    if keyword == "LAYER":
                        layer = rest[0]
                    elif keyword == "RECT":
                        x1, y1, x2, y2 = map(float, rest[:4])
                        pin.shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    elif keyword == "POLYGON":
                        xs = [float(value) for value in rest[0::2]]
                        ys = [float(value) for value in rest[1::2]]
                        pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                continue
            rest = tokens.statement()
            if keyword == "DIRECTION":
                pin.direction = rest[0]
            elif keyword == "USE":
                pin.use = rest[0]
        master.pins[name] = pin


# DEF

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0
        self.y = 0
        self.orient = "N"
        self.box = None


class Port:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []


class Design:
    SIMPLE = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS",
              "GCELLGRID", "COMPONENTMASKSHIFT"}
    SKIPPED = {"PROPERTYDEFINITIONS", "STYLES", "NONDEFAULTRULES", "GROUPS", "FILLS", "SLOTS",
               "PINPROPERTIES", "SCANCHAINS"}

    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.blockages = []
        self.regions = {}
        self.supply_layers = defaultdict(set)
        self.nets = defaultdict(list)
        self.vias = {}
        self.special_shapes = []
        self.special_vias = []

    def read(self, path):
        tokens = Tokens(path)
        readers = {"COMPONENTS": self.read_component, "PINS": self.read_port,
                   "BLOCKAGES": self.read_blockage, "SPECIALNETS": self.read_special_net,
                   "NETS": self.read_net, "REGIONS": self.read_region, "VIAS": self.read_via}
        while True:
            keyword = tokens.next()
            if keyword == "END":
                tokens.expect("DESIGN")
                break
            if keyword in self.SIMPLE:
                tokens.statement()
            elif keyword == "DESIGN":
                self.name = tokens.statement()[0]
            elif keyword == "UNITS":
                rest = tokens.statement()
                if rest[:2] != ["DISTANCE", "MICRONS"]:
                    tokens.fail("UNITS without DISTANCE MICRONS")
                self.units = int(rest[2])
            elif keyword == "DIEAREA":
                points = self.points(tokens, tokens.statement())
                xs, ys = [x for x, _ in points], [y for _, y in points]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                self.rows.append(tokens.statement())
            elif keyword in self.SKIPPED:
                tokens.skip_to_end(keyword)
            elif keyword == "BEGINEXT":
                while tokens.next() != "ENDEXT":
                    pass
            elif keyword in readers:
                tokens.statement()
                while tokens.peek() == "-":
                    tokens.next()
                    readers[keyword](tokens)
                tokens.expect("END")
                tokens.expect(keyword)
            else:
                tokens.fail(f"unknown statement {keyword}")
        if self.units is None or self.die is None:
            raise Unreadable(f"{path}: no UNITS or DIEAREA")

    @staticmethod
    def points(tokens, words):
        points = []
        previous = None
        index = 0
        while index < len(words):
            if words[index] != "(":
                tokens.fail(f"expected a point, found '{words[index]}'")
            x, y = words[index + 1], words[index + 2]
            if words[index + 3] != ")":
                tokens.fail("point not closed")
            x = previous[0] if x == "*" else int(float(x))
            y = previous[1] if y == "*" else int(float(y))
            points.append((x, y))
            previous = (x, y)
            index += 4
        return points

    @staticmethod
    def point(tokens):
        tokens.expect("(")
        x, y = int(tokens.number()), int(tokens.number())
        tokens.expect(")")
        return x, y

    def rect(self, tokens):
        (x1, y1), (x2, y2) = self.point(tokens), self.point(tokens)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def read_component(self, tokens):
        name = clean(tokens.next())
        component = Component(name, tokens.next())
        while (token := tokens.next()) != ";":
            if token != "+":
                tokens.fail(f"unexpected '{token}' in component {name}")
            keyword = tokens.next()
            if keyword in ("PLACED", "FIXED", "COVER"):
                component.status = keyword
                component.x, component.y = self.point(tokens)
                component.orient = tokens.next()
                if component.orient not in ORIENTS:
                    tokens.fail(f"unknown orientation {component.orient}")
            elif keyword == "UNPLACED":
                component.status = keyword
            elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                tokens.next()
            elif keyword == "HALO":
                if tokens.peek() == "SOFT":
                    tokens.next()
                for _ in range(4):
                    tokens.number()
            elif keyword == "ROUTEHALO":
                tokens.number()
                tokens.next()
                tokens.next()
            elif keyword == "PROPERTY":
                while tokens.peek() not in ("+", ";"):
                    tokens.next()
            else:
                tokens.fail(f"unknown component option {keyword}")
        self.components[name] = component

    def read_port(self, tokens):
        port = Port(clean(tokens.next()))
        origin, orient, shapes = None, "N", []

        # Place the shapes of the last port statement
        def close():
            if origin is None:
                return
            for layer, (x1, y1, x2, y2) in shapes:
                corners = [turn(orient, (x, y)) for x, y in ((x1, y1), (x2, y2))]
                xs = [origin[0] + x for x, _ in corners]
                ys = [origin[1] + y for _, y in corners]
                port.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))

        while (token := tokens.next()) != ";":
            if token != "+":
                tokens.fail(f"unexpected '{token}' in pin {port.name}")
            keyword = tokens.next()
            if keyword == "NET":
                port.net = clean(tokens.next())
            elif keyword == "DIRECTION":
                port.direction = tokens.next()
            elif keyword == "USE":
                port.use = tokens.next()
            elif keyword == "SPECIAL":
                pass
            elif keyword in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                tokens.next()
            elif keyword == "PORT":
                close()
                origin, orient, shapes = None, "N", []
            elif keyword == "LAYER":
                layer = tokens.next()
                while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    tokens.next()
                    tokens.next()
                shapes.append((layer, self.rect(tokens)))
            elif keyword == "POLYGON":
                layer = tokens.next()
                words = []
                while tokens.peek() not in ("+", ";"):
                    words.append(tokens.next())
                while words and words[0] != "(":
                    words = words[2:]
                points = self.points(tokens, words)
                xs, ys = [x for x, _ in points], [y for _, y in points]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword == "VIA":
                while tokens.peek() not in ("+", ";"):
                    tokens.next()
            elif keyword in ("PLACED", "FIXED", "COVER"):
                origin = self.point(tokens)
                orient = tokens.next()
                if orient not in ORIENTS:
                    tokens.fail(f"unknown orientation {orient}")
            elif keyword.startswith("ANTENNA"):
                while tokens.peek() not in ("+", ";"):
                    tokens.next()
            else:
                tokens.fail(f"unknown pin option {keyword}")
        close()
        self.ports[port.name] = port

    def read_via(self, tokens):
        name = tokens.next()
        shapes = []
        rule = {}
        while (token := tokens.next()) != ";":
            if token != "+":
                tokens.fail(f"unexpected '{token}' in via {name}")
            keyword = tokens.next()
            if keyword == "RECT":
                layer = tokens.next()
                if tokens.peek() == "+":
                    tokens.next()
                    tokens.expect("MASK")
                    tokens.next()
                shapes.append((layer, self.rect(tokens)))
            elif keyword == "POLYGON":
                layer = tokens.next()
                words = []
                while tokens.peek() not in ("+", ";"):
                    words.append(tokens.next())
                while words and words[0] != "(":
                    words = words[2:]
                points = self.points(tokens, words)
                xs, ys = [x for x, _ in points], [y for _, y in points]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif keyword in ("VIARULE", "PATTERN"):
                rule[keyword] = tokens.next()
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[keyword] = (tokens.number(), tokens.number())
            elif keyword == "LAYERS":
                rule[keyword] = (tokens.next(), tokens.next(), tokens.next())
            elif keyword in ("ENCLOSURE", "OFFSET"):
                rule[keyword] = tuple(tokens.number() for _ in range(4))
            else:
                tokens.fail(f"unknown via option {keyword}")
        if "VIARULE" in rule:
            shapes += self.rule_via_shapes(tokens, name, rule)
        self.vias[name] = shapes

    @staticmethod
    def rule_via_shapes(tokens, name, rule):
        """Metal and cut boxes of a via that a via rule generates, about its origin."""
        missing = [key for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE") if key not in rule]
        if missing:
            tokens.fail(f"via {name} lacks {', '.join(missing)}")
        cut_x, cut_y = rule["CUTSIZE"]
        space_x, space_y = rule["CUTSPACING"]
        rows, columns = rule.get("ROWCOL", (1, 1))
        bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
        origin_x, origin_y = rule.get("ORIGIN", (0, 0))
        offsets = rule.get("OFFSET", (0, 0, 0, 0))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom, cut, top = rule["LAYERS"]

        # Place the cut array and each metal's enclosure about the origin
        def box(center_x, center_y, half_x, half_y):
            return (round(origin_x + center_x - half_x), round(origin_y + center_y - half_y),
                    round(origin_x + center_x + half_x), round(origin_y + center_y + half_y))

        return [(bottom, box(offsets[0], offsets[1], width / 2 + bottom_x, height / 2 + bottom_y)),
                (cut, box(0, 0, width / 2, height / 2)),
                (top, box(offsets[2], offsets[3], width / 2 + top_x, height / 2 + top_y))]

    def read_blockage(self, tokens):
        kind = tokens.next()
        if kind not in ("LAYER", "PLACEMENT"):
            tokens.fail(f"unknown blockage {kind}")
        if kind == "LAYER":
            tokens.next()
        rects = []
        while (token := tokens.next()) != ";":
            if token == "+":
                option = tokens.next()
                if option in ("SPACING", "DESIGNRULEWIDTH", "MASK", "PARTIAL", "COMPONENT"):
                    tokens.next()
                elif option not in ("SOFT", "PUSHDOWN", "SLOTS", "FILLS", "EXCEPTPGNET"):
                    tokens.fail(f"unknown blockage option {option}")
            elif token == "RECT":
                rects.append(self.rect(tokens))
            else:
                tokens.fail(f"unexpected '{token}' in a blockage")
        if kind == "PLACEMENT":
            self.blockages.extend(rects)

    def read_region(self, tokens):
        name = clean(tokens.next())
        boxes = []
        while tokens.peek() == "(":
            boxes.append(self.rect(tokens))
        while (token := tokens.next()) != ";":
            if token != "+":
                tokens.fail(f"unexpected '{token}' in region {name}")
            keyword = tokens.next()
            if keyword == "TYPE":
                tokens.next()
            elif keyword == "PROPERTY":
                while tokens.peek() not in ("+", ";"):
                    tokens.next()
            else:
                tokens.fail(f"unknown region option {keyword}")
        self.regions[name] = boxes

    def connections(self, tokens, net):
        while tokens.peek() == "(":
            tokens.next()
            component, pin = clean(tokens.next()), clean(tokens.next())
            if tokens.peek() == "+":
                tokens.next()
                tokens.expect("SYNTHESIZED")
            tokens.expect(")")
            if net is not None:
                self.nets[net].append((None if component == "PIN" else component, pin))

    # Options of nets and special nets by the count of their values; None
    # for those whose values run to the next option
    SPECIAL_OPTIONS = {"USE": 1, "SOURCE": 1, "VOLTAGE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1,
                       "ESTCAP": 1, "FIXEDBUMP": 0, "PROPERTY": None, "VIA": None}
    NET_OPTIONS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1, "ESTCAP": 1,
                   "FIXEDBUMP": 0, "FREQUENCY": 1, "NONDEFAULTRULE": 1, "XTALK": 1, "SHIELDNET": 1,
                   "PROPERTY": None, "VPIN": None, "SUBNET": None}
    WIRES = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}

    @staticmethod
    def option_values(tokens, count, known):
        if count is not None:
            for _ in range(count):
                tokens.next()
            return tokens.next()
        token = tokens.next()
        while token != ";" and not (token == "+" and tokens.peek() in known):
            token = tokens.next()
        return token

    def read_special_net(self, tokens):
        name = clean(tokens.next())
        self.connections(tokens, None)
        layers = self.supply_layers[name]
        known = self.SPECIAL_OPTIONS.keys() | self.WIRES | {"RECT", "POLYGON"}
        token = tokens.next()
        while token != ";":
            if token != "+":
                tokens.fail(f"unexpected '{token}' in special net {name}")
            keyword = tokens.next()
            if keyword in self.WIRES and keyword != "NOSHIELD":
                if keyword == "SHIELD":
                    tokens.next()
                token = self.special_wiring(tokens, name, layers)
            elif keyword == "RECT":
                layer = tokens.next()
                layers.add(layer)
                if tokens.peek() == "+":
                    tokens.next()
                    tokens.expect("MASK")
                    tokens.next()
                self.special_shapes.append((layer, self.rect(tokens)))
                token = tokens.next()
            elif keyword == "POLYGON":
                layer = tokens.next()
                layers.add(layer)
                words = []
                while tokens.peek() not in ("+", ";"):
                    words.append(tokens.next())
                while words and words[0] != "(":
                    words = words[2:]
                points = self.points(tokens, words)
                xs, ys = [x for x, _ in points], [y for _, y in points]
                self.special_shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                token = tokens.next()
            elif keyword in self.SPECIAL_OPTIONS:
                token = self.option_values(tokens, self.SPECIAL_OPTIONS[keyword], known)
            else:
                tokens.fail(f"unknown special net option {keyword}")

    def special_wiring(self, tokens, name, layers):
        """Read the paths of one wiring statement of a special net; return the token after it.

        A special wire's path ends flush with its last point, and a point
        may carry an extension of its own. A via stands at the point before it."""
        token = "NEW"
        while token == "NEW":
            layer = tokens.next()
            layers.add(layer)
            width = tokens.number()
            while tokens.peek() == "+":
                tokens.next()
                option = tokens.next()
                if option not in ("SHAPE", "STYLE", "MASK"):
                    tokens.fail(f"unexpected option {option} in the wiring of special net {name}")
                tokens.next()
            previous = None
            while True:
                token = tokens.next()
                if token == "(":
                    x, y = tokens.next(), tokens.next()
                    extension = 0.0
                    if tokens.peek() != ")":
                        extension = tokens.number()
                    tokens.expect(")")
                    point = (previous[0] if x == "*" else int(float(x)), previous[1] if y == "*" else int(float(y)),
                             extension)
                    if previous is not None:
                        self.special_shapes.append((layer, self.segment(tokens, previous, point, width)))
                    previous = point
                elif token in ("NEW", "+", ";"):
                    break
                else:
                    if previous is None:
                        tokens.fail(f"via {token} before any point in special net {name}")
                    repeat, step = (1, 1), (0, 0)
                    if tokens.peek() == "DO":
                        tokens.next()
                        columns = int(tokens.number())
                        tokens.expect("BY")
                        rows = int(tokens.number())
                        tokens.expect("STEP")
                        repeat, step = (columns, rows), (int(tokens.number()), int(tokens.number()))
                    for column in range(repeat[0]):
                        for row in range(repeat[1]):
                            self.special_vias.append((token, previous[0] + column * step[0],
                                                      previous[1] + row * step[1]))
        return token

    @staticmethod
    def segment(tokens, start, end, width):
        half = width / 2
        (x1, y1, start_extension), (x2, y2, end_extension) = start, end
        if x1 == x2:
            low, high = sorted(((y1, start_extension), (y2, end_extension)))
            return (round(x1 - half), round(low[0] - low[1]), round(x1 + half), round(high[0] + high[1]))
        if y1 == y2:
            low, high = sorted(((x1, start_extension), (x2, end_extension)))
            return (round(low[0] - low[1]), round(y1 - half), round(high[0] + high[1]), round(y1 + half))
        tokens.fail(f"diagonal special wire from {start[:2]} to {end[:2]}")

    def read_net(self, tokens):
        name = clean(tokens.next())
        if name == "MUSTJOIN":
            self.connections(tokens, None)
        else:
            self.nets.setdefault(name, [])
            self.connections(tokens, name)
        known = self.NET_OPTIONS.keys() | self.WIRES
        token = tokens.next()
        while token != ";":
            if token != "+":
                tokens.fail(f"unexpected '{token}' in net {name}")
            keyword = tokens.next()
            if keyword in self.WIRES and keyword != "SHIELD":
                token = self.option_values(tokens, None, known)
            elif keyword in self.NET_OPTIONS:
                token = self.option_values(tokens, self.NET_OPTIONS[keyword], known)
            else:
                tokens.fail(f"unknown net option {keyword}")

    def row_boxes(self, library):
        boxes = []
        for words in self.rows:
            try:
                site = library.sites[words[1]]
                x, y = int(float(words[2])), int(float(words[3]))
                columns, lines, step_x, step_y = 1, 1, 0, 0
                if "DO" in words:
                    at = words.index("DO")
                    columns, lines = int(words[at + 1]), int(words[at + 3])
                if "STEP" in words:
                    at = words.index("STEP")
                    step_x, step_y = int(float(words[at + 1])), int(float(words[at + 2]))
                if words[4] not in ORIENTS:
                    raise ValueError
            except (KeyError, IndexError, ValueError):
                raise Unreadable(f"cannot read ROW {' '.join(words)}")
            width = round(site[0] * self.units)
            height = round(site[1] * self.units)
            boxes.append((x, y, x + max(step_x * (columns - 1), 0) + width,
                          y + max(step_y * (lines - 1), 0) + height))
        return boxes


# Flow settings

def read_config(path, platform, extra=()):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    names = CONFIG_NAMES + [name for name in extra if name not in CONFIG_NAMES]
    lines = [f"include {path}"]
    lines += [f"$(info @{name}=$({name}))" for name in names]
    lines.append("all: ;")
    environment = {key: value for key, value in os.environ.items()
                   if key not in names and key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    try:
        result = subprocess.run(
            ["make", "--no-print-directory", "-s", "-f", "-", f"PLATFORM_DIR={platform}", "all"],
            input="\n".join(lines) + "\n", capture_output=True, text=True, cwd=ROOT,
            env=environment, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"{path}: make did not run ({error})")
    if result.returncode != 0:
        raise Unreadable(f"{path}: {result.stderr.strip()}")
    config = {}
    for line in result.stdout.splitlines():
        if line.startswith("@") and "=" in line:
            name, value = line[1:].split("=", 1)
            if value.strip():
                config[name] = value.strip()
    return config


def config_number(config, name):
    value = config.get(name)
    if value is None:
        return None
    try:
        return float(value)
    except ValueError:
        raise Unreadable(f"config: {name} = '{value}' is not a number")


# Spare plan and listing

PLAN_SETTINGS = {"spare_mix", "spare_flop", "spare_tie", "spare_tie_fanout", "spare_grid", "spare_dense",
                 "spare_clock", "spare_keep_out", "spare_port_edges", "spare_port_band"}
PLAN_OPTIONAL = {"spare_lattice_skip": [], "spare_clock_gate": []}
ENV_VALUE = re.compile(r"\$::env\((\w+)\)")
SOURCE_BESIDE = re.compile(r"file join \[file dirname \[info script\]\] ([\w.-]+)")
LISTING_HEADER = ["name", "master", "dont_touch", "status"]


def tcl_braced(text, at, where):
    """End of the braced word that opens at text[at], past its closing brace."""
    depth = 0
    while at < len(text):
        char = text[at]
        if char == "\\":
            at += 2
            continue
        depth += {"{": 1, "}": -1}.get(char, 0)
        at += 1
        if depth == 0:
            return at
    raise Unreadable(f"{where}: brace not closed")


def tcl_bracketed(text, at, where):
    depth = 0
    while at < len(text):
        depth += {"[": 1, "]": -1}.get(text[at], 0)
        at += 1
        if depth == 0:
            return at
    raise Unreadable(f"{where}: bracket not closed")


def tcl_commands(path):
    """Commands of a Tcl file as (line, words), each word a (kind, text) pair
    of kind brace, bracket or bare; quoted words are not read."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")

    def where(at):
        return f"{path}:{text.count(chr(10), 0, at) + 1}"

    commands, words, line, at = [], [], 0, 0
    while at < len(text):
        char = text[at]
        if char in "\n;":
            if words:
                commands.append((line, words))
                words = []
            at += 1
        elif char in " \t\r":
            at += 1
        elif text.startswith("\\\n", at):
            at += 2
        elif char == "#" and not words:
            end = text.find("\n", at)
            at = len(text) if end < 0 else end
        elif char == '"':
            raise Unreadable(f"{where(at)}: quoted words are not read, use braces")
        else:
            if not words:
                line = text.count("\n", 0, at) + 1
            if char == "{":
                end = tcl_braced(text, at, where(at))
                words.append(("brace", text[at + 1:end - 1]))
            elif char == "[":
                end = tcl_bracketed(text, at, where(at))
                words.append(("bracket", text[at + 1:end - 1]))
            else:
                end = at
                while end < len(text) and text[end] not in " \t\r\n;":
                    end += 1
                words.append(("bare", text[at:end]))
            if end < len(text) and text[end] not in " \t\r\n;":
                raise Unreadable(f"{where(end)}: extra characters after a word")
            at = end
    if words:
        commands.append((line, words))
    return commands


def tcl_list(text, where):
    items, at = [], 0
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at == len(text):
            return items
        if text[at] == "{":
            end = tcl_braced(text, at, where)
            items.append(text[at + 1:end - 1])
        else:
            end = at
            while end < len(text) and not text[end].isspace():
                end += 1
            item = text[at:end]
            if any(char in item for char in '\\"{}'):
                raise Unreadable(f"{where}: list item {item} needs braces")
            items.append(item)
        if end < len(text) and not text[end].isspace():
            raise Unreadable(f"{where}: extra characters after a list item")
        at = end


class SparePlan:
    """The settings of a level's spare plan, read from the plain set and
    source commands that it uses; a value may be $::env(NAME) of the
    level's config.mk."""

    def __init__(self, path):
        self.path = Path(path)
        self.files = []
        self.raw = {}
        self.read(self.path)
        missing = sorted(PLAN_SETTINGS - set(self.raw))
        if missing:
            raise Unreadable(f"{self.path}: sets no {', '.join(missing)}")

    def read(self, path):
        if path in self.files:
            raise Unreadable(f"{path}: sourced twice")
        self.files.append(path)
        for line, words in tcl_commands(path):
            where = f"{path}:{line}"
            kinds = [kind for kind, _ in words]
            command = words[0][1]
            if command == "source" and kinds == ["bare", "bracket"]:
                found = SOURCE_BESIDE.fullmatch(" ".join(words[1][1].split()).replace("[ ", "[").replace(" ]", "]"))
                if not found:
                    raise Unreadable(f"{where}: cannot follow source [{words[1][1]}]")
                self.read(path.parent / found.group(1))
            elif command == "set" and kinds[:2] == ["bare", "bare"] and len(words) == 3:
                name = words[1][1]
                if name not in PLAN_SETTINGS and name not in PLAN_OPTIONAL:
                    raise Unreadable(f"{where}: {name} is not a setting of a spare plan")
                kind, value = words[2]
                if kind == "brace":
                    self.raw[name] = ("list", tcl_list(value, where), where)
                elif kind == "bare" and ENV_VALUE.fullmatch(value):
                    self.raw[name] = ("env", ENV_VALUE.fullmatch(value).group(1), where)
                elif kind == "bare" and not any(char in value for char in '$[]\\"'):
                    self.raw[name] = ("word", value, where)
                else:
                    raise Unreadable(f"{where}: cannot read the value of {name}")
            else:
                raise Unreadable(f"{where}: cannot read '{' '.join(text for _, text in words)[:60]}'")

    def environment(self):
        return sorted({value for kind, value, _ in self.raw.values() if kind == "env"})

    def resolve(self, config, config_path):
        values = {}
        for name, (kind, value, where) in self.raw.items():
            if kind == "env":
                if value not in config:
                    raise Unreadable(f"{where}: $::env({value}) of {name} is not set in {config_path}")
                values[name] = (config[value].split(), where)
            elif kind == "word":
                values[name] = ([value], where)
            else:
                values[name] = (value, where)

        def words(name, count=None):
            items, where = values.get(name, (PLAN_OPTIONAL.get(name), None))
            if count is not None and len(items) != count:
                raise Unreadable(f"{where}: {name} takes {count} value{'s' if count > 1 else ''}, not {len(items)}")
            return items, where

        def number(name, text, where, kind=float, low=0):
            try:
                value = kind(text)
            except ValueError:
                value = None
            if value is None or value < low:
                raise Unreadable(f"{where}: {name} holds '{text}', not a number of at least {low}")
            return value

        items, where = words("spare_mix")
        if not items or len(items) % 2:
            raise Unreadable(f"{where}: spare_mix takes master and count pairs")
        self.mix = [(master, number("spare_mix", count, where, int, 1))
                    for master, count in zip(items[0::2], items[1::2])]
        self.flop = words("spare_flop", 1)[0][0]
        self.tie = words("spare_tie", 1)[0][0]
        self.clock = words("spare_clock", 1)[0][0]
        items, where = words("spare_clock_gate")
        if len(items) > 1:
            raise Unreadable(f"{where}: spare_clock_gate takes one instance")
        self.clock_gate = items[0] if items else None
        items, where = words("spare_tie_fanout", 1)
        self.fanout = number("spare_tie_fanout", items[0], where, int, 1)
        items, where = words("spare_grid", 2)
        self.grid = tuple(number("spare_grid", item, where, float, 1e-3) for item in items)
        items, where = words("spare_dense")
        if len(items) % 3:
            raise Unreadable(f"{where}: spare_dense takes label, pattern and count triples")
        self.dense = [(label, pattern, number("spare_dense", count, where, int, 1))
                      for label, pattern, count in zip(items[0::3], items[1::3], items[2::3])]
        self.keep_out = words("spare_keep_out")[0]
        items, where = words("spare_port_edges")
        strays = [item for item in items if item not in EDGES]
        if strays:
            raise Unreadable(f"{where}: spare_port_edges names {', '.join(strays)}, not an edge")
        self.port_edges = items
        items, where = words("spare_port_band", 1)
        self.port_band = number("spare_port_band", items[0], where)
        self.lattice_skip = words("spare_lattice_skip")[0]
        return self


def read_listing(path):
    """Spare cells of a level's listing, by name: master, dont_touch and status."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != LISTING_HEADER:
        raise Unreadable(f"{path}:1: the header is not {' '.join(LISTING_HEADER)}")
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(LISTING_HEADER) or fields[2] not in ("0", "1"):
            raise Unreadable(f"{path}:{number}: cannot read '{line[:60]}'")
        if fields[0] in cells:
            raise Unreadable(f"{path}:{number}: {fields[0]} is listed twice")
        cells[fields[0]] = (fields[1], fields[2] == "1", fields[3])
    return cells


# Netlist views for the scan rules

class Netlist:
    def __init__(self, design, library, scan):
        self.design = design
        self.library = library
        self.scan = scan
        self.pin_net = {}
        for net, pins in design.nets.items():
            for component, pin in pins:
                self.pin_net[(component, pin)] = net
        for port in design.ports.values():
            if port.net is not None and (None, port.name) not in self.pin_net:
                self.pin_net[(None, port.name)] = port.net
                design.nets[port.net].append((None, port.name))
        self.clock_roots = {}
        self.drivers = {}
        self.scan_pattern = re.compile(rf"^{re.escape(scan['scan_out'])}\[(\d+)\]$")

    def master(self, component):
        return self.library.masters[self.design.components[component].master]

    def is_flop(self, master):
        return matches(master.name, self.scan["flops"])

    def kind(self, master):
        if matches(master.name, self.scan["buffers"]):
            return "buffer"
        if matches(master.name, self.scan["inverters"]):
            return "inverter"
        if matches(master.name, self.scan["clock_gates"]):
            return "gate"
        if self.is_flop(master):
            return "flop"
        return master.kind.lower()

    def direction(self, component, pin):
        if component is None:
            port = self.design.ports.get(pin)
            return "OUTPUT" if port is not None and port.direction == "INPUT" else "INPUT"
        master = self.master(component)
        if pin in master.pins and master.pins[pin].direction:
            return master.pins[pin].direction
        if master.kind == "BLOCK" and self.scan_pattern.match(pin):
            return "OUTPUT"
        return ""

    def driver(self, net):
        if net not in self.drivers:
            found = [(component, pin) for component, pin in self.design.nets.get(net, [])
                     if self.direction(component, pin) == "OUTPUT"]
            if len(found) == 1:
                self.drivers[net] = (found[0], None)
            else:
                self.drivers[net] = (None, f"net {net} has {len(found)} drivers")
        return self.drivers[net]

    def input_net(self, component, pin=None):
        master = self.master(component)
        if pin is None:
            inputs = [name for name, item in master.pins.items()
                      if item.direction == "INPUT" and item.use not in ("POWER", "GROUND")]
            if len(inputs) != 1:
                return None
            pin = inputs[0]
        return self.pin_net.get((component, pin))

    def trace_back(self, net, through_gates=False):
        """Follow net through buffers and inverters to its source; returns
        (source, inversions), source being a port or a (component, pin)."""
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source, _ = self.driver(net)
            if source is None or source[0] is None:
                return (source[1] if source else None), inversions
            kind = self.kind(self.master(source[0]))
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = self.input_net(source[0])
            elif kind == "gate" and through_gates:
                net = self.input_net(source[0], self.scan["gate_clock"])
            else:
                return source, inversions
        return None, inversions

    def clock_root(self, net):
        if net not in self.clock_roots:
            source, _ = self.trace_back(net, through_gates=True)
            if source is None:
                root = "no clock"
            elif isinstance(source, str):
                root = source
            else:
                root = f"{source[0]}/{source[1]} ({self.master(source[0]).name})"
            self.clock_roots[net] = root
        return self.clock_roots[net]

    def element_clock(self, element):
        if isinstance(element, tuple):
            pin = (element[0], self.scan["block_clock"])
        else:
            pin = (element, self.scan["flop_clock"])
        return self.clock_root(self.pin_net.get(pin))

    def chain(self, index):
        """Elements of chain index from scan_in to scan_out, and a problem or None."""
        scan_in, scan_out = f"{self.scan['scan_in']}[{index}]", f"{self.scan['scan_out']}[{index}]"
        net = self.pin_net.get((None, scan_out))
        place = f"port {scan_out}"
        elements = []
        seen = set()
        while True:
            if net is None:
                return elements[::-1], f"chain {index} is open at {place}"
            if net in seen:
                return elements[::-1], f"chain {index} runs in a loop at net {net}"
            seen.add(net)
            source, problem = self.driver(net)
            if source is None:
                return elements[::-1], f"chain {index} stops at {problem}"
            component, pin = source
            if component is None:
                if pin != scan_in:
                    return elements[::-1], f"chain {index} starts at port {pin}"
                return elements[::-1], None
            master = self.master(component)
            kind = self.kind(master)
            if kind in ("buffer", "inverter"):
                net = self.input_net(component)
                place = f"the input of {component}"
            elif kind == "flop":
                elements.append(component)
                net = self.pin_net.get((component, self.scan["flop_scan_in"]))
                place = f"{component}/{self.scan['flop_scan_in']}"
            elif master.kind == "BLOCK" and (found := self.scan_pattern.match(pin)):
                block_index = int(found.group(1))
                elements.append((component, block_index))
                place = f"{component}/{self.scan['scan_in']}[{block_index}]"
                net = self.pin_net.get((component, f"{self.scan['scan_in']}[{block_index}]"))
            else:
                return elements[::-1], f"chain {index} passes {component} ({master.name})"


def element_name(element):
    return f"{element[0]}[{element[1]}]" if isinstance(element, tuple) else element


# Rules

class Check:
    def __init__(self, level, design, library, config, rules, plan=None, spare_listing=None, used_spares=()):
        self.level = level
        self.design = design
        self.library = library
        self.config = config
        self.rules = rules
        self.target = rules[level]
        self.scan = rules["scan"]
        self.units = design.units
        self.netlist = None
        self.traced = None
        self.plan = plan
        self.spare_listing = spare_listing
        self.spare_cells = None
        # Spare gates that an ECO has put to use
        self.used_spares = set(used_spares)

        # Core: a fixed CORE_AREA, else the die less CORE_SPACE
        die = design.die
        if "CORE_AREA" in config:
            values = [float(value) for value in config["CORE_AREA"].split()]
            self.core = tuple(round(value * self.units) for value in values)
            self.core_source = "CORE_AREA"
        else:
            margin = round((config_number(config, "CORE_SPACE") or 0.0) * self.units)
            self.core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
            self.core_source = f"die less CORE_SPACE {margin / self.units:g} um" if margin else "the die"
        self.rows = design.row_boxes(library)

        # Place each component on its master
        missing = sorted({component.master for component in design.components.values()
                          if component.master not in library.masters})
        if missing:
            raise Unreadable(f"no LEF macro for {listing(missing)}")
        strays = sorted({f"{component}/{pin}" for pins in design.nets.values() for component, pin in pins
                         if component is not None and (component not in design.components or pin not in
                                                       library.masters[design.components[component].master].pins)})
        if strays:
            raise Unreadable(f"nets name {len(strays)} pins that the components lack: {listing(strays)}")
        for component in design.components.values():
            master = library.masters[component.master]
            width, height = round(master.width * self.units), round(master.height * self.units)
            if component.orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            component.box = (component.x, component.y, component.x + width, component.y + height)
        self.macros = sorted((component for component in design.components.values()
                              if library.masters[component.master].kind == "BLOCK"),
                             key=lambda component: component.name)

    def um(self, value):
        return value / self.units

    def span(self, rect):
        return (f"{self.um(rect[0]):.3f}..{self.um(rect[2]):.3f} x "
                f"{self.um(rect[1]):.3f}..{self.um(rect[3]):.3f} um")

    def layer_index(self, name):
        if name not in self.library.layers:
            raise Unreadable(f"layer {name} is not a routing layer of the technology LEF")
        return self.library.layers.index(name)

    def layer_range(self):
        low, high = self.target["routing_layers"]
        return self.layer_index(low), self.layer_index(high)

    def nets(self):
        if self.netlist is None:
            self.netlist = Netlist(self.design, self.library, self.scan)
        return self.netlist

    def chains(self):
        if self.traced is None:
            netlist = self.nets()
            indices = {}
            for port in self.design.ports:
                for key in ("scan_in", "scan_out"):
                    found = re.fullmatch(rf"{re.escape(self.scan[key])}\[(\d+)\]", port)
                    if found:
                        indices.setdefault(key, set()).add(int(found.group(1)))
            count = len(indices.get("scan_out", ()))
            progress(f"tracing {count} scan chains")
            self.traced = (indices, {index: netlist.chain(index) for index in sorted(indices.get("scan_out", ()))})
        return self.traced

    def scan_flops(self):
        netlist = self.nets()
        return [component.name for component in self.design.components.values()
                if netlist.is_flop(self.library.masters[component.master])]

    def spares(self):
        if self.plan is None:
            raise Unreadable("no spare plan given (--spare-plan)")
        if self.spare_cells is None:
            self.spare_cells = Spares(self)
        return self.spare_cells

    def listed_spares(self):
        if self.spare_listing is None:
            raise Unreadable("no spare listing given (--spares)")
        return self.spare_listing

    def data_inputs(self, master):
        """Input pins of a master that a spare's tie cell feeds."""
        scan = self.scan
        return [name for name, pin in master.pins.items() if pin.direction == "INPUT" and pin.use == "SIGNAL"
                and name not in (scan["flop_clock"], scan["flop_scan_enable"], scan["flop_scan_in"])]

    @staticmethod
    def is_cell(master):
        return master.kind in ("CORE", "ENDCAP") and master.subclass != "SPACER"

    def cell_masters(self):
        masters = (self.library.masters[component.master] for component in self.design.components.values())
        return [master for master in masters if self.is_cell(master)]

    def signal_ports(self):
        return [port for port in self.design.ports.values() if port.use not in ("POWER", "GROUND")]

    def edges(self, rect):
        die = self.design.die
        return {name for name, hit in (("west", rect[0] <= die[0]), ("east", rect[2] >= die[2]),
                                       ("south", rect[1] <= die[1]), ("north", rect[3] >= die[3])) if hit}


def rule_utilization(check):
    target, tolerance = check.target["utilization_pct"], check.target["tolerance_pct"]
    added = re.compile(check.rules["placement"]["added_cells"])
    cells = macros = extra = 0.0
    extra_count = 0
    for component in check.design.components.values():
        master = check.library.masters[component.master]
        size = master.width * master.height
        if master.kind == "BLOCK":
            macros += size
        elif check.is_cell(master):
            if added.match(component.name):
                extra += size
                extra_count += 1
            else:
                cells += size
    core = area(check.core) / check.units ** 2
    measured = 100 * (cells + macros) / core
    grown = 100 * (cells + macros + extra) / core
    problems = []
    if abs(measured - target) > tolerance:
        problems.append(f"outside {target:g} +/- {tolerance:g}%")
    ceiling = check.target.get("utilization_max_pct")
    if ceiling is not None and measured > ceiling:
        problems.append(f"above the bound of {ceiling:g}%")
    setting = check.config.get("UTILIZATION_TARGET") or check.config.get("CORE_UTILIZATION")
    if setting is not None:
        value = float(setting)
        value = 100 * value if value <= 1 else value
        if abs(value - target) > 1e-6:
            problems.append(f"config asks {value:g}%")
    outside = [row for row in check.rows if area(overlap(row, check.core)) != area(row)]
    if outside:
        problems.append(f"{len(outside)} rows outside the core ({check.core_source})")
    bound = f", at most {ceiling:g}%" if ceiling is not None else ""
    detail = (f"{measured:.1f}% of the {core:.0f} um2 core (cells {cells:.0f} um2, macros {macros:.0f} um2), "
              f"{grown:.1f}% with {extra_count} cells that the layout flow adds by name (port, repair and hold buffers); "
              f"target {target:g} +/- {tolerance:g}%{bound}")
    return not problems, "; ".join(problems + [detail])


def rule_place_density(check):
    density = config_number(check.config, "PLACE_DENSITY")
    cells = sum(master.width * master.height for master in check.cell_masters())
    blocked = sum(area(overlap(macro.box, check.core)) for macro in check.macros) / check.units ** 2
    free = area(check.core) / check.units ** 2 - blocked
    fill = cells / free
    if density is None:
        return False, f"PLACE_DENSITY is not set; cells fill {100 * fill:.1f}% of the core beside the macros"
    return fill <= density, f"cells fill {100 * fill:.1f}% of the core beside the macros, PLACE_DENSITY {density:g}"


def rule_macro_count(check):
    expected = check.target["macros"]
    found = Counter(macro.master for macro in check.macros)
    wrong = [f"{name} {found.get(name, 0)} of {count}" for name, count in expected.items()
             if found.get(name, 0) != count]
    wrong += [f"unexpected {name} x {count}" for name, count in found.items() if name not in expected]
    text = ", ".join(f"{count} {name}" for name, count in sorted(found.items()))
    return not wrong, "; ".join(wrong) if wrong else text


def rule_macro_inside_core(check):
    bad = []
    for macro in check.macros:
        if macro.status not in ("FIXED", "PLACED", "COVER"):
            bad.append(f"{macro.name} unplaced")
        elif area(overlap(macro.box, check.core)) != area(macro.box):
            bad.append(f"{macro.name} at {check.span(macro.box)}")
    text = f"{len(check.macros)} macros in the core {check.span(check.core)} ({check.core_source})"
    return not bad, (f"outside the core: {listing(bad)}; " if bad else "") + text


def rule_die_shapes(check):
    design, die = check.design, check.design.die
    shapes = list(design.special_shapes)
    for name, x, y in design.special_vias:
        if name in design.vias:
            shapes += [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in design.vias[name]]
        elif name in check.library.vias:
            shapes += [(layer, tuple(round(value * check.units) + offset for value, offset in
                                     zip(corners, (x, y, x, y)))) for layer, *corners in check.library.vias[name]]
        else:
            raise Unreadable(f"special wiring places via {name}, which neither the DEF nor a LEF defines")
    for port in design.ports.values():
        shapes += port.shapes
    shapes += [("instances", component.box) for component in design.components.values()
               if component.status != "UNPLACED"]

    # Count each shape that reaches past the die, by layer
    outside = Counter()
    farthest = Counter()
    for layer, box in shapes:
        beyond = max(die[0] - box[0], die[1] - box[1], box[2] - die[2], box[3] - die[3])
        if beyond > 0:
            outside[layer] += 1
            farthest[layer] = max(farthest[layer], beyond)
    counted = (f"{len(design.special_shapes)} supply wires, {len(design.special_vias)} supply vias, "
               f"{sum(len(port.shapes) for port in design.ports.values())} pin shapes and "
               f"{len(design.components)} instances")
    if outside:
        by_layer = ", ".join(f"{layer} {count} (up to {check.um(farthest[layer]) * 1000:g} nm)"
                             for layer, count in sorted(outside.items()))
        return False, f"{sum(outside.values())} shapes reach past the die: {by_layer}; of {counted}"
    return True, f"none of {counted} reaches past the die {check.span(die)}"


def rule_macro_grid(check):
    sites = {words[1] for words in check.design.rows}
    if len(sites) != 1:
        return False, f"rows use {len(sites)} sites ({listing(sorted(sites))})"
    width, height = (round(value * check.units) for value in check.library.sites[sites.pop()])
    off = [macro.name for macro in check.macros
           if (macro.x - check.core[0]) % width or (macro.y - check.core[1]) % height]
    grid = f"{width / check.units:g} x {height / check.units:g} um grid from the core corner"
    if off:
        return False, f"{len(off)} macros off the {grid}: {listing(off)}"
    return True, f"{len(check.macros)} macros on the {grid}"


def rule_bank_facing(check):
    pattern = re.compile(check.target["bank"])
    banks = defaultdict(dict)
    for macro in check.macros:
        found = pattern.fullmatch(macro.name.replace("/", "."))
        if found:
            banks[int(found.group(1))][int(found.group(2))] = macro
    expected = check.target["macros"]
    if not banks or 2 * len(banks) != sum(expected.values()):
        return False, f"{len(banks)} banks named like {pattern.pattern}"
    bad, channels = [], []
    for bank, halves in sorted(banks.items()):
        if sorted(halves) != [0, 1]:
            bad.append(f"bank {bank} has halves {sorted(halves)}")
            continue
        west, east = sorted(halves.values(), key=lambda macro: macro.box[0])
        orients = {west.orient, east.orient}
        if orients != {"N", "FN"}:
            bad.append(f"bank {bank} placed {west.orient} and {east.orient}")
            continue
        if west.box[1] != east.box[1] or west.box[3] != east.box[3] or west.box[2] >= east.box[0]:
            bad.append(f"bank {bank} halves are not side by side")
            continue
        for macro, facing in ((west, "east"), (east, "west")):
            edge = check.library.masters[macro.master].signal_edge()
            if edge is None or edge == "inside":
                bad.append(f"{macro.master} has pins on no single edge")
                continue
            placed = edge_of(turn(macro.orient, EDGES[edge]))
            if placed != facing:
                bad.append(f"{macro.name} ({macro.orient}) has its pins to the {placed}")
        channels.append(check.um(east.box[0] - west.box[2]))
    if bad:
        return False, listing(bad)
    west_orients = {sorted(halves.values(), key=lambda macro: macro.box[0])[0].orient for halves in banks.values()}
    widths = sorted({f"{width:.3f}" for width in channels})
    return True, (f"{len(banks)} banks, west halves {'/'.join(sorted(west_orients))}, pins face "
                  f"channels of {' to '.join(widths[::max(len(widths) - 1, 1)])} um")


def rule_macro_keepout(check):
    halo_x = config_number(check.config, "MACRO_ROWS_HALO_X")
    halo_y = config_number(check.config, "MACRO_ROWS_HALO_Y")
    source = "MACRO_ROWS_HALO_X/Y"
    if halo_x is None or halo_y is None:
        halo = check.config.get("MACRO_BLOCKAGE_HALO")
        if halo is None:
            return False, "no keep-out stated (MACRO_ROWS_HALO_X/Y or MACRO_BLOCKAGE_HALO)"
        halo_x = halo_y = float(halo)
        source = "MACRO_BLOCKAGE_HALO"
    step_x, step_y = round(halo_x * check.units), round(halo_y * check.units)
    boxes = [macro.box for macro in check.macros]
    inside = Counter()
    for macro in check.macros:
        x1, y1, x2, y2 = macro.box
        ring = (x1 - step_x, y1 - step_y, x2 + step_x, y2 + step_y)
        for row in check.rows:
            pieces = [overlap(row, ring)]
            for cut in boxes + check.design.blockages:
                pieces = [part for piece in pieces if area(piece) for part in subtract(piece, cut)]
            inside[macro.name] += sum(area(piece) for piece in pieces)
    bad = [f"{name} ({value / check.units ** 2:.2f} um2)" for name, value in sorted(inside.items()) if value]
    keep = f"keep-out {halo_x:g} x {halo_y:g} um ({source})"
    if bad:
        return False, f"rows reach into the {keep} of {listing(bad)}"
    return True, f"{len(check.macros)} macros with no rows inside the {keep}"


def pin_group(check, name):
    for group in check.target["pins"]:
        if matches(name, group["names"]):
            return group
    return None


def rule_pin_edges(check):
    bad = []
    ports = check.signal_ports()
    counts = Counter()
    for port in ports:
        group = pin_group(check, port.name)
        if group is None:
            bad.append(f"{port.name} (no edge assigned)")
            continue
        if not port.shapes:
            bad.append(f"{port.name} (unplaced)")
            continue
        edges = set().union(*(check.edges(rect) for _, rect in port.shapes))
        if group["edge"] not in edges:
            bad.append(f"{port.name} ({'/'.join(sorted(edges)) or 'inside the die'})")
        else:
            counts[group["edge"]] += 1
    text = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
    if bad:
        return False, f"{len(bad)} of {plural(len(ports), 'signal pin')} off their edge: {listing(bad)}"
    return True, f"{len(ports)} signal pins on their edges ({text})"


def rule_pin_layers(check):
    low, high = check.layer_range()
    bad = []
    used = Counter()
    for port in check.signal_ports():
        group = pin_group(check, port.name) or {}
        allowed = group.get("layers") or check.library.layers[low:high + 1]
        layers = {layer for layer, _ in port.shapes}
        used.update(layers)
        if not layers or not layers <= set(allowed):
            bad.append(f"{port.name} ({'/'.join(sorted(layers)) or 'no shape'}, not {'/'.join(allowed)})")
    text = ", ".join(f"{count} on {layer}" for layer, count in sorted(used.items()))
    if bad:
        return False, f"{plural(len(bad), 'signal pin')} on other layers: {listing(bad)}"
    return True, f"signal pins {text}"


def rule_supply_pins(check):
    allowed = set(check.target["supply_layers"])
    supplies = [port for port in check.design.ports.values() if port.use in ("POWER", "GROUND")]
    bad = []
    for port in supplies:
        layers = Counter(layer for layer, _ in port.shapes)
        stray = sorted(set(layers) - allowed)
        if not layers:
            bad.append(f"{port.name} has no shape")
        elif stray:
            bad.append(f"{port.name} has {sum(layers[layer] for layer in stray)} of its "
                       f"{sum(layers.values())} shapes on {'/'.join(stray)}")
    uses = {port.use for port in supplies}
    if uses != {"POWER", "GROUND"}:
        bad.append(f"supply pins of use {'/'.join(sorted(uses)) or 'none'}")
    names = ", ".join(sorted(port.name for port in supplies))
    if bad:
        return False, f"{listing(bad)}; allowed {'/'.join(sorted(allowed))}"
    return True, f"{names} on {'/'.join(sorted(allowed))}"


def rule_routing_layers(check):
    low, high = check.layer_range()
    layers = check.library.layers
    problems = []
    setting_low, setting_high = check.config.get("MIN_ROUTING_LAYER"), check.config.get("MAX_ROUTING_LAYER")
    if setting_high is None or setting_low is None:
        problems.append("MIN_ROUTING_LAYER or MAX_ROUTING_LAYER is not set")
    else:
        if setting_high != layers[high]:
            problems.append(f"MAX_ROUTING_LAYER is {setting_high}, not {layers[high]}")
        if check.layer_index(setting_low) < low:
            problems.append(f"MIN_ROUTING_LAYER {setting_low} is below {layers[low]}")
    signal = {layer for port in check.signal_ports() for layer, _ in port.shapes}
    above = sorted(layer for layer in signal if check.layer_index(layer) > high)
    if above:
        problems.append(f"signal pins on {'/'.join(above)}")
    power = set(layers[low:high + 1]) | set(check.target["power_layers"])
    supply = set().union(*check.design.supply_layers.values()) if check.design.supply_layers else set()
    supply |= {layer for port in check.design.ports.values() if port.use in ("POWER", "GROUND")
               for layer, _ in port.shapes}
    stray = sorted(supply - power)
    if stray:
        problems.append(f"supply wires on {'/'.join(stray)}")
    order = sorted(supply, key=check.layer_index)
    text = (f"signals {setting_low}..{setting_high}, supply wires {order[0]}..{order[-1]}" if order and setting_low
            else f"signals {setting_low}..{setting_high}, no supply wires")
    return not problems, "; ".join(problems) if problems else text


def rule_scan_chains(check):
    indices, chains = check.chains()
    expected = check.target["scan_chains"]
    problems = []
    setting = config_number(check.config, "SCAN_CHAINS")
    if setting is not None and int(setting) != expected:
        problems.append(f"SCAN_CHAINS is {int(setting)}")
    for key in ("scan_in", "scan_out"):
        if indices.get(key, set()) != set(range(expected)):
            problems.append(f"{check.scan[key]} ports {listing(sorted(indices.get(key, set())), 8) or 'none'}")
    for index, (elements, problem) in chains.items():
        if problem:
            problems.append(problem)
        elif not elements:
            problems.append(f"chain {index} holds no scan flop")
    lengths = [len(elements) for elements, _ in chains.values()]
    segments = sum(isinstance(element, tuple) for elements, _ in chains.values() for element in elements)
    if not chains:
        text = "no chains"
    elif len(chains) <= 8:
        text = f"{len(chains)} chains of {', '.join(map(str, lengths))} elements"
    else:
        text = f"{len(chains)} chains of {min(lengths)} to {max(lengths)} elements"
    if segments:
        text += f", {plural(segments, 'pass')} through partitions"
    if problems:
        return False, f"{listing(problems, 4)}; {text}, {expected} expected"
    return True, text


def rule_scan_coverage(check):
    _, chains = check.chains()
    flops = check.scan_flops()
    seen = Counter(element for elements, _ in chains.values() for element in elements
                   if not isinstance(element, tuple))
    missing = [flop for flop in flops if seen[flop] == 0]
    twice = [flop for flop, count in seen.items() if count > 1]
    if not flops:
        return False, "no scan flops"
    if missing or twice:
        return False, (f"{len(missing)} of {len(flops)} scan flops on no chain ({listing(missing, 3)}), "
                       f"{len(twice)} on two")
    return True, f"{len(flops)} scan flops, each on exactly one chain"


def rule_scan_clocks(check):
    _, chains = check.chains()
    netlist = check.nets()
    broken = [index for index, (elements, problem) in chains.items() if problem]
    if not chains or broken or not any(elements for elements, _ in chains.values()):
        return False, f"no whole chains to judge (broken: {listing(broken, 8) or 'none'})"
    mixed, roots = [], Counter()
    for index, (elements, _) in chains.items():
        clocks = Counter(netlist.element_clock(element) for element in elements)
        roots.update(clocks.keys())
        if len(clocks) > 1:
            mixed.append(f"chain {index} ({', '.join(f'{count} on {name}' for name, count in clocks.items())})")
    if mixed:
        return False, f"chains that mix clocks: {listing(mixed, 3)}"
    bad = [root for root in roots if root not in check.design.ports]
    if bad:
        return False, f"flops clocked from {listing(bad, 3)}, not from a clock port"
    return True, f"each chain on one clock ({', '.join(sorted(roots))})"


def rule_scan_enable(check):
    netlist = check.nets()
    scan = check.scan
    port = scan["scan_enable"]
    pins = [(name, scan["flop_scan_enable"]) for name in check.scan_flops()]
    gates = [component.name for component in check.design.components.values()
             if netlist.kind(check.library.masters[component.master]) == "gate"]
    pins += [(name, scan["gate_scan_enable"]) for name in gates]
    blocks = [macro.name for macro in check.macros if port in check.library.masters[macro.master].pins]
    pins += [(name, port) for name in blocks]
    if not pins:
        return False, "no scan enable pins"
    bad = []
    for component, pin in pins:
        source, inversions = netlist.trace_back(netlist.pin_net.get((component, pin)))
        if source != port or inversions % 2:
            bad.append(f"{component}/{pin}")
    text = (f"{plural(len(pins) - len(gates) - len(blocks), 'flop')}, {plural(len(gates), 'clock gate')}, "
            f"{plural(len(blocks), 'block')}")
    if bad:
        return False, f"{len(bad)} scan enable pins not driven by {port}: {listing(bad)}; {text}"
    return True, f"{port} reaches every scan enable pin ({text})"


def rule_aspect_ratio(check):
    die = check.design.die
    width, height = check.um(die[2] - die[0]), check.um(die[3] - die[1])
    aspect = max(width, height) / min(width, height)
    limit = check.target["aspect_max"]
    return aspect <= limit, f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f} (at most {limit:g})"


def rule_die_area(check):
    die = check.design.die
    width, height = check.um(die[2] - die[0]), check.um(die[3] - die[1])
    limit = check.target["die_area_max_um2"]
    return width * height <= limit, f"die {width:.3f} x {height:.3f} um, {width * height:.1f} um2 (at most {limit:g})"


def partitions(check):
    name = check.target["partition"]
    return [macro for macro in check.macros if macro.master == name]


def columns(check):
    middle = (check.design.die[0] + check.design.die[2]) / 2
    parts = partitions(check)
    west = [part for part in parts if (part.box[0] + part.box[2]) / 2 < middle]
    east = [part for part in parts if (part.box[0] + part.box[2]) / 2 >= middle]
    return west, east


def rule_partition_orientation(check):
    west, east = columns(check)
    bad = [f"west {part.name} is {part.orient}" for part in west if part.orient != "N"]
    bad += [f"east {part.name} is {part.orient}" for part in east if part.orient != "FN"]
    if len(west) != 2 or len(east) != 2:
        bad.append(f"{len(west)} west and {len(east)} east partitions")
    if bad:
        return False, f"{listing(bad)} (west N, east FN)"
    return True, (f"west {', '.join(part.name for part in west)} N, "
                  f"east {', '.join(part.name for part in east)} FN")


def rule_partition_facing(check):
    west, east = columns(check)
    if not west or not east:
        return False, "no partitions on one side of the spine"
    spine = (max(part.box[2] for part in west), min(part.box[0] for part in east))
    bad = []
    for side, parts, facing in (("west", west, "east"), ("east", east, "west")):
        for part in parts:
            edge = check.library.masters[part.master].signal_edge()
            if edge is None or edge == "inside":
                bad.append(f"{part.master} has pins on no single edge")
                continue
            placed = edge_of(turn(part.orient, EDGES[edge]))
            if placed != facing:
                bad.append(f"{part.name} has its pins to the {placed}")
    text = f"spine {check.um(spine[0]):.3f}..{check.um(spine[1]):.3f} um"
    if spine[1] <= spine[0]:
        bad.append("the columns overlap")
    return not bad, f"{listing(bad)}; {text}" if bad else f"every partition's pins face the {text}"


def rule_partition_channel(check):
    limit = check.target["channel_max_um"]
    bad, widths = [], []
    for name, parts in zip(("west", "east"), columns(check)):
        if len(parts) != 2:
            bad.append(f"{len(parts)} partitions in the {name} column")
            continue
        south, north = sorted(parts, key=lambda part: part.box[1])
        width = check.um(north.box[1] - south.box[3])
        widths.append(f"{name} {width:.3f} um")
        if not 0 <= width <= limit:
            bad.append(f"{name} channel {width:.3f} um")
    text = f"channels {', '.join(widths)} (at most {limit:g} um)"
    return not bad, f"{listing(bad)}; {text}" if bad else text


def rule_refclk_chain(check):
    _, chains = check.chains()
    netlist = check.nets()
    index, clock = check.target["refclk_chain"], check.target["refclk"]
    if index not in chains:
        return False, f"no chain {index}"
    elements, problem = chains[index]
    if problem:
        return False, problem
    others = [element_name(element) for element in elements if netlist.element_clock(element) != clock]
    strays = [element_name(element) for number, (items, _) in chains.items() if number != index
              for element in items if netlist.element_clock(element) == clock]
    if not elements:
        return False, f"chain {index} is empty"
    if others or strays:
        found = []
        if others:
            found.append(f"chain {index} holds {plural(len(others), 'flop')} of other clocks ({listing(others, 3)})")
        if strays:
            found.append(f"{plural(len(strays), clock + ' flop')} on other chains ({listing(strays, 3)})")
        return False, "; ".join(found)
    return True, f"chain {index} holds the {len(elements)} {clock} flops, and no other"


def rule_synchronizer_ends(check):
    netlist = check.nets()
    _, chains = check.chains()
    pattern = check.target["synchronizer"]
    groups = defaultdict(list)
    for flop in check.scan_flops():
        parts = flop.replace("/", ".").split(".")
        marks = [at for at, part in enumerate(parts[:-1]) if fnmatch.fnmatchcase(part, pattern)]
        if marks:
            groups[".".join(parts[:marks[-1] + 1])].append(flop)
    if not groups:
        return False, f"no flop inside an instance named {pattern}"

    # Find the flops that a synchronizer's D input reaches through logic
    def feeders(flop):
        found, seen = set(), set()
        queue = [(netlist.pin_net.get((flop, check.scan["flop_data"])), 0)]
        while queue:
            net, depth = queue.pop()
            if net is None or net in seen or depth > 12:
                continue
            seen.add(net)
            source, _ = netlist.driver(net)
            if source is None or source[0] is None:
                continue
            master = netlist.master(source[0])
            if netlist.is_flop(master) or master.kind == "BLOCK":
                found.add(source[0])
                continue
            for pin, item in master.pins.items():
                if item.direction == "INPUT":
                    queue.append((netlist.pin_net.get((source[0], pin)), depth + 1))
        return found

    first = {flop for members in groups.values() for flop in members
             if not feeders(flop) & set(members)}
    broken = [index for index, (elements, problem) in chains.items() if problem]
    if not chains or broken:
        return False, f"no whole chains to judge (broken: {listing(broken, 8) or 'none'})"
    ends = {index: elements[-1] for index, (elements, _) in chains.items() if elements}
    bad = [f"chain {index} ends on {element_name(end)}" for index, end in ends.items() if end in first]
    text = f"first stages {listing(sorted(first), 4)}"
    if bad:
        return False, f"{listing(bad)}; {text}"
    return True, f"no chain ends on a synchronizer's first stage ({text})"


# Spare cells

SPARE_CELL = re.compile(r"^spare(tie)?_")
SPARE_GATE = re.compile(r"^spare_(.+)_(\d+)$")
SPARE_TIE = re.compile(r"^sparetie_(.+)_(\d+|d)$")


def function(master):
    return master.split("_")[0]


class Spares:
    """The groups that a level's plan expects beside the spare cells of its
    DEF: groups by name with their kind (grid or a dense label), the cells
    expected by name with their group and master, and the cells found."""

    def __init__(self, check):
        plan = check.plan
        library = check.library
        self.plan = plan
        masters = [master for master, _ in plan.mix] + [plan.flop, plan.tie]
        missing = [master for master in masters if master not in library.masters]
        if missing:
            raise Unreadable(f"no LEF macro for the plan's {listing(missing)}")
        self.gates = [master for master, count in plan.mix for _ in range(count)]
        inputs = sum(len(check.data_inputs(library.masters[master])) for master in self.gates)
        self.gate_ties = -(-inputs // plan.fanout)

        # Lattice over the core, centred, as the stage lays it
        pitch_x, pitch_y = (round(value * check.units) for value in plan.grid)
        self.columns = (check.core[2] - check.core[0]) // pitch_x
        self.lattice_rows = (check.core[3] - check.core[1]) // pitch_y
        points = [f"grid{row}{column}" for row in range(self.lattice_rows) for column in range(self.columns)]
        repeated = sorted(name for name, count in Counter(points).items() if count > 1)
        if repeated:
            raise Unreadable(f"lattice of {self.columns} x {self.lattice_rows} points gives the group names "
                             f"{listing(repeated)} twice")
        strays = [name for name in plan.lattice_skip if name not in points]
        if strays:
            raise Unreadable(f"spare_lattice_skip names {listing(strays)}, not points of the "
                             f"{self.columns} x {self.lattice_rows} lattice")
        self.skipped = [name for name in points if name in plan.lattice_skip]
        self.groups = {name: "grid" for name in points if name not in plan.lattice_skip}
        for label, _, count in plan.dense:
            for index in range(count):
                name = f"{label}{index}"
                if name in self.groups or name in self.skipped:
                    raise Unreadable(f"the plan names group {name} twice")
                self.groups[name] = label

        self.expected = {}
        for group, kind in self.groups.items():
            for index, master in enumerate(self.gates):
                self.expected[f"spare_{group}_{index}"] = (group, master)
            for index in range(self.gate_ties):
                self.expected[f"sparetie_{group}_{index}"] = (group, plan.tie)
            if kind == "grid":
                self.expected[f"spare_{group}_{len(self.gates)}"] = (group, plan.flop)
                self.expected[f"sparetie_{group}_d"] = (group, plan.tie)

        self.cells = sorted((component for component in check.design.components.values()
                             if SPARE_CELL.match(component.name)), key=lambda component: component.name)
        self.members = defaultdict(list)
        for cell in self.cells:
            found = SPARE_GATE.match(cell.name) or SPARE_TIE.match(cell.name)
            self.members[found.group(1) if found else None].append(cell)
        self.flops = [cell for cell in self.cells if cell.master == plan.flop and cell.name.startswith("spare_")]
        self.ties = [cell for cell in self.cells if cell.name.startswith("sparetie_")]
        self.gate_cells = [cell for cell in self.cells
                           if cell.name.startswith("spare_") and cell.master != plan.flop]

    def content(self, group):
        return Counter(master for name, (owner, master) in self.expected.items() if owner == group)

    def table(self):
        """Spare cells by function and by kind of group, with totals."""
        kinds = list(dict.fromkeys(self.groups.values()))
        counts = defaultdict(Counter)
        for group, cells in self.members.items():
            kind = self.groups.get(group, "other")
            for cell in cells:
                counts[kind][cell.master] += 1
        if "other" in counts:
            kinds.append("other")
        order = list(dict.fromkeys(self.gates + [self.plan.flop, self.plan.tie] +
                                   sorted({cell.master for cell in self.cells})))
        sizes = Counter(kind for group, kind in self.groups.items() if self.members.get(group))
        heads = [f"{kind} x{sizes[kind]}" if kind != "other" else kind for kind in kinds] + ["total"]
        width = max(len(function(master)) for master in order + ["function"])
        lines = ["  ".join([f"{'function':<{width}}"] + [f"{head:>8}" for head in heads])]
        for master in order:
            values = [counts[kind][master] for kind in kinds]
            lines.append("  ".join([f"{function(master):<{width}}"] + [f"{value:>8}" for value in
                                                                        values + [sum(values)]]))
        values = [sum(counts[kind].values()) for kind in kinds]
        lines.append("  ".join([f"{'total':<{width}}"] + [f"{value:>8}" for value in values + [sum(values)]]))
        present = sum(1 for group in self.groups if self.members.get(group))
        lines.append(f"spares: {plural(len(self.gate_cells), 'gate')}, {plural(len(self.flops), 'flop')} and "
                     f"{plural(len(self.ties), 'tie cell')} in {present} of {plural(len(self.groups), 'group')}")
        return lines


def rule_spare_groups(check):
    spares = check.spares()
    plan = spares.plan
    missing = [group for group in spares.groups if not spares.members.get(group)]
    differ = []
    for group, kind in spares.groups.items():
        cells = spares.members.get(group, [])
        if not cells:
            continue
        want, have = spares.content(group), Counter(cell.master for cell in cells)
        if kind == "grid" and have[plan.flop] != 1:
            differ.append(f"{group} holds {plural(have[plan.flop], 'flop')}, not its one")
        elif kind != "grid" and have[plan.flop]:
            differ.append(f"{group} holds {plural(have[plan.flop], 'flop')}")
        for master in dict.fromkeys(list(want) + list(have)):
            if master == plan.flop or have[master] == want[master]:
                continue
            if want[master]:
                differ.append(f"{group} holds {have[master]} of {want[master]} {function(master)}")
            else:
                differ.append(f"{group} holds {have[master]} {function(master)} outside the mix")
        for cell in cells:
            expected = spares.expected.get(cell.name)
            if expected and expected[1] != cell.master and want[cell.master] == have[cell.master]:
                differ.append(f"{cell.name} is {function(cell.master)}, not {function(expected[1])}")
    unexpected = [cell.name for cell in spares.cells if cell.name not in spares.expected]
    lattice = sum(kind == "grid" for kind in spares.groups.values())
    dense = sum(count for _, _, count in plan.dense)
    labels = f" ({', '.join(f'{label} {count}' for label, _, count in plan.dense)})" if dense else ""
    skipped = f" less {len(spares.skipped)} skipped" if spares.skipped else ""
    text = (f"{plural(len(spares.groups), 'group')}: {lattice} of the {spares.columns} x {spares.lattice_rows} "
            f"lattice{skipped} and {dense} dense{labels}")
    problems = []
    if missing:
        problems.append(f"missing {plural(len(missing), 'group')} {listing(missing)}")
    if differ:
        problems.append(f"contents differ: {listing(differ, 4)}")
    if unexpected:
        problems.append(f"{plural(len(unexpected), 'name')} outside the plan: {listing(unexpected)}")
    if problems:
        return False, f"{'; '.join(problems)}; {text}"
    return True, (f"{text}; each holds {len(spares.gates)} gates and {plural(spares.gate_ties, 'tie cell')}, "
                  f"and a lattice group also a flop with its own tie cell")


def rule_spare_placement(check):
    spares = check.spares()
    plan = spares.plan
    halo_x = config_number(check.config, "MACRO_ROWS_HALO_X")
    halo_y = config_number(check.config, "MACRO_ROWS_HALO_Y")
    if halo_x is None or halo_y is None:
        return False, "MACRO_ROWS_HALO_X/Y is not set"
    step_x, step_y = round(halo_x * check.units), round(halo_y * check.units)
    partition = check.target.get("partition")

    # Boxes to stay out of, each with its name, partitions first
    blocked = [(f"partition {macro.name}", macro.box) for macro in check.macros if macro.master == partition]
    blocked += [(f"the halo of {macro.name}", (macro.box[0] - step_x, macro.box[1] - step_y,
                                               macro.box[2] + step_x, macro.box[3] + step_y))
                for macro in check.macros]
    absent = [name for name in plan.keep_out if name not in check.design.regions]
    if absent:
        return False, f"no region {listing(absent)} in the DEF, which spare_keep_out names"
    blocked += [(f"region {name}", box) for name in plan.keep_out for box in check.design.regions[name]]
    band = round(plan.port_band * check.units)
    die = check.design.die
    edges = {"west": (die[0], die[1], die[0] + band, die[3]), "east": (die[2] - band, die[1], die[2], die[3]),
             "south": (die[0], die[1], die[2], die[1] + band), "north": (die[0], die[3] - band, die[2], die[3])}
    blocked += [(f"the {edge} port band", edges[edge]) for edge in plan.port_edges]

    bad = []
    for cell in spares.cells:
        if cell.status not in ("PLACED", "FIXED", "COVER"):
            bad.append(f"{cell.name} unplaced")
            continue
        inside = next((name for name, box in blocked if area(overlap(cell.box, box))), None)
        if inside:
            bad.append(f"{cell.name} in {inside}")
    regions = (f"region{'s' if len(plan.keep_out) > 1 else ''} {', '.join(plan.keep_out)}" if plan.keep_out
               else "no keep-out region")
    bands = f"{plan.port_band:g} um port band along {'/'.join(plan.port_edges)}" if plan.port_edges else "no port band"
    text = (f"{plural(len(check.macros), 'macro')} with their {halo_x:g} x {halo_y:g} um halo, {regions} "
            f"and the {bands}")
    if bad:
        return False, f"{plural(len(bad), 'spare cell')} not clear: {listing(bad)}; {text}"
    return True, f"{len(spares.cells)} spare and tie cells clear of {text}"


def rule_spare_dont_touch(check):
    spares = check.spares()
    listed = check.listed_spares()
    bad, unlisted = [], []
    for cell in spares.cells:
        if cell.name not in listed:
            unlisted.append(cell.name)
            continue
        flop = cell in spares.flops
        if listed[cell.name][1] == flop:
            bad.append(f"{cell.name} ({function(cell.master)}) {'with' if flop else 'without'} dont_touch")
    if bad or unlisted:
        found = [f"{listing(bad)}"] if bad else []
        if unlisted:
            found.append(f"{plural(len(unlisted), 'cell')} not listed ({listing(unlisted, 3)})")
        return False, "; ".join(found)
    return True, (f"{len(spares.cells) - len(spares.flops)} gates and tie cells with dont_touch, "
                  f"{plural(len(spares.flops), 'flop')} without")


def rule_spare_flops(check):
    spares = check.spares()
    plan = spares.plan
    netlist = check.nets()
    scan = check.scan
    port = check.design.ports.get(plan.clock)
    if port is None or port.net is None:
        return False, f"no port {plan.clock} with a net"
    if not spares.flops:
        lattice = sum(kind == "grid" for kind in spares.groups.values())
        return not lattice, f"no spare flops, {lattice} expected"
    bad, direct = [], 0
    for flop in spares.flops:
        name = flop.name
        clock = netlist.pin_net.get((name, scan["flop_clock"]))
        source, inversions = netlist.trace_back(clock)
        direct += clock == port.net
        expected = (plan.clock_gate, "GCLK") if plan.clock_gate else plan.clock
        if source != expected or inversions % 2:
            origin = "/".join(source) if isinstance(source, tuple) else source or "no driver"
            bad.append(f"{name} CLK on {clock} from {origin}" if clock else f"{name} CLK unconnected")
        data, _ = netlist.driver(netlist.pin_net.get((name, scan["flop_data"])))
        if data is None or data[0] not in check.design.components or \
                check.design.components[data[0]].master != plan.tie:
            bad.append(f"{name} with D untied")
        chain, _ = netlist.driver(netlist.pin_net.get((name, scan["flop_scan_in"])))
        if chain is None:
            bad.append(f"{name} on no scan chain ({scan['flop_scan_in']} undriven)")
    text = f"{plural(len(spares.flops), 'flop')}, {direct} on the {plan.clock} port's own net"
    origin = f"{plan.clock_gate}/GCLK" if plan.clock_gate else plan.clock
    if bad:
        return False, f"{listing(bad)}; {text}"
    return True, f"{text}, each clocked from {origin} with D tied and on a scan chain"


def rule_spare_ties(check):
    spares = check.spares()
    plan = spares.plan
    netlist = check.nets()
    masters = check.library.masters
    tie_nets, loads = set(), {}
    for tie in spares.ties:
        outputs = [pin for pin, item in masters[tie.master].pins.items() if item.direction == "OUTPUT"]
        nets = {netlist.pin_net.get((tie.name, pin)) for pin in outputs} - {None}
        tie_nets |= nets
        loads[tie.name] = sum(len(check.design.nets[net]) - 1 for net in nets)
    over = [f"{name} drives {count}" for name, count in loads.items() if count > plan.fanout]
    idle = [name for name, count in loads.items() if count == 0]
    untied, driving = [], []
    names = {gate.name for gate in spares.gate_cells}
    not_gates = sorted(check.used_spares - names)
    unused = []
    for gate in spares.gate_cells:
        master = masters[gate.master]
        if gate.name in check.used_spares:
            outputs = [netlist.pin_net.get((gate.name, pin)) for pin, item in master.pins.items()
                       if item.direction == "OUTPUT"]
            if not any(net is not None and len(check.design.nets[net]) > 1 for net in outputs):
                unused.append(gate.name)
            continue
        for pin in check.data_inputs(master):
            if netlist.pin_net.get((gate.name, pin)) not in tie_nets:
                untied.append(f"{gate.name}/{pin}")
        for pin, item in master.pins.items():
            net = netlist.pin_net.get((gate.name, pin))
            if item.direction == "OUTPUT" and net is not None and len(check.design.nets[net]) > 1:
                driving.append(f"{gate.name}/{pin}")
    problems = []
    if over:
        problems.append(f"over the fanout of {plan.fanout}: {listing(over)}")
    if idle:
        problems.append(f"tie cells without loads: {listing(idle)}")
    if untied:
        problems.append(f"{plural(len(untied), 'gate input')} untied: {listing(untied)}")
    if driving:
        problems.append(f"{plural(len(driving), 'gate output')} in use: {listing(driving)}")
    if not_gates:
        problems.append(f"named as used but not spare gates: {listing(not_gates)}")
    if unused:
        problems.append(f"named as used with the output open: {listing(unused)}")
    if not spares.ties:
        problems.append("no tie cells")
    if problems:
        return False, "; ".join(problems)
    counts = sorted(loads.values())
    free = len(spares.gate_cells) - len(check.used_spares)
    used = (f"; {plural(len(check.used_spares), 'gate')} in use by an ECO ({listing(sorted(check.used_spares))})"
            if check.used_spares else "")
    return True, (f"{len(spares.ties)} tie cells with {counts[0]} to {counts[-1]} loads (at most {plan.fanout}); "
                  f"the inputs of {plural(free, 'gate')} tied, their outputs open{used}")


def rule_spare_listing(check):
    spares = check.spares()
    listed = check.listed_spares()
    placed = {cell.name: cell.master for cell in spares.cells}
    only_placed = sorted(set(placed) - set(listed))
    only_listed = sorted(set(listed) - set(placed))
    masters = [f"{name} ({function(listed[name][0])} listed, {function(master)} placed)"
               for name, master in placed.items() if name in listed and listed[name][0] != master]
    problems = []
    if only_placed:
        problems.append(f"in the DEF only: {listing(only_placed)}")
    if only_listed:
        problems.append(f"in the listing only: {listing(only_listed)}")
    if masters:
        problems.append(f"masters differ: {listing(masters)}")
    if problems:
        return False, "; ".join(problems)
    return True, f"the listing and the DEF hold the same {len(placed)} spare and tie cells"


RULES = {name[5:]: function for name, function in globals().items() if name.startswith("rule_")}


# Main

def parse_arguments():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan targets.")
    parser.add_argument("--level", required=True, help="cu_simd or tattler_cu")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF to read, repeatable; replaces the platform LEFs and ADDITIONAL_LEFS")
    parser.add_argument("--platform", default=str(DEFAULT_PLATFORM), help="platform folder (PLATFORM_DIR)")
    parser.add_argument("--rules", default=str(DEFAULT_RULES), help="targets file")
    parser.add_argument("--spare-plan", help="the level's spare plan (flow/LEVEL/spares.tcl)")
    parser.add_argument("--spares", help="listing of the spare cells (spares.tsv beside the DEF)")
    parser.add_argument("--used-spares", help="file naming the spare gates that an ECO has put to use, one a line")
    parser.add_argument("--not-applicable", action="append", default=[], metavar="RULE=REASON",
                        help="take RULE out, giving the reason; repeatable")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    failed = passed = skipped = 0

    def verdict(word, name, detail):
        print(f"{word:<5} {name:<22} {detail}", flush=True)

    try:
        with open(arguments.rules, "rb") as stream:
            rules = tomllib.load(stream)
        if arguments.level not in rules:
            raise Unreadable(f"{arguments.rules}: no targets for level {arguments.level}")

        # A level like another takes that level's targets, with its own on top
        like = rules[arguments.level].get("like")
        if like is not None:
            if like not in rules or "like" in rules[like]:
                raise Unreadable(f"{arguments.rules}: {arguments.level} is like {like}, which has no targets of its own")
            rules[arguments.level] = {**rules[like], **{key: value for key, value in rules[arguments.level].items()
                                                        if key != "like"}}
        names = rules[arguments.level]["rules"]
        waived = {}
        for item in arguments.not_applicable:
            name, _, reason = item.partition("=")
            if name not in names or not reason.strip():
                raise Unreadable(f"--not-applicable {item}: give a rule of {arguments.level} and a reason")
            waived[name] = reason.strip()

        # The level's spare plan, whose $::env values come from its config.mk
        expects_spares = rules[arguments.level].get("spares", True)
        plan = spare_listing = None
        if arguments.spare_plan:
            if not expects_spares:
                raise Unreadable(f"--spare-plan {arguments.spare_plan}: the targets expect no spares "
                                 f"at {arguments.level}")
            progress(f"reading {arguments.spare_plan}")
            plan = SparePlan(arguments.spare_plan)
        if arguments.spares:
            progress(f"reading {arguments.spares}")
            spare_listing = read_listing(arguments.spares)
        used_spares = []
        if arguments.used_spares:
            if not plan:
                raise Unreadable(f"--used-spares {arguments.used_spares}: no spare plan given (--spare-plan)")
            progress(f"reading {arguments.used_spares}")
            used_spares = Path(arguments.used_spares).read_text().split()

        progress(f"reading {arguments.config}")
        platform = Path(arguments.platform)
        config = read_config(Path(arguments.config).resolve(), platform.resolve(),
                             plan.environment() if plan else ())
        if plan:
            plan.resolve(config, arguments.config)
        # A grade level lays out the module of its base level
        module = rules[arguments.level].get("design", arguments.level)
        if config.get("DESIGN_NAME") != module:
            raise Unreadable(f"{arguments.config}: DESIGN_NAME is {config.get('DESIGN_NAME')}, not {module}")
        lefs = arguments.lef
        if not lefs:
            if not platform.is_dir():
                raise Unreadable(f"no platform at {platform} (make platform, or give --platform)")
            lefs = [str(platform / name) for name in rules["lefs"]["platform"]]
            lefs += config.get("ADDITIONAL_LEFS", "").split()
        library = Library()
        for lef in lefs:
            progress(f"reading {lef}")
            library.read(lef)
        if not library.layers or not library.sites:
            raise Unreadable("the LEFs hold no routing layers or no site")

        progress(f"reading {arguments.def_file}")
        design = Design()
        design.read(arguments.def_file)
        if design.name != module:
            raise Unreadable(f"{arguments.def_file}: DESIGN is {design.name}, not {module}")
        progress(f"{len(design.components)} components, {len(design.ports)} pins, {len(design.nets)} nets")
        check = Check(arguments.level, design, library, config, rules, plan, spare_listing, used_spares)
    except (Unreadable, OSError, tomllib.TOMLDecodeError, KeyError, IndexError, ValueError) as error:
        verdict("FAIL", "input", f"cannot read: {error}")
        print(f"floorplan check {arguments.level}: 0 passed, 1 failed")
        return 1

    inputs = [arguments.def_file, arguments.config, f"{len(lefs)} LEFs"]
    inputs += [f"spare plan {arguments.spare_plan}"] if plan else []
    inputs += [f"{len(spare_listing)} listed spares"] if spare_listing is not None else []
    inputs += [f"{len(used_spares)} spares named as used"] if arguments.used_spares else []
    verdict("PASS", "input", ", ".join(inputs))
    for name in names:
        if name in waived:
            verdict("N/A", name, waived[name])
            skipped += 1
            continue
        if name.startswith("spare_") and not expects_spares:
            verdict("N/A", name, f"the targets expect no spares at {arguments.level}")
            skipped += 1
            continue
        try:
            ok, detail = RULES[name](check)
        except Unreadable as error:
            ok, detail = False, f"cannot judge: {error}"
        except Exception as error:
            ok, detail = False, f"cannot judge: {error!r}"
        verdict("PASS" if ok else "FAIL", name, detail)
        passed += ok
        failed += not ok

    # Spares by function and group
    if plan and expects_spares:
        try:
            print("\n".join(check.spares().table()))
        except Unreadable as error:
            print(f"spares: no table ({error})")
    print(f"floorplan check {arguments.level}: {passed} passed, {failed} failed, {skipped} not applicable")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
