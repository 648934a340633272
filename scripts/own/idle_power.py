#!/usr/bin/env python3
"""Idle standard-cell power against the workload's"""

import argparse
import json
import os
import re
import shlex
import subprocess
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import common
import power_groups
from common import Missing, progress

NAME = "idle_power"
HERE = Path(__file__).resolve().parent
PROBE = HERE / "own_power_probe.sv"
TCL = HERE / "idle_power.tcl"
TARGET_PCT = 15.0
CORNER = "TT"
LIB_KINDS = ("AO_{vt}_{c}_nldm_211120.lib.gz", "INVBUF_{vt}_{c}_nldm_220122.lib.gz", "OA_{vt}_{c}_nldm_211120.lib.gz",
             "SIMPLE_{vt}_{c}_nldm_211120.lib.gz", "SEQ_{vt}_{c}_nldm_220123.lib")
VTS = ("RVT", "LVT", "SLVT")
MACRO_LIBS = ("fakeram7_128x64.lib", "fakeram7_64x256.lib")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
SHORTEST_IDLE_NS = 200.0
TOP = "tattler_cu"
SPARE = re.compile(r"^spare_\w+_\d+$")

# Classes of drivers without parasitics
OPEN_SPARES = ("spare gate outputs left open", "spare flop outputs left open")
# An output pin that the netlist leaves without a net drives no wire and no load
NO_NET = "outputs without a net"
HARMLESS = OPEN_SPARES + (NO_NET,)
NOT_FOUND = "pins missing from the netlists"
DRIVER_CLASSES = OPEN_SPARES + (NO_NET, "spare outputs in use", "tie cells", "unused outputs of other cells",
                                "nets to output ports", "nets with loads", "input ports", NOT_FOUND,
                                "drivers with loads left out")

# Classes of one-pin nets that cannot take a zero-capacitance D_NET
BUSY_IN_SPEF = "with a load or wire in the SPEF"
UNRESOLVED = "on a pin the netlist cannot resolve"
ONE_PIN_CONFLICTS = (BUSY_IN_SPEF, UNRESOLVED)


def bench_files(design):
    """Files and include folders of the testbench in design.json."""
    bench = json.loads(common.need(design, "design description").read_text())["bench"]
    files = []
    for pattern in bench["files"]:
        matched = sorted(common.ROOT.glob(pattern))
        if not matched:
            raise Missing(f"bench file {pattern} matches nothing")
        files += matched
    return files, [common.ROOT / folder for folder in bench.get("inc", [])]


def simulate(arguments, sources, includes, plusargs, log):
    """Run the testbench on the netlists with the probe; return its output."""
    command = list(arguments.simulator) + ["--top", PROBE.stem, "--cells", "--seed", str(arguments.seed)]
    command += [f"--include={folder}" for folder in includes]
    command += [f"--plusarg={plusarg}" for plusarg in plusargs]
    command += [str(path) for path in sources]
    progress(NAME, f"simulating {' '.join(plusargs)}")
    result = subprocess.run(command, capture_output=True, text=True, cwd=common.ROOT)
    text = result.stdout + result.stderr
    log.write_text(text)
    if result.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise Missing(f"the simulation of {' '.join(plusargs)} exited {result.returncode}: {tail}")
    return text


def window(text, log):
    start = re.search(r"^POWER WINDOW START (\S+)", text, re.M)
    end = re.search(r"^POWER WINDOW END (\S+) (.*)$", text, re.M)
    if not start or not end:
        raise Missing(f"the probe recorded no window; see {common.shown(log)}")
    return float(start.group(1)), float(end.group(1)), end.group(2)


def spef_beside(netlist):
    """The typical parasitics that belong to a netlist: sign-off's beside its export, else the flow's."""
    if netlist.name == "final.v" and netlist.parent.name == "layout":
        return netlist.parent.parent / "parasitics" / f"{CORNER}.spef"
    return netlist.with_suffix(".spef")


def split_path(path):
    """The names of a path as the timer prints it, with its escapes removed."""
    parts, name, escaped = [], "", False
    for char in path:
        if escaped:
            name += char
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == "/":
            parts.append(name)
            name = ""
        else:
            name += char
    return parts + [name]


class Drivers:
    """Classes of the driver pins of the linked netlists, found by their path names."""

    def __init__(self, netlists, lefs):
        self.modules = {}
        for netlist in netlists:
            self.modules.update(common.read_netlist(netlist))
        if TOP not in self.modules:
            raise Missing(f"no module {TOP} in the netlists")
        self.directions = {}
        for cell, pins in common.read_lef_directions(lefs).items():
            self.directions[cell] = dict(pins)
            for pin, direction in pins.items():
                self.directions[cell].setdefault(pin.split("[")[0], direction)
        for module in self.modules.values():
            self.directions[module.name] = dict(module.ports)
        self.instances = {}
        self.loads = {}
        self.outputs = {}

    def index(self, module):
        """Instances by name, loads by net bit and the output port bits of a module."""
        if module.name not in self.instances:
            self.instances[module.name] = {instance.name: instance for instance in module.instances}
            loads = Counter()
            for instance in module.instances:
                pins = self.directions.get(instance.cell, {})
                for pin, bits in instance.pins.items():
                    if pins.get(pin) != "output":
                        loads.update(bits)
            outputs = {bit for port, direction in module.ports.items() if direction != "input"
                       for bit in module.port_bits(port)}
            loads.update(outputs)
            loads.update(source for _, source in module.assigns)
            self.loads[module.name] = loads
            self.outputs[module.name] = outputs
        return self.instances[module.name], self.loads[module.name], self.outputs[module.name]

    def classify(self, path):
        """The level (top or a partition instance) and the class of one driver pin."""
        names = split_path(path)
        module = self.modules[TOP]
        if len(names) == 1:
            return "top", "input ports" if module.ports.get(names[0].split("[")[0]) == "input" else NOT_FOUND
        *hierarchy, leaf, pin = names
        level = hierarchy[0] if hierarchy else "top"
        for name in hierarchy:
            instance = self.index(module)[0].get(name)
            if instance is None or instance.cell not in self.modules:
                return level, NOT_FOUND
            module = self.modules[instance.cell]
        instance = self.index(module)[0].get(leaf)
        if instance is None:
            return level, NOT_FOUND
        return level, self.kind(module, instance, pin)

    def kind(self, module, instance, pin):
        """The class of one driver pin of an instance in a module."""
        _, loads, outputs = self.index(module)
        bits = instance.pins.get(pin, [])
        bus = re.match(r"^(.+)\[(\d+)\]$", pin)
        if pin not in instance.pins and bus:
            # A bus pin is connected most significant bit first
            whole = instance.pins.get(bus.group(1), [])
            bit = len(whole) - 1 - int(bus.group(2))
            bits = whole[bit:bit + 1] if bit >= 0 else []
        nets = [bit for bit in bits if not bit.startswith("1'b")]
        used = sum(loads[bit] for bit in nets) > 0
        if SPARE.match(instance.name):
            if used:
                return "spare outputs in use"
            sequential = "CLK" in self.directions.get(instance.cell, {})
            return OPEN_SPARES[1] if sequential else OPEN_SPARES[0]
        if instance.cell.startswith("TIE"):
            return "tie cells"
        if not bits and self.directions.get(instance.cell, {}).get(pin) == "output":
            return NO_NET
        if not used:
            return "unused outputs of other cells"
        if any(bit in outputs for bit in nets):
            return "nets to output ports"
        return "nets with loads"

    def one_pin_nets(self, name):
        """Nets of a module that hold one cell pin and no port, assignment or other pin, as (net, instance, pin):
        those on an output, and those whose pin has no known direction."""
        module = self.modules[name]
        held = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    # A bus pin is connected most significant bit first
                    pin_name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    held.setdefault(bit, []).append((instance, pin_name))
        taken = {bit for port in module.ports for bit in module.port_bits(port)}
        taken.update(bit for pair in module.assigns for bit in pair)
        outputs, unresolved = [], []
        for net, pins in held.items():
            if len(pins) != 1 or net in taken or net.startswith("1'b"):
                continue
            instance, pin = pins[0]
            if instance.cell in self.modules:
                continue
            direction = self.directions.get(instance.cell, {}).get(pin)
            if direction == "output":
                outputs.append((net, instance, pin))
            elif direction is None:
                unresolved.append((net, instance, pin))
        return outputs, unresolved


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def spef_nets(spef, wanted):
    """Pins, capacitance and resistor count of the D_NETs of a SPEF whose nets are in wanted, by net name without
    escapes."""
    names, found = {}, {}
    delimiter, mapping, net, section = ":", False, None, None
    with open(spef) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if mapping and re.fullmatch(r"\*\d+", head) and len(words) == 2:
                names[head] = words[1]
                continue
            mapping = head == "*NAME_MAP"
            if head == "*DELIMITER":
                delimiter = words[1]
            elif head == "*D_NET":
                name = unescape(names.get(words[1], words[1]))
                net = None
                if name in wanted:
                    net = found.setdefault(name, {"pins": [], "capacitance": 0.0, "resistors": 0})
                    net["capacitance"] += abs(float(words[2]))
                section = None
            elif net is None:
                continue
            elif head in ("*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*END":
                net = None
            elif section == "*CONN" and head == "*I":
                instance, _, pin = words[1].rpartition(delimiter)
                net["pins"].append(f"{unescape(names.get(instance, instance))}:{pin}")
            elif section == "*CONN" and head == "*P":
                net["pins"].append(unescape(names.get(words[1], words[1])))
            elif section == "*CAP":
                net["capacitance"] += abs(float(words[-1]))
            elif section == "*RES":
                net["resistors"] += 1
    return found


def one_pin_parasitics(drivers, module, spef, path):
    """Write a SPEF with a zero-capacitance D_NET for each one-pin net on an output of a module that the module's own
    SPEF leaves out. Return those nets, and the one-pin nets that cannot take one with the reason."""
    outputs, unresolved = drivers.one_pin_nets(module)
    conflicts = [(net, instance, pin, UNRESOLVED) for net, instance, pin in unresolved]
    extracted = spef_nets(spef, {net for net, _, _ in outputs})
    nets = []
    for net, instance, pin in outputs:
        found = extracted.get(net)
        if found is None:
            nets.append((net, instance, pin))
        elif found["pins"] != [f"{instance.name}:{pin}"] or found["capacitance"] > 0 or found["resistors"]:
            conflicts.append((net, instance, pin, BUSY_IN_SPEF))

    # Write the nets with the escapes that the timer expects
    path.unlink(missing_ok=True)
    if not nets:
        return nets, conflicts
    widths = drivers.modules[module].widths
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{module}"', '*DATE ""', '*VENDOR ""', f'*PROGRAM "{NAME}"',
             '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, instance, pin in nets:
        bus = re.match(r"^(.+)\[(\d+)\]$", net)
        name = f"{escape(bus.group(1))}[{bus.group(2)}]" if bus and bus.group(1) in widths else escape(net)
        node = f"{escape(instance.name)}:{pin}"
        lines += [f"*D_NET {name} 0", "*CONN", f"*I {node} O *D {instance.cell}", "*CAP", f"1 {node} 0", "*END", ""]
    path.write_text("\n".join(lines))
    return nets, conflicts


def unannotated(text, log):
    """Driver pins without parasitics and those whose parasitics leave out loads, from the timer's report."""
    lines = text.splitlines()
    found = [number for number, line in enumerate(lines) if re.match(r"^Found \d+ unannotated drivers\.$", line)]
    if len(found) != 1:
        raise Missing(f"{len(found)} parasitic annotation reports in {common.shown(log)}, not 1")
    sections = []
    position = found[0]
    for what in ("unannotated", "partially unannotated"):
        head = re.match(rf"^Found (\d+) {what} drivers\.$", lines[position] if position < len(lines) else "")
        if not head:
            raise Missing(f"cannot parse {lines[position]!r} in {common.shown(log)}" if position < len(lines)
                          else f"the parasitic annotation report in {common.shown(log)} ends early")
        position += 1
        pins = []
        while position < len(lines) and lines[position].startswith(" "):
            line = lines[position]
            if re.match(r"^ \S+$", line):
                pins.append(line[1:])
            elif not (what == "partially unannotated" and re.match(r"^  \S+$", line)):
                raise Missing(f"cannot parse {line!r} in {common.shown(log)}")
            position += 1
        if len(pins) != int(head.group(1)):
            raise Missing(f"{common.shown(log)} counts {head.group(1)} {what} drivers but lists {len(pins)}")
        sections.append(pins)
    return sections


def idle_window(spans, refclk_ns):
    """The longest span with pm_idle high after some ops completed, trimmed at its ends.

    pm_idle falls a few refclk cycles after work resumes, so the window ends
    four refclk periods before the fall to leave that work out."""
    candidates = []
    for rise, fall, ops, open_end in spans:
        if ops == 0:
            continue
        start = rise + refclk_ns
        end = fall if open_end else fall - 4 * refclk_ns
        candidates.append((end - start, start, end))
    if not candidates:
        raise Missing("pm_idle never rose after the first ops completed")
    length, start, end = max(candidates)
    if length < SHORTEST_IDLE_NS:
        raise Missing(f"the longest idle window is only {length:.1f} ns long")
    return start, end


def power(arguments, name, vcd, netlists, spefs, drivers, one_pin_files):
    """Standard-cell power of one window in milliwatts, its annotated share, its drivers without parasitics by
    level and class, and its breakdown by group and unit (None without --breakdown)."""
    libs = [arguments.lib_dir / f"asap7sc7p5t_{kind.format(vt=vt, c=CORNER)}" for vt in VTS for kind in LIB_KINDS]
    libs += [arguments.lib_dir / macro for macro in MACRO_LIBS]
    for lib in libs:
        common.need(lib, "Liberty")
    result_file = arguments.work / f"{name}_power.json"
    log = arguments.work / f"{name}_power.log"
    environment = dict(os.environ, TMPDIR="/tmp", SIGNOFF_MODE="func", SIGNOFF_CORNER=CORNER, SIGNOFF_ROLE="typical",
                       POWER_WINDOW=name, POWER_LIBS=" ".join(str(lib) for lib in libs),
                       POWER_NETLISTS=" ".join(str(path.resolve()) for path in netlists), POWER_TOP=TOP,
                       POWER_SDC=str(arguments.sdc.resolve()), POWER_SPEFS=" ".join(spefs),
                       POWER_SCOPE=f"{PROBE.stem}/bench/dut", POWER_VCD=str(vcd), POWER_JSON=str(result_file))
    instances = arguments.work / f"{name}_instances.tsv"
    register_clocks = arguments.work / f"{name}_register_clocks.tsv"
    for path in (instances, register_clocks):
        path.unlink(missing_ok=True)
    if arguments.breakdown:
        environment.update(POWER_INSTANCES=str(instances), POWER_REGISTER_CLOCKS=str(register_clocks))
    result_file.unlink(missing_ok=True)
    progress(NAME, f"{name}: power from {common.shown(vcd)}, log {common.shown(log)}")
    with open(log, "w") as stream:
        process = subprocess.run(shlex.split(arguments.power_tool) + ["-no_init", "-exit", str(TCL)],
                                 stdout=stream, stderr=subprocess.STDOUT, env=environment, cwd=common.ROOT)
    text = log.read_text()
    if process.returncode != 0 or not result_file.is_file():
        raise Missing(f"{name}: the power run exited {process.returncode}; see {common.shown(log)}")
    for path in one_pin_files:
        refused = [line for line in text.splitlines() if re.match(rf"^(Warning|Error).* {re.escape(str(path))} ", line)]
        if refused:
            raise Missing(f"{name}: the timer refused {len(refused)} lines of {common.shown(path)} "
                          f"({refused[0]}); see {common.shown(log)}")
    annotated = re.search(r"^vcd\s+(\d+)\s*\nunannotated\s+(\d+)", text, re.M)
    if not annotated:
        raise Missing(f"{name}: no activity annotation in {common.shown(log)}")
    from_vcd, missing = int(annotated.group(1)), int(annotated.group(2))
    share = 100 * from_vcd / max(1, from_vcd + missing)
    classes = Counter()
    if spefs:
        bare, partial = unannotated(text, log)
        classes.update(drivers.classify(pin) for pin in bare)
        classes.update((drivers.classify(pin)[0], "drivers with loads left out") for pin in partial)
    groups = json.loads(result_file.read_text())
    cells = 1e3 * sum(groups[group]["total"] for group in CELL_GROUPS)
    macros = 1e3 * groups["Macro"]["total"]
    progress(NAME, f"{name}: standard cells {cells:.3f} mW, macros {macros:.3f} mW (left out), "
                   f"{share:.1f}% of pins annotated")
    groups_found = None
    if arguments.breakdown:
        for path in (instances, register_clocks):
            common.need(path, "instance power")
        rows, clocks = power_groups.read_instances(instances, register_clocks, split_path)
        groups_found = power_groups.breakdown(rows, clocks, drivers, TOP, split_path)
        summed = sum(groups_found[0].values())
        if abs(summed - cells) > 0.001 * cells:
            raise Missing(f"{name}: the instances sum to {summed:.3f} mW against the report's {cells:.3f} mW")
        clock_cells = 1e3 * (groups["Clock"]["internal"] + groups["Clock"]["switching"])
        clock_found = sum(value for (_, group), value in groups_found[0].items() if group == "clock network")
        if abs(clock_found - clock_cells) > 0.005 * max(clock_cells, 0.001):
            raise Missing(f"{name}: clock network {clock_found:.3f} mW against the report's Clock group "
                          f"{clock_cells:.3f} mW")
    return cells, share, classes, groups_found


def report_classes(prefix, title, kinds, classes, levels, empty):
    """Print counts by class and level as a table, with a row for each class that occurs."""
    levels = levels + sorted({level for level, _ in classes} - set(levels))
    if not classes:
        progress(NAME, prefix + empty)
        return
    width = max(len(text) for text in kinds + (title,))
    progress(NAME, f"{prefix}{title:<{width}} " + " ".join(f"{level:>8}" for level in levels) + f" {'total':>8}")
    for kind in kinds:
        counts = [classes[(level, kind)] for level in levels]
        if sum(counts):
            progress(NAME, f"{prefix}{kind:<{width}} " + " ".join(f"{count:>8}" for count in counts)
                     + f" {sum(counts):>8}")


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against the sustained workload's.")
    parser.add_argument("--top-netlist", type=Path, default=common.level_netlist("tattler_cu"))
    parser.add_argument("--partition-netlist", type=Path, default=common.level_netlist("cu_simd"))
    parser.add_argument("--top-spef", type=Path, help="default: the typical SPEF beside the netlist")
    parser.add_argument("--partition-spef", type=Path)
    parser.add_argument("--partitions", nargs="+", default=[f"u_simd{index}" for index in range(common.PARTITION_COPIES)])
    parser.add_argument("--design", type=Path, default=common.ROOT / "design.json")
    parser.add_argument("--sdc", type=Path, default=common.ROOT / "constraints" / "tattler_cu.sdc")
    parser.add_argument("--macro-model", type=Path, action="append",
                        default=[common.ROOT / "rtl" / "macros" / "fakeram7_128x64.sv",
                                 common.ROOT / "rtl" / "macros" / "fakeram7_64x256.sv"])
    parser.add_argument("--workload", default="+test=workload")
    parser.add_argument("--idle", default="+test=idle")
    parser.add_argument("--refclk-ns", type=float, default=10.0)
    parser.add_argument("--period-ns", type=float, help="sclk period of the bench runs, when not the bench's own")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--target-pct", type=float, default=TARGET_PCT)
    parser.add_argument("--lib-dir", type=Path, default=common.KIT_LIB)
    parser.add_argument("--power-tool", default=os.environ.get("STA_EXE", "sta"))
    parser.add_argument("--simulator", nargs="+", default=common.simulator_command())
    parser.add_argument("--keep-vcd", action="store_true")
    parser.add_argument("--vcd-dir", type=Path, help="take both windows' VCD files and logs from this earlier run")
    parser.add_argument("--no-breakdown", dest="breakdown", action="store_false",
                        help="leave out the power by group and by unit")
    parser.add_argument("--work", type=Path, default=common.OWN_BUILD / NAME)
    arguments = common.absolute(parser.parse_args())

    def body():
        netlists = [common.need(arguments.partition_netlist, "netlist"), common.need(arguments.top_netlist, "netlist")]
        top_spef = arguments.top_spef or spef_beside(arguments.top_netlist)
        partition_spef = arguments.partition_spef or spef_beside(arguments.partition_netlist)
        spefs = []
        one_pin_files = []
        drivers = None
        levels = ["top"] + arguments.partitions
        arguments.work.mkdir(parents=True, exist_ok=True)
        # Read parasitics when either SPEF is given or found, and never one of them alone
        if arguments.top_spef or arguments.partition_spef or top_spef.is_file() or partition_spef.is_file():
            common.need(top_spef, "top parasitics")
            common.need(partition_spef, "partition parasitics")
            drivers = Drivers(netlists, common.kit_lefs())
            progress(NAME, f"parasitics {common.shown(top_spef)} and {common.shown(partition_spef)}")

            # Group the partition copies by module
            copies = {TOP: ["-"]}
            for partition in arguments.partitions:
                instance = drivers.index(drivers.modules[TOP])[0].get(partition)
                if instance is None or instance.cell not in drivers.modules:
                    raise Missing(f"no partition {partition} in {TOP}")
                copies.setdefault(instance.cell, []).append(partition)

            # Annotate each level's one-pin nets at zero after its own parasitics
            annotated, conflicts = Counter(), Counter()
            for module, paths in copies.items():
                spef = top_spef if module == TOP else partition_spef
                extra = arguments.work / f"{module}_one_pin_nets.spef"
                nets, wrong = one_pin_parasitics(drivers, module, spef, extra)
                if nets:
                    one_pin_files.append(extra)
                    progress(NAME, f"{module}: {len(nets)} one-pin nets at zero capacitance in {common.shown(extra)}")
                for net, instance, pin, reason in wrong[:10]:
                    progress(NAME, f"{module}: one-pin net {net} on {instance.name}/{pin} {reason}")
                for path in paths:
                    level = "top" if path == "-" else path
                    annotated.update((level, drivers.kind(drivers.modules[module], instance, pin))
                                     for _, instance, pin in nets)
                    conflicts.update((level, reason) for *_, reason in wrong)
                    spefs += [path, str(spef)] + ([path, str(extra)] if nets else [])
            report_classes("", "one-pin nets annotated at zero", DRIVER_CLASSES, annotated, levels,
                           "no one-pin nets to annotate")
            if conflicts:
                report_classes("", "one-pin nets left unannotated", ONE_PIN_CONFLICTS, conflicts, levels, "")
                totals = Counter()
                for (_, reason), count in conflicts.items():
                    totals[reason] += count
                listed = ", ".join(f"{totals[reason]} {reason}" for reason in ONE_PIN_CONFLICTS if totals[reason])
                return False, (f"{sum(totals.values())} one-pin nets cannot be annotated at zero capacitance "
                               f"({listed})")
        files, includes = bench_files(arguments.design)
        cells = common.cell_models(arguments.work)
        sources = [PROBE] + files + netlists + [common.need(path, "macro model") for path in arguments.macro_model]
        sources.append(cells)
        period = [f"+period_ns={arguments.period_ns:.3f}"] if arguments.period_ns else []
        workload = shlex.split(arguments.workload) + period
        idle = shlex.split(arguments.idle) + period

        if arguments.breakdown and drivers is None:
            drivers = Drivers(netlists, common.kit_lefs())
        if arguments.vcd_dir:
            # Both windows of an earlier run on the same netlists
            workload_vcd = common.need(arguments.vcd_dir / "workload.vcd", "workload VCD")
            idle_vcd = common.need(arguments.vcd_dir / "idle.vcd", "idle VCD")
            progress(NAME, f"windows from {common.shown(arguments.vcd_dir)}")
        else:
            # Find the workload's window on the netlists
            first_log = arguments.work / "workload_run.log"
            text = simulate(arguments, sources, includes, workload, first_log)
            figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
            if "BENCH PASS" not in text or "window_start_ns" not in figures or "window_end_ns" not in figures:
                raise Missing(f"the workload run on the netlists did not pass with its window; see {common.shown(first_log)}")
            start, end = float(figures["window_start_ns"]), float(figures["window_end_ns"])

            # Record both windows
            workload_vcd = arguments.work / "workload.vcd"
            workload_log = arguments.work / "workload_window.log"
            text = simulate(arguments, sources, includes,
                            workload + [f"+power_from_ns={start}", f"+power_to_ns={end}", f"+power_vcd={workload_vcd}"],
                            workload_log)
            window(text, workload_log)
            idle_log = arguments.work / "idle_run.log"
            text = simulate(arguments, sources, includes, idle + ["+power_spans"], idle_log)
            spans = [(float(rise), float(fall), int(ops), bool(open_end)) for rise, fall, ops, open_end in
                     re.findall(r"^IDLE SPAN (\S+) (\S+) after (\d+) ops( open)?$", text, re.M)]
            idle_start, idle_end = idle_window(spans, arguments.refclk_ns)
            idle_vcd = arguments.work / "idle.vcd"
            idle_log = arguments.work / "idle_window.log"
            text = simulate(arguments, sources, includes,
                            idle + [f"+power_from_ns={idle_start}", f"+power_to_ns={idle_end}",
                                                           f"+power_vcd={idle_vcd}"], idle_log)
            window(text, idle_log)
            progress(NAME, f"workload window {start:.1f} to {end:.1f} ns, idle window {idle_start:.1f} to "
                           f"{idle_end:.1f} ns")

        # Measure both windows with the same netlists and parasitics
        try:
            with ThreadPoolExecutor(max_workers=2) as pool:
                loaded = pool.submit(power, arguments, "workload", workload_vcd, netlists, spefs, drivers,
                                     one_pin_files)
                idle = pool.submit(power, arguments, "idle", idle_vcd, netlists, spefs, drivers, one_pin_files)
                loaded_mw, loaded_share, loaded_classes, loaded_groups = loaded.result()
                idle_mw, idle_share, idle_classes, idle_groups = idle.result()
        finally:
            if not arguments.keep_vcd and not arguments.vcd_dir:
                workload_vcd.unlink(missing_ok=True)
                idle_vcd.unlink(missing_ok=True)
        # Drivers without parasitics of each window
        if spefs:
            for name, classes in (("workload", loaded_classes), ("idle", idle_classes)):
                report_classes(f"{name}: ", "drivers without parasitics", DRIVER_CLASSES, classes, levels,
                               "every driver has parasitics")
        if min(loaded_share, idle_share) < 95.0:
            raise Missing(f"only {min(loaded_share, idle_share):.1f}% of the pins have simulated activity")

        if arguments.breakdown:
            power_groups.report(arguments.work / "power_groups.json", loaded_groups, idle_groups, progress, NAME)

        ratio = 100 * idle_mw / loaded_mw
        method = ("gate-level activity of the " + common.stage_of(arguments.partition_netlist) + " partition and "
                  + common.stage_of(arguments.top_netlist) + " top netlists")
        if not spefs:
            method += ", without parasitics, so an estimate"
        elif top_spef.parent.name == "parasitics":
            method += f", with sign-off's {CORNER} parasitics"
        else:
            method += ", with the layout flow's parasitics"
        if spefs:
            open_spares = sum(count for (_, kind), count in idle_classes.items() if kind in OPEN_SPARES)
            method += f", {open_spares} open spare outputs without them"
        figure = (f"idle {idle_mw:.3f} mW / workload {loaded_mw:.3f} mW = {ratio:.1f}% of standard-cell power "
                  f"(at most {arguments.target_pct:g}%; corner {CORNER}, macros left out, {method})")

        # Fail on drivers without parasitics other than open spare outputs and outputs without a net
        wrong = Counter()
        for (_, kind), count in (loaded_classes | idle_classes).items():
            if kind not in HARMLESS:
                wrong[kind] += count
        if wrong:
            listed = ", ".join(f"{wrong[kind]} {kind}" for kind in DRIVER_CLASSES if wrong[kind])
            return False, (f"{sum(wrong.values())} drivers other than open spare outputs and outputs without a net "
                           f"lack parasitics ({listed}); "
                           f"{figure}")
        return ratio <= arguments.target_pct, figure

    common.finish(NAME, body)


if __name__ == "__main__":
    main()
