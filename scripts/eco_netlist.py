#!/usr/bin/env python3
"""Functional ECO patch between two gate netlists"""

import argparse
import gzip
import heapq
import json
import random
import re
import sys
from collections import defaultdict, deque


# Liberty

def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()

    # Find every group with its span and parent
    groups, stack = [], []
    for found in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}", text):
        if found.group(1):
            groups.append([found.group(1), found.group(2).strip().strip('"'), found.end(), None,
                           stack[-1] if stack else None, []])
            if stack:
                groups[stack[-1]][5].append(len(groups) - 1)
            stack.append(len(groups) - 1)
        elif stack:
            groups[stack.pop()][3] = found.start()

    def own_text(index):
        kind, name, begin, finish, parent, children = groups[index]
        parts, position = [], begin
        for child in children:
            parts.append(text[position:groups[child][2]])
            position = groups[child][3] or finish
        parts.append(text[position:finish])
        return "".join(parts)

    for index, (kind, name, begin, finish, parent, children) in enumerate(groups):
        if kind != "cell" or name in cells:
            continue
        cell = {"inputs": [], "outputs": {}, "sequential": False, "clock": set(), "buses": {}}
        if "clock_gating_integrated_cell" in own_text(index):
            cell["sequential"] = True
        for child in children:
            child_kind, child_name = groups[child][0], groups[child][1]
            if child_kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                cell["sequential"] = True
                if child_kind == "ff":
                    cell["ff"] = dict(re.findall(r"\b(clocked_on|next_state|clear|preset)\s*:\s*\"([^\"]*)\"",
                                                 own_text(child)))
                    cell["ff"]["state"] = [part.strip() for part in child_name.split(",")]
                continue
            if child_kind not in ("pin", "bus"):
                continue
            attributes = own_text(child)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", attributes)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
            if re.search(r"\bclock\s*:\s*true", attributes):
                cell["clock"].add(child_name)
            if not direction:
                continue
            if child_kind == "bus":
                cell["buses"][child_name] = direction.group(1)
            elif direction.group(1) == "input":
                cell["inputs"].append(child_name)
            elif direction.group(1) in ("output", "inout"):
                cell["outputs"][child_name] = function.group(1) if function else None
        cells[name] = cell


def compile_function(text, inputs):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^|&']|\d", text)
    parts, previous = [], None
    for token in tokens:
        operand = re.match(r"[A-Za-z_]\w*|\d", token)
        if (operand or token in "(!") and previous is not None and (re.match(r"[A-Za-z_]\w*|\d", previous) or previous in ")'"):
            parts.append("&")
        if token == "!":
            parts.append("~")
        elif token == "*":
            parts.append("&")
        elif token == "+":
            parts.append("|")
        elif token == "'":
            parts[-1:] = ["(~" + parts[-1] + ")"]
        elif token == "0":
            parts.append("0")
        elif token == "1":
            parts.append("MASK")
        elif operand:
            if token not in inputs:
                return None
            parts.append(f"v[{inputs.index(token)}]")
        else:
            parts.append(token)
        previous = token
    return eval("lambda v, MASK: (" + " ".join(parts) + ") & MASK")


# Verilog netlist

def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not found:
        sys.exit(f"eco: no module {top} in {path}")
    body = found.group(1)
    statements = split_statements(body)
    netlist = {"inputs": [], "outputs": [], "cells": {}, "assigns": []}
    for statement in statements:
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            for name, width in declared(statement):
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in width]
                netlist["inputs" if words[0] == "input" else "outputs"].extend(bits)
        elif words[0] in ("wire", "reg", "tri", "supply0", "supply1"):
            continue
        elif words[0] == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            netlist["assigns"].append((net_name(left), net_name(right)))
        elif statement.startswith("(") or words[0] == "module":
            continue
        else:
            cell = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not cell:
                sys.exit(f"eco: cannot read '{statement[:120]}' in {path}")
            pins = {}
            for pin in re.finditer(r"\.([\w$]+)\s*\(\s*([^()]*?)\s*\)", cell.group(3)):
                connection = pin.group(2)
                if connection.startswith("{"):
                    bits = [net_name(bit) for bit in split_concatenation(connection[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin.group(1)}[{index}]"] = bit
                elif connection:
                    pins[pin.group(1)] = net_name(connection)
            netlist["cells"][unescape(cell.group(2))] = {"master": unescape(cell.group(1)), "pins": pins}
    return netlist


def split_statements(body):
    statements, current = [], []
    index, length = 0, len(body)
    while index < length:
        char = body[index]
        if char == "\\":
            end = index
            while end < length and not body[end].isspace():
                end += 1
            current.append(body[index:end] + " ")
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return statements


def split_concatenation(text):
    bits = []
    for part in re.findall(r"\\\S+|[^,\s]+", text):
        if part == ",":
            continue
        found = re.fullmatch(r"([\w$]+)\[(\d+):(\d+)\]", part)
        if found:
            high, low = int(found.group(2)), int(found.group(3))
            step = -1 if high >= low else 1
            bits.extend(f"{found.group(1)}[{bit}]" for bit in range(high, low + step, step))
        else:
            bits.append(part)
    return bits


def direction(master, pin):
    if pin in master["inputs"]:
        return "input"
    if pin in master["outputs"]:
        return "output"
    base = pin.split("[")[0]
    return master["buses"].get(base)


def declared(statement):
    statement = statement.split(None, 1)[1]
    width = None
    found = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", statement, flags=re.S)
    if found:
        high, low = int(found.group(1)), int(found.group(2))
        width = range(low, high + 1) if high >= low else range(low, high - 1, -1)
        statement = found.group(3)
    for name in statement.split(","):
        name = name.strip()
        if name:
            yield unescape(name), width


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"1'b[01]|1'h[01]", text):
        return "1'b" + text[-1]
    if text.startswith("\\"):
        return unescape(text)
    return re.sub(r"\s+", "", text)


# Simulation

class Model:
    def __init__(self, netlist, library, width, seed_values, constants):
        self.netlist = netlist
        self.library = library
        self.mask = (1 << width) - 1
        self.driver = {}
        self.loads = defaultdict(list)
        self.value = {}
        self.sources = {}
        self.sinks = {}
        alias = {}
        for left, right in netlist["assigns"]:
            alias[left] = right
        self.alias = alias

        for name, cell in netlist["cells"].items():
            master = library.get(cell["master"])
            if master is None:
                sys.exit(f"eco: no Liberty cell {cell['master']} for {name}")
            for pin, net in cell["pins"].items():
                kind = direction(master, pin)
                if kind in ("output", "inout"):
                    self.driver[net] = (name, pin)
                elif kind == "input":
                    self.loads[net].append((name, pin))
                else:
                    sys.exit(f"eco: {cell['master']} has no pin {pin} ({name})")

        # Give every source a value: inputs, register and macro outputs
        for port in netlist["inputs"]:
            self.value[port] = constants.get(port, seed_values(port))
        self.value["1'b0"] = 0
        self.value["1'b1"] = self.mask
        self.combinational = []
        for name, cell in netlist["cells"].items():
            master = library[cell["master"]]
            functions = {pin: master["outputs"][pin] for pin in master["outputs"]}
            if master["sequential"] or master["buses"] or not functions \
                    or any(function is None for function in functions.values()):
                for pin, net in cell["pins"].items():
                    kind = direction(master, pin)
                    if kind in ("output", "inout"):
                        self.value[net] = seed_values(f"{name}/{pin}")
                        self.sources[f"{name}/{pin}"] = net
                    elif kind == "input" and pin not in master["clock"]:
                        self.sinks[f"{name}/{pin}"] = net
            else:
                self.combinational.append(name)
        for port in netlist["outputs"]:
            self.sinks[port] = port
        self.order = self.sort()

    def resolve(self, net):
        seen = 0
        while net in self.alias and net not in self.driver and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def sort(self):
        pending = {}
        users = defaultdict(list)
        for name in self.combinational:
            cell = self.netlist["cells"][name]
            master = self.library[cell["master"]]
            count = 0
            for pin in master["inputs"]:
                net = self.resolve(cell["pins"].get(pin, "1'b0"))
                if net in self.driver and self.driver[net][0] in self.netlist["cells"] \
                        and self.driver[net][0] not in self.sources_cells():
                    count += 1
                    users[self.driver[net][0]].append(name)
            pending[name] = count
        ready = deque(name for name, count in pending.items() if count == 0)
        order = []
        while ready:
            name = ready.popleft()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(self.combinational):
            sys.exit(f"eco: {len(self.combinational) - len(order)} cells sit on combinational loops")
        return order

    def sources_cells(self):
        if not hasattr(self, "_source_cells"):
            self._source_cells = {key.split("/")[0] for key in self.sources}
        return self._source_cells

    def net_value(self, net):
        net = self.resolve(net)
        if net not in self.value:
            sys.exit(f"eco: net {net} has no driver")
        return self.value[net]

    def run(self, overrides=None):
        overrides = overrides or {}
        for name in self.order:
            cell = self.netlist["cells"][name]
            master = self.library[cell["master"]]
            inputs = []
            for pin in master["inputs"]:
                if (name, pin) in overrides:
                    inputs.append(overrides[(name, pin)])
                else:
                    inputs.append(self.net_value(cell["pins"].get(pin, "1'b0")))
            for pin, function in master["outputs"].items():
                net = cell["pins"].get(pin)
                if net is not None:
                    self.value[net] = master["compiled"][pin](inputs, self.mask)

    def evaluate(self, name, overrides, local):
        cell = self.netlist["cells"][name]
        master = self.library[cell["master"]]
        inputs = []
        for pin in master["inputs"]:
            if (name, pin) in overrides:
                inputs.append(overrides[(name, pin)])
            else:
                net = self.resolve(cell["pins"].get(pin, "1'b0"))
                inputs.append(local[net] if net in local else self.value[net])
        return {cell["pins"][pin]: master["compiled"][pin](inputs, self.mask)
                for pin in master["outputs"] if pin in cell["pins"]}

    def trial(self, overrides, fresh):
        """Sink values that change when the pins in fresh take their overrides."""
        if not hasattr(self, "position"):
            self.position = {name: index for index, name in enumerate(self.order)}
            self.readers = defaultdict(list)
            for name in self.order:
                cell = self.netlist["cells"][name]
                for pin in self.library[cell["master"]]["inputs"]:
                    self.readers[self.resolve(cell["pins"].get(pin, "1'b0"))].append(name)
            self.sink_nets = defaultdict(list)
            for key, net in self.sinks.items():
                self.sink_nets[self.resolve(net)].append(key)
        local, changed_sinks = {}, {}
        queue = []
        for name, pin in fresh:
            if name in self.position:
                queue.append(self.position[name])
            elif f"{name}/{pin}" in self.sinks:
                changed_sinks[f"{name}/{pin}"] = overrides[(name, pin)]
        queue = sorted(set(queue))
        done = set()
        heapq.heapify(queue)
        while queue:
            index = heapq.heappop(queue)
            if index in done:
                continue
            done.add(index)
            for net, value in self.evaluate(self.order[index], overrides, local).items():
                if value == (local[net] if net in local else self.value[net]):
                    continue
                local[net] = value
                for reader in self.readers.get(net, []):
                    heapq.heappush(queue, self.position[reader])
                for key in self.sink_nets.get(net, []):
                    name, _, pin = key.partition("/")
                    if (name, pin) not in overrides:
                        changed_sinks[key] = value
        return changed_sinks

    def sink_values(self, overrides=None):
        values = {}
        for key, net in self.sinks.items():
            name, _, pin = key.partition("/")
            if overrides and (name, pin) in overrides:
                values[key] = overrides[(name, pin)]
            else:
                values[key] = self.net_value(net)
        return values



# Spare cells

THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
DRIVE = re.compile(r"^(.+?)x(?:p\d+|\d+(?:p\d+)?)[A-Za-z]*$")


def function_name(master):
    """The master's name without threshold and drive: OR2 of OR2x2_ASAP7_75t_R."""
    stem = THRESHOLD.sub("", master)
    found = DRIVE.match(stem)
    return found.group(1) if found else stem


def flop_polarity(cell):
    """How the output of a plain rising-edge flop follows D with scan off:
    'same' or 'inverted', and None for any other sequential cell."""
    ff = cell.get("ff")
    if not ff or "clear" in ff or "preset" in ff or len(cell["outputs"]) != 1 or "D" not in cell["inputs"]:
        return None
    if not re.fullmatch(r"\w+", ff.get("clocked_on", "").strip()):
        return None
    function = next(iter(cell["outputs"].values()))
    if function not in ff["state"]:
        return None
    step = compile_function(ff.get("next_state", ""), cell["inputs"])
    if step is None:
        return None
    state = step([1 if name == "D" else 0 for name in cell["inputs"]], 1)
    value = state if function == ff["state"][0] else 1 - state
    return "same" if value else "inverted"


def same_function(first, second):
    """Two combinational cells with the same pins and truth table."""
    if sorted(first["inputs"]) != sorted(second["inputs"]) or sorted(first["outputs"]) != sorted(second["outputs"]):
        return False
    pins = sorted(first["inputs"])
    for pattern in range(1 << len(pins)):
        values = {pin: (pattern >> index) & 1 for index, pin in enumerate(pins)}
        for output in first["outputs"]:
            left = first["compiled"].get(output)
            right = second["compiled"].get(output)
            if left is None or right is None:
                return False
            if left([values[pin] for pin in first["inputs"]], 1) != right([values[pin] for pin in second["inputs"]], 1):
                return False
    return True


# Layout

ORIENTATIONS = {
    "N": lambda x, y, width, height: (x, y),
    "S": lambda x, y, width, height: (width - x, height - y),
    "FN": lambda x, y, width, height: (width - x, y),
    "FS": lambda x, y, width, height: (x, height - y),
    "W": lambda x, y, width, height: (height - y, x),
    "E": lambda x, y, width, height: (y, width - x),
    "FW": lambda x, y, width, height: (y, x),
    "FE": lambda x, y, width, height: (height - y, width - x),
}


def read_lef(paths):
    """Size and pin centres (um) of each macro."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
            size = re.search(r"\bSIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)", macro.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), flags=re.M | re.S):
                rects = [tuple(float(value) for value in rect) for rect in
                         re.findall(r"\bRECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                if rects:
                    pins[pin.group(1)] = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                                          (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
            masters[macro.group(1)] = {"size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                                       "pins": pins}
    return masters


def read_def(path):
    """Placed components (master, x, y, orientation) and port places of a DEF, in um."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"\bUNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        sys.exit(f"eco: no UNITS in {path}")
    scale = float(units.group(1))

    def section(name):
        found = re.search(r"^\s*" + name + r"\s+\d+\s*;(.*?)^\s*END\s+" + name + r"\b", text, flags=re.M | re.S)
        if not found:
            sys.exit(f"eco: no {name} section in {path}")
        return found.group(1)

    place = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    components = {}
    for item in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section("COMPONENTS"), flags=re.M):
        found = place.search(item.group(3))
        if found:
            components[item.group(1).replace("\\", "")] = (item.group(2), int(found.group(1)) / scale,
                                                           int(found.group(2)) / scale, found.group(3))
    pins = {}
    for item in re.finditer(r"^\s*-\s+(\S+)([^;]*);", section("PINS"), flags=re.M):
        found = place.search(item.group(2))
        if found:
            pins[item.group(1).replace("\\", "")] = (int(found.group(1)) / scale, int(found.group(2)) / scale)
    if not components:
        sys.exit(f"eco: no placed component in {path}")
    return {"components": components, "pins": pins}


class Places:
    """Places of instances' pins and of ports in the start layout."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters

    def pin(self, instance, pin):
        if instance is None:
            return self.layout["pins"].get(pin)
        component = self.layout["components"].get(instance)
        if component is None:
            return None
        master, x, y, orientation = component
        macro = self.masters.get(master)
        if macro is None:
            return (x, y)
        width, height = macro["size"]
        offset_x, offset_y = macro["pins"].get(pin, (width / 2, height / 2))
        dx, dy = ORIENTATIONS.get(orientation, ORIENTATIONS["N"])(offset_x, offset_y, width, height)
        return (x + dx, y + dy)

    def centre(self, instance):
        return self.pin(instance, None)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def where(point):
    return f"({point[0]:.3f}, {point[1]:.3f}) um"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--ignore-sink", action="append", default=[], help="sink left out of the comparison (regex)")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--bits", type=int, default=4096)
    parser.add_argument("--mode", choices=("cell", "metal"), default="cell",
                        help="cell: new cells; metal: the start layout's spare cells only")
    parser.add_argument("--def", dest="layout", help="routed DEF of the start layout (metal mode)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the start layout's masters (metal mode)")
    parser.add_argument("--spare-pattern", default=r"spare_(?P<group>.+)_(?P<index>\d+)",
                        help="spare cell names, with the group as (?P<group>...)")
    parser.add_argument("--spare-clock", default="sclk", help="clock port of the spare flops")
    parser.add_argument("--edits", required=True, help="Tcl file of database edits to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    args = parser.parse_args()
    metal = args.mode == "metal"
    if metal and not args.layout:
        parser.error("--mode metal needs --def")

    # Read the cells' functions
    library = {}
    for path in args.lib:
        read_liberty(path, library)
    for name, cell in library.items():
        cell["compiled"] = {}
        for pin, function in cell["outputs"].items():
            if function is not None and not cell["sequential"]:
                compiled = compile_function(function, cell["inputs"])
                if compiled is None:
                    cell["outputs"][pin] = None
                cell["compiled"][pin] = compiled
    print(f"eco: {len(library)} Liberty cells read")

    start = read_netlist(args.start, args.top)
    new = read_netlist(args.new, args.top)
    print(f"eco: start netlist {len(start['cells'])} cells, new netlist {len(new['cells'])} cells, {args.mode} mode")

    # Split the two-input groups of the new netlist's AND-OR gates out as
    # unloaded AND2 and OR2 cells, so that a patch can take part of a gate
    # into which synthesis merged the change (an OR of two signals inside
    # an OA211, say)
    split = {"OA": "OR2", "OAI": "OR2", "AO": "AND2", "AOI": "AND2"}
    gates = {}
    for kind in ("OR2", "AND2"):
        preferred = f"{kind}x2_ASAP7_75t_R"
        gates[kind] = preferred if preferred in library else next(
            (name for name in sorted(library) if function_name(name) == kind and not library[name]["sequential"]), None)
    parts, seen = 0, set()
    for name, cell in list(new["cells"].items()):
        master = library.get(cell["master"])
        family = re.match(r"(OAI|AOI|OA|AO)\d", function_name(cell["master"]))
        if master is None or master["sequential"] or not family:
            continue
        groups = defaultdict(list)
        for pin in master["inputs"]:
            groups[pin.rstrip("0123456789")].append(pin)
        for pins in groups.values():
            gate = split[family.group(1)]
            if len(pins) != 2 or not all(pin in cell["pins"] for pin in pins) or gates[gate] is None:
                continue
            inputs = tuple(sorted(cell["pins"][pin] for pin in pins))
            if (gate, inputs) in seen:
                continue
            seen.add((gate, inputs))
            new["cells"][f"{args.prefix}_part{parts}"] = {
                "master": gates[gate], "pins": {"A": inputs[0], "B": inputs[1], "Y": f"{args.prefix}_part{parts}_y"}}
            parts += 1
    print(f"eco: {parts} two-input parts of AND-OR gates of the new netlist added as candidates")

    # Give both netlists the same random sources, keyed by instance and pin
    generator = random.Random(1)
    seeds = {}
    aliases = {}

    def seed_values(key):
        key = aliases.get(key, key)
        if key not in seeds:
            seeds[key] = generator.getrandbits(args.bits)
        return seeds[key]

    mask = (1 << args.bits) - 1
    constants = {}
    for hold in args.hold:
        port, _, level = hold.partition("=")
        constants[port] = mask if level == "1" else 0
    before = Model(start, library, args.bits, seed_values, constants)
    after = Model(new, library, args.bits, seed_values, constants)

    # New registers, which only spare flops can take
    new_registers = {}
    if metal:
        for name, cell in new["cells"].items():
            master = library[cell["master"]]
            if name in start["cells"] or not master["sequential"]:
                continue
            if flop_polarity(master) is None:
                sys.exit(f"eco: new register {name} ({cell['master']}) is not a plain rising-edge flop, "
                         f"so no spare flop can take it")
            clock = after.resolve(cell["pins"].get(next(iter(master["clock"]), ""), ""))
            if clock != args.spare_clock:
                sys.exit(f"eco: new register {name} is clocked by {clock}, and the spare flops by {args.spare_clock}")
            output = next(iter(master["outputs"]))
            new_registers[name] = {"name": name, "master": cell["master"], "output": output,
                                   "net": after.resolve(cell["pins"][output]), "d": cell["pins"].get("D", "1'b0"),
                                   "placeholder": f"{args.prefix}_register{len(new_registers)}"}
        if new_registers:
            print(f"eco: {len(new_registers)} new registers: {' '.join(sorted(new_registers))}")
    register_sources = {f"{name}/{register['output']}" for name, register in new_registers.items()}
    register_sinks = {f"{name}/D" for name in new_registers}

    missing = sorted(set(after.sources) - set(before.sources) - register_sources)
    if missing:
        sys.exit(f"eco: {len(missing)} sources of the new netlist are not in the start one, such as {missing[:5]}")
    before.run()
    after.run()

    ignored = [re.compile(pattern) for pattern in args.ignore_sink]
    keys = [key for key in after.sinks if key in before.sinks and not any(p.search(key) for p in ignored)]
    lost = [key for key in after.sinks if key not in before.sinks and key not in register_sinks
            and not any(p.search(key) for p in ignored)]
    if lost:
        sys.exit(f"eco: {len(lost)} sinks of the new netlist are not in the start one, such as {lost[:5]}")
    old_values = before.sink_values()
    new_values = after.sink_values()
    changed = [key for key in keys if old_values[key] != new_values[key]]
    print(f"eco: {len(keys)} sinks compared, {len(changed)} differ")
    if not changed:
        sys.exit("eco: the netlists agree at every sink, so there is nothing to patch")
    for key in changed[:20]:
        print(f"eco:   differs {key}")

    # Nets that no patch may read: tie cells' outputs and literal constants,
    # and the outputs of unused spares, whose tied inputs make them constants
    # (gates) or scan data (flops)
    constant_nets = {"1'b0", "1'b1"}
    for name, cell in start["cells"].items():
        master = library[cell["master"]]
        functions = list(master["outputs"].values())
        if not master["sequential"] and functions and all(function in ("0", "1") for function in functions):
            constant_nets |= {before.resolve(net) for pin, net in cell["pins"].items() if pin in master["outputs"]}
    spare_pattern = re.compile(args.spare_pattern)
    spares = {}
    for name, cell in start["cells"].items():
        found = spare_pattern.fullmatch(name)
        if not found:
            continue
        master = library[cell["master"]]
        if master["sequential"]:
            if flop_polarity(master) is None:
                continue
            kind, data = "flop", ["D"]
        else:
            kind, data = function_name(cell["master"]), list(master["inputs"])
        tied = all(cell["pins"].get(pin) and before.resolve(cell["pins"][pin]) in constant_nets for pin in data)
        outputs = [cell["pins"][pin] for pin in master["outputs"] if cell["pins"].get(pin)]
        free = kind == "flop" or all(not before.loads.get(before.resolve(net)) for net in outputs)
        spares[name] = {"name": name, "group": found.group("group"), "master": cell["master"], "kind": kind,
                        "unused": tied and free, "ties": {pin: cell["pins"].get(pin) for pin in data},
                        "outputs": {pin: cell["pins"].get(pin) for pin in master["outputs"]}}
    spare_nets = {before.resolve(net) for spare in spares.values() if spare["unused"]
                  for net in spare["outputs"].values() if net}
    unused_count = sum(1 for spare in spares.values() if spare["unused"])
    print(f"eco: {len(constant_nets) - 2} tie nets and {len(spare_nets)} outputs of the {unused_count} unused "
          f"spares ({len(spares)} in all) are kept from the patch")
    if metal and not unused_count:
        sys.exit(f"eco: the start netlist has no unused spare cell named like {args.spare_pattern}")

    # Index the start netlist's nets by value, both polarities, the
    # shallowest first so that new cells read signals near their source
    depth = {}
    for name in before.order:
        cell = start["cells"][name]
        master = library[cell["master"]]
        level = 1 + max([depth.get(before.resolve(cell["pins"].get(pin, "1'b0")), 0) for pin in master["inputs"]] or [0])
        for pin in master["outputs"]:
            if pin in cell["pins"]:
                depth[cell["pins"][pin]] = level
    by_value = defaultdict(list)
    for net, value in sorted(before.value.items(), key=lambda item: depth.get(item[0], 0)):
        if net not in constant_nets and net not in spare_nets:
            by_value[value].append(net)
    # A new register's output goes by a stand-in name until its spare flop is chosen
    for register in new_registers.values():
        by_value[after.value[register["net"]]].insert(0, register["placeholder"])

    def matches(value):
        if value in by_value:
            return by_value[value][0], False
        if value ^ mask in by_value:
            return by_value[value ^ mask][0], True
        return None, False

    # Find the new netlist's roots: new functions of known signals
    roots = []
    for net, (name, pin) in after.driver.items():
        if name not in after.combinational or net not in after.value:
            continue
        if matches(after.value[net])[0] is not None:
            continue
        cell = new["cells"][name]
        master = library[cell["master"]]
        inputs = [after.resolve(cell["pins"].get(p, "1'b0")) for p in master["inputs"]]
        if all(matches(after.net_value(n))[0] is not None for n in inputs):
            roots.append(net)
    print(f"eco: {len(roots)} new functions of known signals in the new netlist")

    # Cells in the start netlist that feed each sink
    fanin_cells = {}

    def cone(model, netlist, net, limit=None):
        cells, stack = set(), [model.resolve(net)]
        while stack:
            current = stack.pop()
            driver = model.driver.get(current)
            if not driver or driver[0] in cells or driver[0] not in model.combinational:
                continue
            cells.add(driver[0])
            cell = netlist["cells"][driver[0]]
            for pin in library[cell["master"]]["inputs"]:
                stack.append(model.resolve(cell["pins"].get(pin, "1'b0")))
        return cells

    for key in changed:
        fanin_cells[key] = cone(before, start, before.sinks[key])
    changed_cells = set()
    for key in changed:
        changed_cells |= fanin_cells[key]

    def support(model, netlist, net):
        found, stack, seen = set(), [model.resolve(net)], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = model.driver.get(current)
            if not driver or driver[0] not in model.combinational:
                found.add(current)
                continue
            cell = netlist["cells"][driver[0]]
            for pin in library[cell["master"]]["inputs"]:
                stack.append(model.resolve(cell["pins"].get(pin, "1'b0")))
        return found

    # Replace a source signal by a root at the pins that feed changed sinks.
    # Roots of a few registers only: an ECO is local. A new register counts
    # as a root that depends on what its D depends on.
    supports = {}
    for root in roots:
        found = support(after, new, root)
        if len(found) <= 8:
            supports[root] = found
    for register in new_registers.values():
        found = support(after, new, register["d"])
        if len(found) <= 8:
            supports[register["net"]] = found
    print(f"eco: {len(supports)} of them depend on 8 signals or fewer")
    rewires = {}
    remaining = set(changed)
    current = dict(old_values)
    applied = []

    def trial(pins):
        """Sinks fixed and broken when the pins take the values given."""
        overrides = dict(rewires)
        overrides.update(pins)
        moved = before.trial(overrides, pins)
        fixed = sum(1 for key in remaining if key in moved and moved[key] == new_values[key])
        broken = sum(1 for key, value in moved.items() if key in new_values and key in current
                     and value != new_values[key] and current[key] == new_values[key])
        return fixed, broken

    while remaining:
        # Pins in the changed logic that read a copy of each source, with
        # the copy's polarity
        readers = {}
        for source_net in {net for found in supports.values() for net in found}:
            source_value = after.net_value(source_net)
            copies = set(by_value.get(source_value, [])) | set(by_value.get(source_value ^ mask, []))
            found = []
            for copy in sorted(copies):
                for name, pin in before.loads.get(copy, []):
                    if (name, pin) in rewires:
                        continue
                    if name in before.combinational:
                        outputs = [start["cells"][name]["pins"].get(p) for p in library[start["cells"][name]["master"]]["outputs"]]
                        if any(net in copies for net in outputs) or name not in changed_cells:
                            continue
                    elif f"{name}/{pin}" not in remaining:
                        continue
                    found.append((name, pin, before.value[copy] != source_value))
            readers[source_net] = found

        # A sink can only change where the moved pins change, so a candidate
        # fixes at most the sinks whose differences lie within those bits
        differences = [current[key] ^ new_values[key] for key in remaining]
        best = None
        for root, found in supports.items():
            root_value = after.value[root]
            for source_net, flip in ((net, flip) for net in sorted(found) for flip in (0, mask)):
                if not readers[source_net]:
                    continue
                moving = root_value ^ flip ^ after.net_value(source_net)
                bound = sum(1 for difference in differences if not difference & ~moving)
                if not bound or (best is not None and bound <= best[0]):
                    continue
                pins = {(name, pin): root_value ^ flip ^ (mask if inverted else 0)
                        for name, pin, inverted in readers[source_net]}
                fixed, broken = trial(pins)
                if fixed and not broken and (best is None or fixed > best[0]):
                    best = (fixed, root, source_net, pins)
                if fixed == len(remaining) and not broken:
                    break
        if best is None:
            break
        fixed, root, source_net, pins = best

        # Keep only the pins that the fix needs, so that a pin whose logic
        # wants another root stays free for it
        for key in sorted(pins):
            if len(pins) == 1:
                break
            fewer = {other: value for other, value in pins.items() if other != key}
            fewer_fixed, fewer_broken = trial(fewer)
            if fewer_fixed >= fixed and not fewer_broken:
                pins = fewer
        rewires.update(pins)
        before.run(rewires)
        current = before.sink_values(rewires)
        remaining = {key for key in remaining if current[key] != new_values[key]}
        applied.append({"root": root, "replaces": source_net, "pins": len(pins), "fixed": fixed})
        print(f"eco: {root} replaces {source_net} at {len(pins)} pins ({', '.join(f'{name}/{pin}' for name, pin in sorted(pins))}), "
              f"{fixed} sinks fixed, {len(remaining)} left", flush=True)
    if remaining:
        sys.exit(f"eco: {len(remaining)} sinks still differ after rewiring, such as {sorted(remaining)[:5]}")

    # Build each used root from the start netlist's signals
    new_cells, new_nets, connections = {}, {}, []
    inverters = {}

    def build(net):
        net = after.resolve(net)
        value = after.net_value(net)
        found, inverted = matches(value)
        if found is not None and not inverted:
            return found
        if found is not None and inverted and net not in after.driver:
            return invert(found)
        if net in new_nets:
            return new_nets[net]
        if net not in after.driver or after.driver[net][0] not in after.combinational:
            sys.exit(f"eco: {net} of the new netlist cannot be built from the start netlist's signals")
        name, pin = after.driver[net]
        cell = new["cells"][name]
        master = library[cell["master"]]
        if found is not None and inverted and len(master["inputs"]) > 1:
            return invert(found)
        output = f"{args.prefix}_net{len(new_nets)}"
        new_nets[net] = output
        pins = {}
        for input_pin in master["inputs"]:
            pins[input_pin] = build(cell["pins"].get(input_pin, "1'b0"))
        pins[pin] = output

        # Name the cell once its inputs are built, since they may add cells
        instance = f"{args.prefix}_cell{len(new_cells)}"
        new_cells[instance] = {"master": cell["master"], "pins": pins, "from": name}
        return output

    def invert(net):
        if net in inverters:
            return inverters[net]
        instance = f"{args.prefix}_cell{len(new_cells)}"
        output = f"{args.prefix}_net{len(new_nets) + len(inverters)}_n"
        inverters[net] = output
        new_cells[instance] = {"master": "INVx1_ASAP7_75t_R", "pins": {"A": net, "Y": output}, "from": "inverter"}
        return output

    for entry in applied:
        build(entry["root"])
    complement = {}
    for (name, pin), value in rewires.items():
        root = next(entry["root"] for entry in applied if after.value[entry["root"]] in (value, value ^ mask))
        target = new_nets.get(after.resolve(root)) or build(root)
        if value != after.value[root]:
            if target not in complement:
                complement[target] = invert(target)
            target = complement[target]
        connections.append({"instance": name, "pin": pin, "old": start["cells"][name]["pins"].get(pin), "net": target})

    # Build the D of each new register that the patch reads, which may read
    # further new registers
    used_registers = []
    while True:
        used = {net for cell in new_cells.values() for net in cell["pins"].values()} \
            | {connection["net"] for connection in connections}
        pending = [register for register in new_registers.values()
                   if register["placeholder"] in used and register not in used_registers]
        if not pending:
            break
        for register in pending:
            used_registers.append(register)
            register["d_net"] = build(register["d"])

    # Map the patch onto spare cells one to one (metal mode)
    spare_of, flop_of, spare_reports = {}, {}, []
    renames = {}
    if metal:
        layout = read_def(args.layout)
        places = Places(layout, read_lef(args.lef))
        print(f"eco: {len(layout['components'])} placed components and {len(layout['pins'])} ports read from {args.layout}")
        for name, spare in spares.items():
            spare["place"] = places.centre(name)
            if spare["place"] is None:
                sys.exit(f"eco: spare {name} is not placed in {args.layout}")
        groups = defaultdict(list)
        for spare in spares.values():
            groups[spare["group"]].append(spare["place"])
        groups = {group: mean(points) for group, points in groups.items()}

        # Places of the start pins on each net of the patch
        driven_by = {cell["pins"][pin]: instance for instance, cell in new_cells.items()
                     for pin in library[cell["master"]]["outputs"] if pin in cell["pins"]}
        placeholders = {register["placeholder"]: register for register in used_registers}

        def driver_place(net):
            if net in driven_by or net in placeholders:
                return None
            driver = before.driver.get(before.resolve(net))
            if driver:
                return places.pin(*driver)
            if before.resolve(net) in start["inputs"]:
                return places.pin(None, before.resolve(net))
            return None

        def load_places(net):
            return [point for point in (places.pin(connection["instance"], connection["pin"])
                                        for connection in connections if connection["net"] == net) if point]

        def gate_nets(instance):
            cell = new_cells[instance]
            outputs = [pin for pin in library[cell["master"]]["outputs"] if pin in cell["pins"]]
            return [cell["pins"][pin] for pin in cell["pins"] if pin not in outputs], cell["pins"][outputs[0]]

        known = {}
        for instance in new_cells:
            inputs, output = gate_nets(instance)
            known[instance] = [point for point in map(driver_place, inputs) if point] + load_places(output)
        for register in used_registers:
            point = driver_place(register["d_net"])
            known[register["placeholder"]] = ([point] if point else []) + load_places(register["placeholder"])

        def choose(item, kind, master, points, label):
            if not points:
                sys.exit(f"eco: {label} connects to nothing placed")
            target = mean(points)
            free = [spare for spare in spares.values() if spare["unused"] and spare["kind"] == kind
                    and spare["name"] not in taken]
            if not free:
                group = min(groups, key=lambda name: (distance(groups[name], target), name))
                holds = sum(1 for spare in spares.values() if spare["group"] == group and spare["kind"] == kind)
                sys.exit(f"eco: no unused spare of function {kind} for {label} ({master}) wanted at {where(target)}; "
                         f"the nearest group, {group}, {distance(groups[group], target):.1f} um away, holds "
                         + (f"{holds} {kind}, none of them unused" if holds else f"no {kind}"))
            spare = min(free, key=lambda spare: (distance(spare["place"], target), spare["name"]))
            taken.add(spare["name"])
            return spare, target

        # Gates in the order of their inputs, then the new registers
        taken = set()
        pending = list(new_cells)
        while pending:
            ready = [instance for instance in pending
                     if all(net not in driven_by or driven_by[net] in spare_of for net in gate_nets(instance)[0])]
            if not ready:
                sys.exit("eco: the patch's gates form a loop")
            for instance in ready:
                pending.remove(instance)
                cell = new_cells[instance]
                inputs, output = gate_nets(instance)
                points = list(known[instance])
                points += [spare_of[driven_by[net]]["place"] for net in inputs if net in driven_by]
                for other in new_cells:
                    if other != instance and output in gate_nets(other)[0] and known[other]:
                        points.append(mean(known[other]))
                for register in used_registers:
                    if register["d_net"] == output and known[register["placeholder"]]:
                        points.append(mean(known[register["placeholder"]]))
                spare, target = choose(instance, function_name(cell["master"]), cell["master"], points,
                                       f"patch gate {instance}")
                if not same_function(library[cell["master"]], library[spare["master"]]):
                    sys.exit(f"eco: spare {spare['name']} ({spare['master']}) has other pins or another function "
                             f"than {instance} ({cell['master']})")
                spare_of[instance] = dict(spare, target=target, patch=instance)
        for register in used_registers:
            points = list(known[register["placeholder"]])
            if register["d_net"] in driven_by:
                points.append(spare_of[driven_by[register["d_net"]]]["place"])
            for instance in new_cells:
                if register["placeholder"] in gate_nets(instance)[0]:
                    points.append(spare_of[instance]["place"])
            spare, target = choose(register["name"], "flop", register["master"], points,
                                   f"new register {register['name']}")
            if flop_polarity(library[spare["master"]]) != flop_polarity(library[register["master"]]):
                sys.exit(f"eco: spare flop {spare['name']} ({spare['master']}) and new register "
                         f"{register['name']} ({register['master']}) differ in polarity")
            flop_of[register["name"]] = dict(spare, target=target, patch=register["name"])
            output = next(iter(library[spare["master"]]["outputs"]))
            renames[register["placeholder"]] = spare["outputs"][output] or f"{args.prefix}_{spare['name']}_{output}"
            aliases[f"{spare['name']}/{output}"] = f"{register['name']}/{register['output']}"

        def rename(net):
            return renames.get(net, net)

        # Say where each spare went and how far it is from its loads
        for instance, spare in list(spare_of.items()) + list(flop_of.items()):
            if instance in new_cells:
                output = gate_nets(instance)[1]
            else:
                output = new_registers[instance]["placeholder"]
            loads = load_places(output)
            loads += [spare_of[other]["place"] for other in new_cells if output in gate_nets(other)[0]]
            loads += [flop_of[register["name"]]["place"] for register in used_registers if register["d_net"] == output]
            reach = [distance(spare["place"], point) for point in loads]
            spare_reports.append({"spare": spare["name"], "master": spare["master"], "function": spare["kind"],
                                  "group": spare["group"], "patch": instance, "place_um": list(spare["place"]),
                                  "target_um": list(spare["target"]),
                                  "from_target_um": round(distance(spare["place"], spare["target"]), 3),
                                  "from_loads_um": [round(value, 3) for value in reach]})
            print(f"eco: {instance} ({spare['kind']}) on {spare['name']} ({spare['master']}, group {spare['group']}) "
                  f"at {where(spare['place'])}, {distance(spare['place'], spare['target']):.1f} um from the mean of "
                  f"its pins, loads {', '.join(f'{value:.1f}' for value in reach) or 'none'} um away")
    else:
        def rename(net):
            return net

    # Check the patched start netlist against the new one with fresh sources
    patched = {"inputs": start["inputs"], "outputs": start["outputs"], "assigns": start["assigns"],
               "cells": {name: {"master": cell["master"], "pins": dict(cell["pins"])} for name, cell in start["cells"].items()}}
    for connection in connections:
        patched["cells"][connection["instance"]]["pins"][connection["pin"]] = rename(connection["net"])
    if metal:
        for instance, spare in spare_of.items():
            patched["cells"][spare["name"]]["pins"].update({pin: rename(net) for pin, net in new_cells[instance]["pins"].items()})
        for name, spare in flop_of.items():
            output = next(iter(library[spare["master"]]["outputs"]))
            patched["cells"][spare["name"]]["pins"]["D"] = rename(new_registers[name]["d_net"])
            patched["cells"][spare["name"]]["pins"][output] = renames[new_registers[name]["placeholder"]]
    else:
        for name, cell in new_cells.items():
            patched["cells"][name] = {"master": cell["master"], "pins": dict(cell["pins"])}
    generator.seed(2)
    seeds.clear()
    check_new = Model(new, library, args.bits, seed_values, constants)
    check_patched = Model(patched, library, args.bits, seed_values, constants)
    check_new.run()
    check_patched.run()
    new_check = check_new.sink_values()
    patched_check = check_patched.sink_values()
    pairs = [(key, key) for key in keys] + [(f"{name}/D", f"{spare['name']}/D") for name, spare in flop_of.items()]
    differ = [key for key, twin in pairs if new_check[key] != patched_check[twin]]
    if differ:
        sys.exit(f"eco: the patched netlist still differs at {len(differ)} sinks, such as {differ[:5]}")
    print(f"eco: patched netlist agrees with the new one at all {len(pairs)} sinks on fresh random values")

    # Find start cells that no longer drive anything. Tie cells stay where
    # they are, with or without loads.
    dead, idle_ties = [], []
    loads = defaultdict(int)
    for name, cell in patched["cells"].items():
        master = library[cell["master"]]
        for pin, net in cell["pins"].items():
            if direction(master, pin) == "input":
                loads[check_patched.resolve(net)] += 1
    for port in patched["outputs"]:
        loads[check_patched.resolve(port)] += 1
    for name in check_patched.combinational:
        cell = patched["cells"][name]
        outputs = [cell["pins"][pin] for pin in library[cell["master"]]["outputs"] if pin in cell["pins"]]
        if not outputs or any(loads[net] for net in outputs) or (name in spares and spares[name]["unused"]):
            continue
        if all(before.resolve(net) in constant_nets for net in outputs):
            idle_ties.append(name)
        else:
            dead.append(name)

    # Write the database edits
    lines = ["# Database edits of the functional patch", ""]
    lines.append("set block [ord::get_db_block]")
    lines.append("set db [ord::get_db]")
    lines.append("")
    lines.append("# Find an object by its netlist name, which the database may keep with escaped brackets")
    lines.append("proc eco_find {kind name} {")
    lines.append("    set block [ord::get_db_block]")
    lines.append("    foreach candidate [list $name [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]] {")
    lines.append("        set found [$block find$kind $candidate]")
    lines.append("        if {$found ne \"NULL\"} {")
    lines.append("            return $found")
    lines.append("        }")
    lines.append("    }")
    lines.append("    error \"eco: no [string tolower $kind] $name\"")
    lines.append("}")
    lines.append("")
    new_net_names = sorted(set(new_nets.values()) | set(inverters.values())
                           | {net for net in renames.values() if net.startswith(f"{args.prefix}_")})
    lines.append("# Create the new nets")
    for net in new_net_names:
        lines.append(f"odb::dbNet_create $block {{{net}}}")
    lines.append("")
    if metal:
        lines.append("# Move a pin from the net that it is on to another, with dont_touch lifted")
        lines.append("# from its instance and its old net while it moves")
        lines.append("proc eco_move {name pin old new} {")
        lines.append("    set inst [eco_find Inst $name]")
        lines.append("    set iterm [$inst findITerm $pin]")
        lines.append("    if {$iterm eq \"NULL\"} {")
        lines.append("        error \"eco: $name has no pin $pin\"")
        lines.append("    }")
        lines.append("    set net [$iterm getNet]")
        lines.append("    set on [expr {$net eq \"NULL\" ? \"\" : [string map {\\\\ {}} [$net getName]]}]")
        lines.append("    if {$on ne $old} {")
        lines.append("        error \"eco: $name/$pin is on net '$on', not '$old'\"")
        lines.append("    }")
        lines.append("    set held [$inst isDoNotTouch]")
        lines.append("    $inst setDoNotTouch 0")
        lines.append("    if {$net ne \"NULL\"} {")
        lines.append("        set net_held [$net isDoNotTouch]")
        lines.append("        $net setDoNotTouch 0")
        lines.append("        $iterm disconnect")
        lines.append("        $net setDoNotTouch $net_held")
        lines.append("    }")
        lines.append("    $iterm connect [eco_find Net $new]")
        lines.append("    $inst setDoNotTouch $held")
        lines.append("}")
        lines.append("")
        lines.append("# Take the spare gates off their tie nets and onto the patch's nets")
        for instance, spare in spare_of.items():
            lines.append(f"# {spare['name']} ({spare['master']}, group {spare['group']}) for {instance}")
            for pin, net in new_cells[instance]["pins"].items():
                old = spare["ties"].get(pin, spare["outputs"].get(pin)) or ""
                lines.append(f"eco_move {{{spare['name']}}} {pin} {{{old}}} {{{rename(net)}}}")
        if flop_of:
            lines.append("")
            lines.append("# Take the spare flops' D off their tie nets, and leave their outputs on the scan chains")
            for name, spare in flop_of.items():
                lines.append(f"# {spare['name']} ({spare['master']}, group {spare['group']}) for {name}")
                lines.append(f"eco_move {{{spare['name']}}} D {{{spare['ties']['D']}}} {{{rename(new_registers[name]['d_net'])}}}")
                output = next(iter(library[spare["master"]]["outputs"]))
                if not spare["outputs"][output]:
                    lines.append(f"eco_move {{{spare['name']}}} {output} {{}} {{{renames[new_registers[name]['placeholder']]}}}")
        lines.append("")
        lines.append("# Move the rewired pins to the new signals")
        for connection in connections:
            lines.append(f"eco_move {{{connection['instance']}}} {connection['pin']} {{{connection['old'] or ''}}} "
                         f"{{{rename(connection['net'])}}}")
        lines.append("")
        lines.append("# Hold the used spare gates again")
        for spare in spare_of.values():
            lines.append(f"[eco_find Inst {{{spare['name']}}}] setDoNotTouch 1")
    else:
        lines.append("# Create the new cells and connect them")
        for name, cell in new_cells.items():
            lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {cell['master']}] {{{name}}}]")
            for pin, net in cell["pins"].items():
                lines.append(f"[$inst findITerm {pin}] connect [eco_find Net {{{net}}}]")
        lines.append("")
        lines.append("# Move the rewired pins to the new signals")
        for connection in connections:
            lines.append(f"set iterm [[eco_find Inst {{{connection['instance']}}}] findITerm {connection['pin']}]")
            lines.append("$iterm disconnect")
            lines.append(f"$iterm connect [eco_find Net {{{connection['net']}}}]")
    lines.append("")
    added = [] if metal else list(new_cells)
    used_spares = [spare["name"] for spare in list(spare_of.values()) + list(flop_of.values())]
    lines.append(f"set ::eco_mode {args.mode}")
    lines.append(f"set ::eco_new_cells {{{' '.join(added)}}}")
    lines.append("set ::eco_spares [list " + " ".join("{" + name + "}" for name in used_spares) + "]")
    touched = {connection["old"] for connection in connections if connection["old"]} \
        | {rename(connection["net"]) for connection in connections} \
        | set(new_nets.values()) | set(inverters.values()) \
        | {rename(net) for cell in new_cells.values() for net in cell["pins"].values()}
    for spare in list(spare_of.values()) + list(flop_of.values()):
        touched |= {net for net in spare["ties"].values() if net}
    for name in flop_of:
        touched.add(rename(new_registers[name]["d_net"]))
        touched.add(renames[new_registers[name]["placeholder"]])
    touched = sorted(net for net in touched if net not in ("1'b0", "1'b1"))
    lines.append("set ::eco_touched_nets [list " + " ".join("{" + net + "}" for net in touched) + "]")
    lines.append(f"set ::eco_dead_cells [list {' '.join('{' + name + '}' for name in dead)}]")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    summary = {"mode": args.mode, "sinks_compared": len(keys), "sinks_changed": sorted(changed),
               "replacements": applied, "new_cells": {} if metal else new_cells, "patch_gates": new_cells,
               "new_registers": [register["name"] for register in used_registers], "spares": spare_reports,
               "rewired_pins": [dict(connection, net=rename(connection["net"])) for connection in connections],
               "dead_cells": dead, "idle_ties": idle_ties, "touched_nets": touched}
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    if metal:
        print(f"eco: {len(spare_of)} spare gates and {len(flop_of)} spare flops used, no cell added, "
              f"{len(connections)} pins to rewire, {len(dead)} start cells left dead, "
              f"{len(idle_ties)} tie cells left without loads")
    else:
        print(f"eco: {len(new_cells)} cells to add, {len(connections)} pins to rewire, {len(dead)} start cells left dead")
    print(f"eco: wrote {args.edits} and {args.summary}")


if __name__ == "__main__":
    main()
