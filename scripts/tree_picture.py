#!/usr/bin/env python3
"""Clock tree picture"""

import argparse
import re
import sys
from collections import deque
from pathlib import Path

from unit_picture import ROTATED, WHITE, Canvas, Unusable, hex_colour, read_def, read_lefs, statements

DOMAIN_GATES = (r"^u_\w+_gate\.u_icg$", r"^g_issue_gate\[\d+\]\.u_issue_gate\.u_icg$")
STORAGE_GATES = r"^clockgate"
# Cells that the tree passes through, every other load being a leaf
THROUGH = r"^(BUF|HB\d|INV|CKINV|ICG)"
GATING = r"^ICG"

TRUNK = (0, 0, 0)
BRANCH_COLOURS = [(230, 25, 75), (60, 170, 60), (0, 110, 200), (245, 130, 48), (145, 30, 180),
                  (0, 170, 170), (220, 40, 210), (150, 100, 30), (120, 120, 0)]
MACRO = (150, 150, 150)
MACRO_EDGE = (95, 95, 95)
DIE = (252, 252, 252)
OUTLINE = (40, 40, 40)

# Legend glyphs, 5 pixels wide and 7 high with an eighth row for descenders,
# one hex byte a row with the left column in bit 4
GLYPHS = {
    " ": "00 00 00 00 00 00 00", "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e",
    "2": "0e 11 01 02 04 08 1f", "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02",
    "5": "1f 10 1e 01 01 11 0e", "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08",
    "8": "0e 11 11 0e 11 11 0e", "9": "0e 11 11 0f 01 02 0c", "a": "00 00 0e 01 0f 11 0f",
    "b": "10 10 16 19 11 11 1e", "c": "00 00 0e 10 10 11 0e", "d": "01 01 0d 13 11 11 0f",
    "e": "00 00 0e 11 1f 10 0e", "f": "06 09 08 1c 08 08 08", "g": "00 00 0f 11 11 0f 01 0e",
    "h": "10 10 16 19 11 11 11", "i": "04 00 0c 04 04 04 0e", "j": "02 00 06 02 02 02 12 0c",
    "k": "10 10 12 14 18 14 12", "l": "0c 04 04 04 04 04 0e", "m": "00 00 1a 15 15 11 11",
    "n": "00 00 16 19 11 11 11", "o": "00 00 0e 11 11 11 0e", "p": "00 00 1e 11 11 1e 10 10",
    "q": "00 00 0d 13 11 0f 01 01", "r": "00 00 16 19 10 10 10", "s": "00 00 0e 10 0e 01 1e",
    "t": "08 08 1c 08 08 09 06", "u": "00 00 11 11 11 13 0d", "v": "00 00 11 11 11 0a 04",
    "w": "00 00 11 11 15 15 0a", "x": "00 00 11 0a 04 0a 11", "y": "00 00 11 11 11 0f 01 0e",
    "z": "00 00 1f 02 04 08 1f", "_": "00 00 00 00 00 00 1f", ".": "00 00 00 00 00 0c 0c",
    ",": "00 00 00 00 0c 04 08", ":": "00 0c 0c 00 0c 0c 00", "-": "00 00 00 1f 00 00 00",
    "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08", "[": "0e 08 08 08 08 08 0e",
    "]": "0e 02 02 02 02 02 0e", "/": "00 01 02 04 08 10 00", "=": "00 00 1f 00 1f 00 00",
    "+": "00 04 04 1f 04 04 00", "*": "00 04 15 0e 15 04 00",
}
UNKNOWN_GLYPH = "1f 11 11 11 11 11 1f"


def read_pins(paths):
    """Direction and use of each pin of each LEF macro."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                pins[macro] = {}
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin]["direction"] = words[1].rstrip(";")
            elif macro and pin and words[0] == "USE":
                pins[macro][pin]["use"] = words[1].rstrip(";")
            elif macro and words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return pins


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_nets(path):
    """Connections of each net of the NETS section, as (instance, pin) pairs."""
    lines = path.read_text(errors="replace").splitlines()
    first = next((index for index, line in enumerate(lines) if line.split()[:1] == ["NETS"]), None)
    if first is None:
        raise Unusable(f"{path}: no NETS section")
    nets = {}
    for words in statements(lines, first):
        if words[0] != "-" or len(words) < 2:
            raise Unusable(f"{path}: unreadable NETS entry {' '.join(words[:8])}")
        connections = []
        at = 2
        while at < len(words) and words[at] != "+":
            if words[at] != "(" or at + 3 >= len(words) or words[at + 3] != ")":
                raise Unusable(f"{path}: net {words[1]}: unreadable connection {' '.join(words[at:at + 4])}")
            connections.append((unescape(words[at + 1]), words[at + 2]))
            at += 4
        nets[unescape(words[1])] = connections
    if not nets:
        raise Unusable(f"{path}: the NETS section is empty")
    return nets


def place(components, masters, units, gate_patterns):
    """Shape, centre and kind of each component."""
    instances = {}
    for name, master, placement in components:
        name = unescape(name)
        gating = bool(re.match(GATING, master))
        cell = {"master": master, "through": bool(re.match(THROUGH, master)), "gating": gating,
                "domain": gating and any(pattern.search(name) for pattern in gate_patterns),
                "macro": masters[master]["class"].startswith(("BLOCK", "PAD", "RING")),
                "origin": None, "shape": None, "centre": None}
        if placement is not None:
            width, height = (round(size * units) for size in masters[master]["size"])
            if placement[2] in ROTATED:
                width, height = height, width
            cell["origin"] = placement[:2]
            cell["shape"] = (placement[0], placement[1], placement[0] + width, placement[1] + height)
            cell["centre"] = (placement[0] + width / 2, placement[1] + height / 2)
        instances[name] = cell
    return instances


def trace(nets, clock, instances, pins):
    """Follow the clock from its port through buffers, inverters and clock gates.

    Returns the nets of the tree in breadth-first order, each with its
    driver, its loads (marked where the tree goes on through them) and the
    domain gate above it, None on the trunk."""
    start = next((name for name, connections in nets.items() if ("PIN", clock) in connections), None)
    if start is None:
        raise Unusable(f"no net connects the port {clock}")

    # Find the output nets of the cells that the tree can pass through
    outputs = {}
    for name, connections in nets.items():
        for instance, pin in connections:
            cell = instances.get(instance)
            if cell and cell["through"] and pins.get(cell["master"], {}).get(pin, {}).get("direction") == "OUTPUT":
                outputs.setdefault(instance, []).append((pin, name))

    # Walk the tree net by net
    tree = []
    seen = {start}
    queue = deque([(start, ("PIN", clock), None)])
    while queue:
        net, driver, gate = queue.popleft()
        loads = []
        for instance, pin in nets[net]:
            if (instance, pin) == driver:
                continue
            if instance == "PIN":
                loads.append({"instance": instance, "pin": pin, "followed": False})
                continue
            cell = instances.get(instance)
            if cell is None:
                raise Unusable(f"net {net} of the {clock} tree connects {instance}, which is not a component")
            clock_pins = [name for name, data in pins.get(cell["master"], {}).items()
                          if data["use"] == "CLOCK" and data["direction"] == "INPUT"]
            followed = cell["through"] and (not clock_pins or pin in clock_pins) and instance in outputs
            loads.append({"instance": instance, "pin": pin, "followed": followed})
            if not followed:
                continue
            for output_pin, output in outputs[instance]:
                if output not in seen:
                    seen.add(output)
                    queue.append((output, (instance, output_pin), instance if cell["domain"] else gate))
        tree.append({"net": net, "driver": driver, "loads": loads, "gate": gate})
    return tree


def count(tree, instances, gates):
    """Buffers, storage gates and leaves below the trunk and each domain gate."""
    branches = {}
    for index, gate in enumerate([None] + gates):
        colour = TRUNK if gate is None else BRANCH_COLOURS[(index - 1) % len(BRANCH_COLOURS)]
        branches[gate] = {"colour": colour, "buffers": 0, "storage": 0, "registers": 0, "macros": 0, "ports": 0}
    for net in tree:
        branch = branches[net["gate"]]
        for load in net["loads"]:
            cell = instances.get(load["instance"])
            if cell is None:
                branch["ports"] += 1
            elif load["followed"] and cell["domain"]:
                continue
            elif load["followed"]:
                branch["storage" if cell["gating"] else "buffers"] += 1
            else:
                branch["macros" if cell["macro"] else "registers"] += 1
    return branches


def draw_line(canvas, start, end, colour, width=1):
    """Draw a line between two points in DEF units."""
    x0, y0 = canvas.column(start[0]), canvas.row(start[1])
    x1, y1 = canvas.column(end[0]), canvas.row(end[1])
    steps = max(int(max(abs(x1 - x0), abs(y1 - y0))), 1)
    for step in range(steps + 1):
        x = x0 + (x1 - x0) * step / steps
        y = y0 + (y1 - y0) * step / steps
        canvas.fill(x, y, x + width, y + width, colour)


def draw_square(canvas, centre, colour, size, edge=None):
    column, row = int(canvas.column(centre[0])), int(canvas.row(centre[1]))
    if edge:
        canvas.fill(column - size - 1, row - size - 1, column + size + 2, row + size + 2, edge)
    canvas.fill(column - size, row - size, column + size + 1, row + size + 1, colour)


def draw_diamond(canvas, centre, colour, size, edge):
    column, row = int(canvas.column(centre[0])), int(canvas.row(centre[1]))
    for offset in range(-size - 1, size + 2):
        half = size + 1 - abs(offset)
        canvas.fill(column - half, row + offset, column + half + 1, row + offset + 1, edge)
    for offset in range(-size + 1, size):
        half = size - 1 - abs(offset)
        canvas.fill(column - half, row + offset, column + half + 1, row + offset + 1, colour)


def draw_text(canvas, left, top, text, colour):
    for index, character in enumerate(text):
        rows = GLYPHS.get(character, UNKNOWN_GLYPH).split()
        for y, bits in enumerate(rows):
            value = int(bits, 16)
            for x in range(5):
                if value & (0x10 >> x):
                    column = left + index * 6 + x
                    canvas.fill(column, top + y, column + 1, top + y + 1, colour)


def lighter(colour, share):
    return tuple(int(value + (255 - value) * share) for value in colour)


def describe(branch):
    text = (f"{branch['buffers']} buffers, {branch['storage']} storage gates, "
            f"{branch['registers']} registers, {branch['macros']} macros")
    return text + (f", {branch['ports']} ports" if branch["ports"] else "")


def main():
    parser = argparse.ArgumentParser(description="Draw the clock tree of a routed DEF, coloured by domain gate.")
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("output", type=Path, metavar="PNG")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="technology, cell or macro LEF")
    parser.add_argument("--clock", default="sclk", help="clock port at the root of the tree")
    parser.add_argument("--gate", action="append", default=[], metavar="REGEX",
                        help="instance names of the domain gates, by default the top's module and issue gates")
    parser.add_argument("--expect-gates", action="store_true", help="fail unless the tree holds a domain gate")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    parser.add_argument("--margin", type=int, default=12, help="pixels around the die")
    arguments = parser.parse_args()

    # Read the cell sizes and pins, then the placed design and its nets
    try:
        gate_patterns = [re.compile(text) for text in (arguments.gate or DOMAIN_GATES)]
    except re.error as error:
        sys.exit(f"tree_picture: bad --gate expression: {error}")
    try:
        if not arguments.lef:
            raise Unusable("no --lef given")
        masters = read_lefs(arguments.lef)
        pins = read_pins(arguments.lef)
        print(f"tree_picture: {len(masters)} cell and macro sizes from {len(arguments.lef)} LEF files", flush=True)
        design = read_def(arguments.def_file)
        die, units = design["die"], design["units"]
        print(f"tree_picture: die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
              f"{len(design['components'])} components", flush=True)
        port = next((pin for pin in design["pins"] if pin["name"] == arguments.clock), None)
        if port is None:
            raise Unusable(f"{arguments.def_file} has no {arguments.clock} port")
        root = next((entry["placement"][:2] for entry in port["ports"] if entry["placement"]), None)
        if root is None:
            raise Unusable(f"the {arguments.clock} port has no placement")
        nets = read_nets(arguments.def_file)
        print(f"tree_picture: {len(nets)} nets", flush=True)
    except Unusable as error:
        sys.exit(f"tree_picture: {error}")

    # Follow the tree and sort it into the trunk and the domain gates' branches
    unknown = sorted({master for _, master, _ in design["components"] if master not in masters})
    if unknown:
        sys.exit(f"tree_picture: {len(unknown)} masters have no LEF size: {', '.join(unknown[:5])}")
    instances = place(design["components"], masters, units, gate_patterns)
    try:
        tree = trace(nets, arguments.clock, instances, pins)
    except Unusable as error:
        sys.exit(f"tree_picture: {error}")
    gates = sorted({net["driver"][0] for net in tree if net["gate"] == net["driver"][0]})
    print(f"tree_picture: {len(tree)} nets in the {arguments.clock} tree, {len(gates)} domain gates", flush=True)
    if arguments.expect_gates and not gates:
        sys.exit(f"tree_picture: no domain gate drives a net of the {arguments.clock} tree "
                 f"(names matching {', '.join(pattern.pattern for pattern in gate_patterns)})")
    if len(gates) > len(BRANCH_COLOURS):
        print(f"tree_picture: {len(gates)} domain gates share {len(BRANCH_COLOURS)} colours", flush=True)
    branches = count(tree, instances, gates)
    cells = {load["instance"] for net in tree for load in net["loads"] if load["instance"] in instances}
    unplaced = sorted(name for name in cells if instances[name]["centre"] is None)
    if unplaced:
        sys.exit(f"tree_picture: {len(unplaced)} cells of the tree have no placement: {', '.join(unplaced[:5])}")
    other_gates = sorted(name for name in cells if instances[name]["gating"] and not instances[name]["domain"]
                         and not re.match(STORAGE_GATES, name))
    if other_gates:
        print(f"tree_picture: {len(other_gates)} other clock gates counted as storage gates: "
              f"{', '.join(other_gates[:4])}", flush=True)

    # Leave room below the die for the legend
    lines, pitch = 3 + len(gates), 11
    scale = (arguments.width - 2 * arguments.margin) / (die[2] - die[0])
    view = (die[0], die[1] - int((lines * pitch + 4) / scale) - 1, die[2], die[3])
    canvas = Canvas(view, arguments.width, arguments.margin)

    # Draw the die and the macros
    canvas.box(*die, DIE)
    for cell in instances.values():
        if cell["macro"] and cell["shape"]:
            canvas.box(*cell["shape"], MACRO)
            canvas.frame(*cell["shape"], MACRO_EDGE)
    canvas.frame(*die, OUTLINE)

    # Draw the wires to the leaves faint, then the tree and its cells above them
    def where(instance):
        return root if instance == "PIN" else instances[instance]["centre"]

    for net in tree:
        colour = lighter(branches[net["gate"]]["colour"], 0.75)
        for load in net["loads"]:
            if not load["followed"] and load["instance"] != "PIN":
                draw_line(canvas, where(net["driver"][0]), where(load["instance"]), colour)
    for net in tree:
        for load in net["loads"]:
            if load["followed"]:
                draw_line(canvas, where(net["driver"][0]), where(load["instance"]),
                          branches[net["gate"]]["colour"], 2)
    for size, edge, gating in ((1, None, True), (2, WHITE, False)):
        for net in tree:
            instance = net["driver"][0]
            if instance != "PIN" and not instances[instance]["domain"] and instances[instance]["gating"] == gating:
                draw_square(canvas, where(instance), branches[net["gate"]]["colour"], size, edge)
    for gate in gates:
        draw_diamond(canvas, where(gate), branches[gate]["colour"], 7, OUTLINE)
    draw_square(canvas, root, TRUNK, 4, WHITE)

    # Write the legend under the die
    left, top = arguments.margin, int(canvas.row(die[1])) + 6
    title = f"{arguments.clock} tree of {arguments.def_file.name}, {len(gates)} domain gates"
    draw_text(canvas, left, top, title, OUTLINE)
    draw_text(canvas, left, top + pitch, "diamond: domain gate, square: buffer, small square: storage gate, "
              "faint line: register or macro, grey: macro", OUTLINE)
    entries = [("trunk", branches[None])] + [(gate, branches[gate]) for gate in gates]
    for index, (name, branch) in enumerate(entries):
        row = top + pitch * (index + 2)
        canvas.fill(left, row, left + 12, row + 7, branch["colour"])
        draw_text(canvas, left + 18, row, f"{name}: {describe(branch)}", OUTLINE)
    canvas.write_png(arguments.output)
    print(f"tree_picture: wrote {arguments.output} ({canvas.width} x {canvas.height} pixels)", flush=True)

    # Print the summary
    print(f"tree: trunk {hex_colour(TRUNK)}: {describe(branches[None])}")
    for gate in gates:
        x, y = (value / units for value in instances[gate]["origin"])
        print(f"tree: {gate} at ({x:.3f}, {y:.3f}) um {hex_colour(branches[gate]['colour'])}: "
              f"{describe(branches[gate])}")
    print(f"tree: {len(gates)} domain gates, {sum(branch['buffers'] for branch in branches.values())} buffers, "
          f"{sum(branch['storage'] for branch in branches.values())} storage gates in all")


if __name__ == "__main__":
    main()
