#!/usr/bin/env python3
"""Domain gate proof job"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

EXPOSE_SCRIPT = "domain_gate_expose.ys"
REGISTER_FILE = "domain_gate_registers.svh"
BUFFERS = ("$buf", "$pos")


def log(message):
    print(f"domain_gate: {message}", flush=True)


def fail(message):
    sys.exit(f"domain_gate: {message}")


def parse_args():
    parser = argparse.ArgumentParser(
        description="Write the domain gate proof job of the top. The registers that a domain "
        "clock gate clocks are listed from the flattened top, with the gate cell kept as a box, "
        "and brought out of the top as one port, beside a port with the enable of each gate.")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files of the top, without the partition")
    parser.add_argument("--models", required=True, help="cell, macro and partition models")
    parser.add_argument("--harness", required=True, help="proof harness")
    parser.add_argument("--job", required=True, help="job template")
    parser.add_argument("--out", required=True, help="folder of the job")
    parser.add_argument("--top", default="tattler_cu", help="top module (default %(default)s)")
    parser.add_argument("--gate-cell", default="ICGx4_ASAP7_75t_R",
                        help="cell of the domain gates (default %(default)s)")
    parser.add_argument("--yosys", default="yosys", help="Yosys executable (default %(default)s)")
    return parser.parse_args()


def job_script(template):
    """Lines of the [script] section of the job template."""
    lines = []
    inside = False
    for line in template.splitlines():
        if line.startswith("["):
            inside = line.strip() == "[script]"
        elif inside and line.strip():
            lines.append(line.strip())
    if not lines:
        fail("the job template has no [script] section")
    return lines


def listing_script(script, rtl_names, boxes):
    """The job's elaboration up to the exposure, with the models kept as boxes."""
    expose = f"script {EXPOSE_SCRIPT}"
    if expose not in script:
        fail(f"the job template does not run '{expose}'")
    lines = [line.replace("@RTL@", " ".join(rtl_names)) for line in script[:script.index(expose)]]
    hierarchy = [index for index, line in enumerate(lines) if line.startswith("hierarchy")]
    if not hierarchy:
        fail("the job template has no hierarchy command before the exposure")
    lines.insert(hierarchy[0], f"blackbox {' '.join(boxes)}")
    lines.append("write_json listing.json")
    return lines


def run_listing(args, out, rtl_files, script):
    """Flattened top module, elaborated as the job does it."""
    folder = out / "listing"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for path in [Path(args.models)] + rtl_files:
        shutil.copy(path, folder / path.name)
    # Keep every model as a box, so that a gated clock into a macro or a
    # partition shows as a cell pin
    boxes = re.findall(r"^\s*module\s+(\w+)", Path(args.models).read_text(), flags=re.M)
    if args.gate_cell not in boxes:
        fail(f"{args.models} has no model of {args.gate_cell}")
    lines = listing_script(script, [path.name for path in rtl_files], boxes)
    (folder / "listing.ys").write_text("\n".join(lines) + "\n")

    log(f"listing the registers of {args.top} from {plural(len(rtl_files), 'RTL file')}")
    try:
        result = subprocess.run([args.yosys, "-q", "-l", "listing.log", "-s", "listing.ys"], cwd=folder,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        fail(f"cannot run {args.yosys}")
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"the listing failed, see {folder / 'listing.log'}")

    design = json.loads((folder / "listing.json").read_text())
    if args.top not in design["modules"]:
        fail(f"no module {args.top} in the listing")
    return design["modules"][args.top]


class Netlist:
    """Nets of a flattened module, seen through its buffers."""

    def __init__(self, module):
        self.module = module
        self.drivers = {}
        for cell in module["cells"].values():
            if cell["type"] in BUFFERS:
                for source, sink in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                    self.drivers[sink] = source
        self.names = defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[self.root(bit)].append((name, index))

    def root(self, bit):
        while bit in self.drivers:
            bit = self.drivers[bit]
        return bit

    def width(self, wire):
        return len(self.module["netnames"][wire]["bits"])

    def numbered_from_zero(self, wire):
        net = self.module["netnames"][wire]
        return net.get("offset", 0) == 0 and not net.get("upto", 0)

    def signal(self, bit):
        """One bit as a Yosys signal: a constant, or its shallowest public name."""
        if not isinstance(bit, int):
            return f"1'{bit}"
        found = self.names.get(self.root(bit))
        if not found:
            fail(f"net {bit} has no public name")
        wire, index = min(found, key=lambda pair: (len(pair[0].split(".")), pair[0], pair[1]))
        if self.width(wire) == 1:
            return wire
        if not self.numbered_from_zero(wire):
            fail(f"wire {wire} is not numbered from bit 0 down, so it cannot be sliced by index")
        return f"{wire}[{index}]"


def register_name(cell_name, candidates):
    """The wire that a flop drives, by the frontend's name of its driver when there is one."""
    wires = sorted({name for name, _ in candidates})
    if cell_name.startswith("$driver$"):
        target = cell_name[len("$driver$"):]
        matches = [wire for wire in wires if target == wire or target.startswith((wire + ".", wire + "["))]
        if matches:
            return max(matches, key=len)
    return min(wires, key=lambda wire: (-len(wire.split(".")), wire))


def find_gates(netlist, gate_cell):
    """Domain gates by the net of their gated clock."""
    gates = {}
    for name, cell in sorted(netlist.module["cells"].items()):
        if cell["type"] == gate_cell:
            connections = cell["connections"]
            gates[netlist.root(connections["GCLK"][0])] = {
                "name": name,
                "enable": netlist.signal(connections["ENA"][0]),
                "test_enable": netlist.signal(connections["SE"][0]),
                "registers": 0,
                "flops": 0,
            }
    if not gates:
        fail(f"no {gate_cell} in the flattened top")
    return gates


def find_registers(netlist, gates):
    """Bits of each register that a domain gate clocks, by wire and gate."""
    registers = defaultdict(set)
    for name, cell in sorted(netlist.module["cells"].items()):
        if cell["type"] in BUFFERS:
            continue
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input":
                continue
            gated = [netlist.root(bit) for bit in bits if isinstance(bit, int) and netlist.root(bit) in gates]
            if not gated:
                continue
            if port != "CLK" or "Q" not in cell["connections"]:
                fail(f"a gated clock reaches port {port} of {name} ({cell['type']}), which is not a flop clock")
            gate = gates[gated[0]]["name"]
            for bit in cell["connections"]["Q"]:
                candidates = netlist.names.get(netlist.root(bit)) if isinstance(bit, int) else None
                if not candidates:
                    fail(f"flop {name} drives a bit without a public name")
                wire = register_name(name, candidates)
                index = next(index for candidate, index in candidates if candidate == wire)
                registers[(wire, gate)].add(index)
    return registers


def bit_runs(indices):
    """Contiguous runs of bit indices, lowest first."""
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return runs


def plural(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def label(wire):
    return "held_" + re.sub(r"\W+", "_", wire).strip("_")


def main():
    args = parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rtl_files = [Path(path) for path in args.rtl]
    for path in [Path(args.models), Path(args.harness), Path(args.job)] + rtl_files:
        if not path.is_file():
            fail(f"no file {path}")
    rtl_names = [path.name for path in rtl_files]
    if len(set(rtl_names)) != len(rtl_names):
        fail("two RTL files share a name, so the job cannot copy them into one folder")

    # List the gates and the registers behind them
    template = Path(args.job).read_text()
    netlist = Netlist(run_listing(args, out, rtl_files, job_script(template)))
    gates = find_gates(netlist, args.gate_cell)
    registers = find_registers(netlist, gates)
    if not registers:
        fail("no register is clocked from a domain gate")

    # Order the gates and their registers
    gate_names = sorted(gate["name"] for gate in gates.values())
    gate_index = {name: index for index, name in enumerate(gate_names)}
    by_name = {gate["name"]: gate for gate in gates.values()}
    ordered = sorted(registers, key=lambda key: (gate_index[key[1]], key[0]))
    for wire, gate in ordered:
        by_name[gate]["registers"] += 1
        by_name[gate]["flops"] += len(registers[(wire, gate)])
    for name in gate_names:
        gate = by_name[name]
        log(f"{name}: {plural(gate['registers'], 'register')}, {plural(gate['flops'], 'flop')}, enable {gate['enable']}, "
            f"test enable {gate['test_enable']}")
        if gate["registers"] == 0:
            fail(f"gate {name} clocks no register")
    wires = [wire for wire, _ in ordered]
    split = sorted({wire for wire in wires if wires.count(wire) > 1})
    if split:
        fail(f"registers clocked from more than one gate: {', '.join(split)}")
    labels = [label(wire) for wire in wires]
    if len(set(labels)) != len(labels):
        fail("two registers map to one assertion label")

    # Place each register in the exposed state
    rows = []
    state = []
    checks = []
    position = 0
    for wire, gate in ordered:
        indices = registers[(wire, gate)]
        if len(indices) == netlist.width(wire):
            state.append(wire)
        else:
            if not netlist.numbered_from_zero(wire):
                fail(f"wire {wire} is not numbered from bit 0 down, so it cannot be sliced by index")
            state.extend(f"{wire}[{high}:{low}]" for low, high in bit_runs(indices))
        checks.append(f"  `DOMAIN_REGISTER({label(wire)}, {position + len(indices) - 1}, {position}, "
                      f"{gate_index[gate]})")
        rows.append((wire, gate, len(indices), position))
        position += len(indices)
    enables = [by_name[name]["enable"] for name in gate_names]

    # Write the exposure, the register list and the job
    (out / EXPOSE_SCRIPT).write_text(
        "# Gated registers and gate enables as ports of the top\n"
        f"cd {args.top}\n"
        f"add -output domain_state {position}\n"
        f"connect -set domain_state {','.join(reversed(state))}\n"
        f"add -output domain_enable {len(enables)}\n"
        f"connect -set domain_enable {','.join(reversed(enables))}\n"
        "cd ..\n")
    (out / REGISTER_FILE).write_text(
        "// Gated registers of the top\n\n"
        f"`define DOMAIN_STATE_BITS {position}\n"
        f"`define DOMAIN_GATES {len(enables)}\n\n"
        "`define DOMAIN_REGISTER_CHECKS \\\n" + " \\\n".join(checks) + "\n")
    width = max(len(wire) for wire in wires)
    lines = [f"{'register':<{width}}  {'gate':<36} {'flops':>5}  state bits"]
    for wire, gate, count, low in rows:
        lines.append(f"{wire:<{width}}  {gate:<36} {count:>5}  {low + count - 1}:{low}")
    lines.append(f"{plural(len(rows), 'register')}, {plural(position, 'flop')}, {plural(len(gate_names), 'gate')}")
    (out / "registers.txt").write_text("\n".join(lines) + "\n")

    files = [Path(args.models), Path(args.harness)] + rtl_files + [out / EXPOSE_SCRIPT, out / REGISTER_FILE]
    job = template.replace("@RTL@", " ".join(rtl_names))
    job = job.replace("@FILES@", "\n".join(str(path.resolve()) for path in files))
    if re.search(r"@[A-Z_]+@", job):
        fail("the job template holds a placeholder that was not filled")
    (out / "job.sby").write_text(job)
    log(f"{plural(len(rows), 'register')}, {plural(position, 'flop')} behind {plural(len(gate_names), 'gate')}, "
        f"listed in {out / 'registers.txt'}")
    log(f"wrote {out / 'job.sby'}")


if __name__ == "__main__":
    main()
