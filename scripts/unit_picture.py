#!/usr/bin/env python3
"""Small layout picture"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

WHITE = (255, 255, 255)
OUTLINE = (40, 40, 40)
CELL = (214, 214, 214)
MACRO = (70, 84, 110)
MACRO_EDGE = (20, 24, 36)
PIN_COLOURS = [(0, 0, 0), (200, 0, 160), (0, 150, 200), (120, 120, 120)]

# LEF classes of cells with no logic, left out of the picture
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
ROTATED = {"E", "W", "FE", "FW"}


class Unusable(Exception):
    pass


def parse_colour(text):
    match = re.fullmatch(r"#?([0-9a-fA-F]{6})", text.strip())
    if not match:
        raise Unusable(f"colour {text!r} is not #rrggbb")
    value = int(match.group(1), 16)
    return (value >> 16, (value >> 8) & 0xFF, value & 0xFF)


def parse_group(text):
    name, equals, rest = text.partition("=")
    pattern, colon, colour = rest.rpartition(":")
    if not equals or not colon or not name or not pattern:
        raise Unusable(f"group {text!r} is not NAME=REGEX:#rrggbb")
    try:
        expression = re.compile(pattern)
    except re.error as error:
        raise Unusable(f"group {name}: bad expression {pattern!r}: {error}")
    return {"name": name, "pattern": pattern, "expression": expression, "colour": parse_colour(colour), "count": 0}


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not path.is_file():
            raise Unusable(f"no LEF file {path}")
        name = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macros[name]["size"] = (float(words[1]), float(words[3]))
    sized = {name: macro for name, macro in macros.items() if macro["size"]}
    if not sized:
        raise Unusable("the LEF files define no MACRO with a SIZE")
    return sized


def statements(lines, first):
    """Yield the statements of the section that starts at line index first."""
    words = []
    for line in lines[first + 1:]:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        if stripped.startswith("#"):
            continue
        for word in stripped.split():
            if word != ";":
                words.append(word.rstrip(";"))
            if word.endswith(";"):
                if words:
                    yield words
                words = []
    raise Unusable(f"section {lines[first].split()[0]} has no END")


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise ValueError(f"expected ( x y ) at {' '.join(words[at:at + 4])}")
    return int(float(words[at + 1])), int(float(words[at + 2]))


def parse_component(words):
    placement = None
    for at, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[at - 1] == "+":
            x, y = point(words, at + 1)
            placement = (x, y, words[at + 5])
    return words[1], words[2], placement


def parse_pin(words):
    pin = {"name": words[1], "special": False, "use": "SIGNAL", "ports": []}
    port = None
    for at in range(2, len(words)):
        word = words[at]
        if words[at - 1] != "+":
            continue
        if word == "SPECIAL":
            pin["special"] = True
        elif word == "USE":
            pin["use"] = words[at + 1]
        elif word == "PORT" or (word in ("LAYER", "PLACED", "FIXED", "COVER") and port is None):
            port = {"layers": [], "placement": None}
            pin["ports"].append(port)
        if word == "LAYER":
            low = words.index("(", at)
            port["layers"].append((words[at + 1], point(words, low), point(words, low + 4)))
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = point(words, at + 1)
            port["placement"] = (x, y, words[at + 5])
    return pin


def read_def(path):
    if not path.is_file():
        raise Unusable(f"no DEF file {path}")
    lines = path.read_text(errors="replace").splitlines()
    design = {"units": None, "die": None, "components": None, "pins": None}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            corners = [(int(float(words[at + 1])), int(float(words[at + 2])))
                       for at, word in enumerate(words) if word == "("]
            if len(corners) < 2:
                raise Unusable(f"{path}: DIEAREA holds {len(corners)} point")
            xs, ys = [x for x, _ in corners], [y for _, y in corners]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0].lower()
            design[section] = []
            for statement in statements(lines, index):
                try:
                    if statement[0] != "-":
                        raise ValueError("statement does not begin with -")
                    design[section].append(parse_component(statement) if section == "components"
                                           else parse_pin(statement))
                except (ValueError, IndexError) as error:
                    raise Unusable(f"{path}: unreadable {words[0]} entry {' '.join(statement[:8])}: {error}")
        if design["components"] is not None and design["pins"] is not None and design["die"]:
            break

    # Check that the sections are present
    missing = [name for name, key in (("UNITS DISTANCE MICRONS", "units"), ("DIEAREA", "die"),
                                      ("COMPONENTS", "components"), ("PINS", "pins")) if design[key] is None]
    if missing:
        raise Unusable(f"{path}: no {', no '.join(missing)}")
    if not design["components"]:
        raise Unusable(f"{path}: the COMPONENTS section is empty")
    return design


class Canvas:
    def __init__(self, die, width, margin):
        self.die = die
        self.margin = margin
        self.scale = (width - 2 * margin) / (die[2] - die[0])
        self.width = width
        self.height = int(round((die[3] - die[1]) * self.scale)) + 2 * margin
        self.pixels = bytearray(WHITE * (self.width * self.height))

    def column(self, x):
        return self.margin + (x - self.die[0]) * self.scale

    def row(self, y):
        return self.height - self.margin - (y - self.die[1]) * self.scale

    def fill(self, left, top, right, bottom, colour):
        left, right = max(int(left), 0), min(int(right), self.width)
        top, bottom = max(int(top), 0), min(int(bottom), self.height)
        line = bytes(colour) * (right - left)
        for row in range(top, bottom):
            start = (row * self.width + left) * 3
            self.pixels[start:start + len(line)] = line

    def box(self, x0, y0, x1, y1, colour, least=1):
        """Fill a rectangle in DEF units, at least least pixels a side."""
        left, right = self.column(x0), self.column(x1)
        top, bottom = self.row(y1), self.row(y0)
        right = max(round(right), int(left) + least)
        bottom = max(round(bottom), int(top) + least)
        self.fill(left, top, right, bottom, colour)

    def frame(self, x0, y0, x1, y1, colour):
        left, right = int(self.column(x0)), int(round(self.column(x1))) - 1
        top, bottom = int(self.row(y1)), int(round(self.row(y0))) - 1
        self.fill(left, top, right + 1, top + 1, colour)
        self.fill(left, bottom, right + 1, bottom + 1, colour)
        self.fill(left, top, left + 1, bottom + 1, colour)
        self.fill(right, top, right + 1, bottom + 1, colour)

    def write_png(self, path):
        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))
        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                         + chunk(b"IEND", b""))


def hex_colour(colour):
    return "#%02x%02x%02x" % colour


def main():
    parser = argparse.ArgumentParser(description="Draw a routed DEF small, with groups of cells in colour.")
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("output", type=Path, metavar="PNG")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="technology, cell or macro LEF")
    parser.add_argument("--group", action="append", default=[], metavar="NAME=REGEX:#rrggbb",
                        help="cells whose instance name matches REGEX, drawn in the colour; the first match counts")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--margin", type=int, default=8, help="pixels around the die, where the pins are marked")
    parser.add_argument("--ring", action="append", default=[], help="group whose cells also get a ring, to find them")
    parser.add_argument("--window", help="draw only X0,Y0,X1,Y1 in um, such as the area of a change")
    arguments = parser.parse_args()

    try:
        groups = [parse_group(text) for text in arguments.group]
        if not arguments.lef:
            raise Unusable("no --lef given")
        masters = read_lefs(arguments.lef)
        print(f"unit_picture: {len(masters)} cell and macro sizes from {len(arguments.lef)} LEF files", flush=True)
        design = read_def(arguments.def_file)
    except Unusable as error:
        sys.exit(f"unit_picture: {error}")
    die, units = design["die"], design["units"]
    print(f"unit_picture: die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
          f"{len(design['components'])} components, {len(design['pins'])} pins", flush=True)

    # Sort the placed components into macros, cells and physical cells
    unknown = sorted({master for _, master, _ in design["components"] if master not in masters})
    if unknown:
        sys.exit(f"unit_picture: {len(unknown)} masters have no LEF size: {', '.join(unknown[:5])}")
    macros, cells = [], []
    unplaced = physical = 0
    for name, master, placement in design["components"]:
        if placement is None:
            unplaced += 1
            continue
        kind = masters[master]["class"]
        if kind.startswith(PHYSICAL):
            physical += 1
            continue
        width, height = (round(size * units) for size in masters[master]["size"])
        if placement[2] in ROTATED:
            width, height = height, width
        shape = (placement[0], placement[1], placement[0] + width, placement[1] + height)
        entry = (re.sub(r"\\(.)", r"\1", name), master, shape)
        (macros if kind.startswith(("BLOCK", "PAD", "RING")) else cells).append(entry)
    if unplaced:
        print(f"unit_picture: {unplaced} unplaced components left out", flush=True)
    if not cells:
        sys.exit(f"unit_picture: {arguments.def_file} places no standard cell")

    # Draw the die, then the cells, the groups and the macros
    view = die
    if arguments.window:
        try:
            corners = [round(float(value) * units) for value in arguments.window.split(",")]
        except ValueError:
            corners = []
        if len(corners) != 4 or corners[0] >= corners[2] or corners[1] >= corners[3]:
            sys.exit(f"unit_picture: --window {arguments.window} is not X0,Y0,X1,Y1 in um")
        view = tuple(corners)
        print(f"unit_picture: window {arguments.window} um", flush=True)
    canvas = Canvas(view, arguments.width, arguments.margin)
    canvas.box(*die, (250, 250, 250))
    plain = 0
    marked = []
    for name, master, shape in cells:
        group = next((group for group in groups if group["expression"].search(name)), None)
        if group is None:
            canvas.box(*shape, CELL)
            plain += 1
        else:
            group["count"] += 1
            marked.append((group["colour"], shape))
    for colour, shape in marked:
        canvas.box(*shape, colour, least=2)
    ringed = [group["colour"] for group in groups if group["name"] in arguments.ring]
    unknown_rings = sorted(set(arguments.ring) - {group["name"] for group in groups})
    if unknown_rings:
        sys.exit(f"unit_picture: --ring names no group: {', '.join(unknown_rings)}")
    for colour, shape in marked:
        if colour in ringed:
            left, top = canvas.column(shape[0]), canvas.row(shape[3])
            for size in (6, 7):
                canvas.fill(left - size, top - size, left + size + 2, top - size + 1, colour)
                canvas.fill(left - size, top + size + 1, left + size + 2, top + size + 2, colour)
                canvas.fill(left - size, top - size, left - size + 1, top + size + 2, colour)
                canvas.fill(left + size + 1, top - size, left + size + 2, top + size + 2, colour)
    for name, master, shape in macros:
        canvas.box(*shape, MACRO)
        canvas.frame(*shape, MACRO_EDGE)
    canvas.frame(*die, OUTLINE)

    # Mark each signal pin across the die edge, in the colour of its layer
    marks = []
    for pin in design["pins"]:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        for port in pin["ports"]:
            if port["placement"] is None or not port["layers"]:
                continue
            layer, low, high = port["layers"][0]
            marks.append((layer, port["placement"][0] + (low[0] + high[0]) / 2,
                          port["placement"][1] + (low[1] + high[1]) / 2))
    layers = {layer: [PIN_COLOURS[index % len(PIN_COLOURS)], 0]
              for index, layer in enumerate(sorted({layer for layer, _, _ in marks}))}
    unplaced_pins = sum(1 for pin in design["pins"] if not pin["special"] and pin["use"] not in ("POWER", "GROUND")
                        and not any(port["placement"] and port["layers"] for port in pin["ports"]))
    if not marks:
        sys.exit(f"unit_picture: {arguments.def_file} places no signal pin")
    if unplaced_pins:
        print(f"unit_picture: {unplaced_pins} signal {'pin has' if unplaced_pins == 1 else 'pins have'} "
              "no placement and will not be marked", flush=True)
    inside, outside = 3, arguments.margin - 2
    for layer, x, y in marks:
        colour = layers[layer]
        colour[1] += 1
        column, row = canvas.column(x), canvas.row(y)
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(distances, key=distances.get)
        if edge == "west":
            canvas.fill(column - outside, row - 1, column + inside, row + 1, colour[0])
        elif edge == "east":
            canvas.fill(column - inside, row - 1, column + outside, row + 1, colour[0])
        elif edge == "south":
            canvas.fill(column - 1, row - inside, column + 1, row + outside, colour[0])
        else:
            canvas.fill(column - 1, row - outside, column + 1, row + inside, colour[0])

    # Fail on a group that drew nothing, so that a misspelt pattern is not missed
    empty = [group for group in groups if group["count"] == 0]
    if empty:
        sys.exit("unit_picture: no placed cell matches group "
                 + ", ".join(f"{group['name']} ({group['pattern']})" for group in empty))

    # Write the picture and its legend
    canvas.write_png(arguments.output)
    print(f"unit_picture: wrote {arguments.output} ({canvas.width} x {canvas.height} pixels, "
          f"{1000 / canvas.scale / units:.0f} nm a pixel)")
    print(f"legend: macros         {hex_colour(MACRO)}  {len(macros)} "
          f"({', '.join(sorted({master for _, master, _ in macros}))})")
    for group in groups:
        print(f"legend: {group['name']:<14} {hex_colour(group['colour'])}  {group['count']} cells  {group['pattern']}")
    print(f"legend: other cells    {hex_colour(CELL)}  {plain} cells ({physical} fill and tap cells not drawn)")
    for layer, (colour, count) in sorted(layers.items()):
        print(f"legend: pins {layer:<9} {hex_colour(colour)}  {count} pins")


if __name__ == "__main__":
    main()
