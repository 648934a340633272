#!/usr/bin/env python3
"""Functional ECO patch between two gate netlists"""

import argparse
import gzip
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
        import heapq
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
    parser.add_argument("--edits", required=True, help="Tcl file of database edits to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    args = parser.parse_args()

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
    print(f"eco: start netlist {len(start['cells'])} cells, new netlist {len(new['cells'])} cells")

    # Give both netlists the same random sources, keyed by instance and pin
    generator = random.Random(1)
    seeds = {}

    def seed_values(key):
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
    missing = sorted(set(after.sources) - set(before.sources))
    if missing:
        sys.exit(f"eco: {len(missing)} sources of the new netlist are not in the start one, such as {missing[:5]}")
    before.run()
    after.run()

    ignored = [re.compile(pattern) for pattern in args.ignore_sink]
    keys = [key for key in after.sinks if key in before.sinks and not any(p.search(key) for p in ignored)]
    lost = [key for key in after.sinks if key not in before.sinks and not any(p.search(key) for p in ignored)]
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
        by_value[value].append(net)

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

    for key in keys:
        fanin_cells[key] = cone(before, start, before.sinks[key])
    unchanged_cells = set()
    for key in keys:
        if key not in changed:
            unchanged_cells |= fanin_cells[key]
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
    # Roots of a few registers only: an ECO is local.
    supports = {}
    for root in roots:
        found = support(after, new, root)
        if len(found) <= 8:
            supports[root] = found
    print(f"eco: {len(supports)} of them depend on 8 signals or fewer")
    rewires = {}
    remaining = set(changed)
    current = dict(old_values)
    applied = []
    while remaining:
        best = None
        for root, found in supports.items():
            root_value = after.value[root]
            for source_net, flip in ((net, flip) for net in found for flip in (0, mask)):
                source_value = after.net_value(source_net)
                copies = set(by_value.get(source_value, [])) | set(by_value.get(source_value ^ mask, []))
                pins = {}
                for copy in copies:
                    for name, pin in before.loads.get(copy, []):
                        if (name, pin) in rewires:
                            continue
                        if name in before.combinational:
                            outputs = [start["cells"][name]["pins"].get(p) for p in library[start["cells"][name]["master"]]["outputs"]]
                            if any(net in copies for net in outputs) or name not in changed_cells:
                                continue
                        elif f"{name}/{pin}" not in remaining:
                            continue
                        inverted = before.value[copy] != source_value
                        pins[(name, pin)] = root_value ^ flip ^ (mask if inverted else 0)
                if not pins:
                    continue
                trial = dict(rewires)
                trial.update(pins)
                moved = before.trial(trial, pins)
                fixed = sum(1 for key in remaining if key in moved and moved[key] == new_values[key])
                broken = sum(1 for key, value in moved.items() if key in new_values and key in current
                             and value != new_values[key] and current[key] == new_values[key])
                if fixed and not broken and (best is None or fixed > best[0]):
                    best = (fixed, root, source_net, pins)
                if fixed == len(remaining) and not broken:
                    break
        if best is None:
            break
        fixed, root, source_net, pins = best
        rewires.update(pins)
        before.run(rewires)
        current = before.sink_values(rewires)
        remaining = {key for key in remaining if current[key] != new_values[key]}
        applied.append({"root": root, "replaces": source_net, "pins": len(pins), "fixed": fixed})
        print(f"eco: {root} replaces {source_net} at {len(pins)} pins, {fixed} sinks fixed, {len(remaining)} left")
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
        name, pin = after.driver[net]
        cell = new["cells"][name]
        master = library[cell["master"]]
        if found is not None and inverted and len(master["inputs"]) > 1:
            return invert(found)
        instance = f"{args.prefix}_cell{len(new_cells)}"
        output = f"{args.prefix}_net{len(new_nets)}"
        new_nets[net] = output
        pins = {}
        for input_pin in master["inputs"]:
            pins[input_pin] = build(cell["pins"].get(input_pin, "1'b0"))
        pins[pin] = output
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

    # Check the patched start netlist against the new one with fresh sources
    patched = {"inputs": start["inputs"], "outputs": start["outputs"], "assigns": start["assigns"],
               "cells": {name: {"master": cell["master"], "pins": dict(cell["pins"])} for name, cell in start["cells"].items()}}
    for connection in connections:
        patched["cells"][connection["instance"]]["pins"][connection["pin"]] = connection["net"]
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
    differ = [key for key in keys if new_check[key] != patched_check[key]]
    if differ:
        sys.exit(f"eco: the patched netlist still differs at {len(differ)} sinks, such as {differ[:5]}")
    print(f"eco: patched netlist agrees with the new one at all {len(keys)} sinks on fresh random values")

    # Find start cells that no longer drive anything
    dead = []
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
        if outputs and all(loads[net] == 0 for net in outputs):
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
    lines.append("# Create the new nets")
    for net in sorted(set(new_nets.values()) | set(inverters.values())):
        lines.append(f"odb::dbNet_create $block {{{net}}}")
    lines.append("")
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
    lines.append(f"set ::eco_new_cells {{{' '.join(new_cells)}}}")
    touched = sorted({connection["old"] for connection in connections if connection["old"]}
                     | set(new_nets.values()) | set(inverters.values())
                     | {net for cell in new_cells.values() for net in cell["pins"].values()})
    lines.append("set ::eco_touched_nets [list " + " ".join("{" + net + "}" for net in touched) + "]")
    lines.append(f"set ::eco_dead_cells [list {' '.join('{' + name + '}' for name in dead)}]")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    summary = {"sinks_compared": len(keys), "sinks_changed": sorted(changed), "replacements": applied,
               "new_cells": new_cells, "rewired_pins": connections, "dead_cells": dead, "touched_nets": touched}
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"eco: {len(new_cells)} cells to add, {len(connections)} pins to rewire, {len(dead)} start cells left dead")
    print(f"eco: wrote {args.edits} and {args.summary}")


if __name__ == "__main__":
    main()
