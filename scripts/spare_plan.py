#!/usr/bin/env python3
"""Spare mix of a level from its synthesized netlist

Counts the gate functions of the level's control logic: every gate in the
fan-in cone of a register that no datapath pattern matches, traced back to
registers and ports. The mix of a spare group is the base set of simple
gates and the wider gates (three inputs or more, outside the base set) that
this logic uses most. Writes the level's spare mix as a Tcl file that the
spare stage reads, and prints the counts it rests on.
"""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import read_liberty, read_netlist  # noqa: E402

# Base set: function, master, count in a group
BASE = [
    ("INV", "INVx1", 2),
    ("BUF", "BUFx2", 1),
    ("NAND2", "NAND2x1", 1),
    ("NOR2", "NOR2x1", 1),
    ("AND2", "AND2x2", 1),
    ("OR2", "OR2x2", 1),
    ("AOI21", "AOI21x1", 1),
    ("OAI21", "OAI21x1", 1),
    ("AOI22", "AOI22x1", 1),
    ("OAI22", "OAI22x1", 1),
    ("XOR2", "XOR2x2", 1),
]
FLOP = "SDFHx1"
TIE = "TIELOx1"
VT = "_ASAP7_75t_R"


def function_of(master):
    """ASAP7 function of a master: its name without drive and threshold"""
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    return re.sub(r"x\d+(p\d+)?f?$", "", base)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", required=True, help="the RVT cell LEF, for the masters of the mix")
    parser.add_argument("--datapath", action="append", default=[],
                        help="register name pattern of the datapath (regular expression)")
    parser.add_argument("--wide", type=int, required=True, help="wide gates in the mix")
    parser.add_argument("--include", action="append", default=[],
                        help="a wide function taken whatever its rank (one on a level's critical logic)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = {}
    for path in args.lib:
        read_liberty(path, library)
    netlist = read_netlist(args.netlist, args.top)
    cells = netlist["cells"]

    # Drivers of each net
    driver = {}
    for name, cell in cells.items():
        master = library.get(cell["master"])
        if master is None:
            continue
        for pin, net in cell["pins"].items():
            if pin in master["outputs"]:
                driver[net] = name

    def is_register(name):
        master = library.get(cells[name]["master"])
        return master is not None and master["sequential"]

    datapath = [re.compile(pattern) for pattern in args.datapath]
    registers = [name for name in cells if is_register(name)]
    control = [name for name in registers if not any(pattern.search(name) for pattern in datapath)]
    if not control:
        sys.exit("spare plan: no control register found")

    # Fan-in cones of the control registers, through gates only
    seen = set()
    stack = []
    for name in control:
        master = library[cells[name]["master"]]
        for pin, net in cells[name]["pins"].items():
            if pin in master["inputs"] and pin not in master["clock"] and net in driver:
                stack.append(driver[net])
    while stack:
        name = stack.pop()
        if name in seen or is_register(name):
            continue
        seen.add(name)
        master = library.get(cells[name]["master"])
        if master is None:
            continue
        for pin, net in cells[name]["pins"].items():
            if pin in master["inputs"] and net in driver:
                stack.append(driver[net])

    counts = Counter(function_of(cells[name]["master"]) for name in seen)
    inputs = {}
    for name in seen:
        master = library[cells[name]["master"]]
        inputs[function_of(cells[name]["master"])] = len(master["inputs"])

    # Masters of the RVT library, smallest first, without the barred sizes
    sizes = {}
    with open(args.lef) as handle:
        master = None
        for line in handle:
            found = re.match(r"MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and master:
                sizes[master] = float(found.group(1)) * float(found.group(2))

    def smallest(function):
        best = None
        for name, area in sizes.items():
            if function_of(name) != function or re.search(r"x\d+p\d+|xp\d+", name):
                continue
            if best is None or area < sizes[best]:
                best = name
        return best

    base_functions = {function for function, _, _ in BASE}
    wide = [(function, count) for function, count in counts.most_common()
            if function not in base_functions and inputs.get(function, 0) >= 3 and smallest(function)]
    chosen = wide[:args.wide]
    for function in args.include:
        if function not in dict(chosen):
            if not smallest(function):
                sys.exit(f"spare plan: no master for {function}")
            chosen.append((function, counts.get(function, 0)))

    mix = [(function, master + VT, count) for function, master, count in BASE]
    mix += [(function, smallest(function), 1) for function, _ in chosen]
    for function, master, _ in mix:
        if master not in sizes:
            sys.exit(f"spare plan: no master {master} for {function}")
    flop = FLOP + VT
    tie = TIE + VT

    gates = sum(count for _, _, count in mix)
    area = sum(sizes[master] * count for _, master, count in mix) + sizes[flop]
    print(f"spare plan: {args.top}: {len(control)} control registers of {len(registers)}, "
          f"{len(seen)} gates in their cones")
    for function, count in counts.most_common(30):
        mark = " (base)" if function in base_functions else (" (chosen)" if function in dict(chosen) else "")
        print(f"spare plan:   {function:8s} {count:6d}  {inputs[function]} inputs{mark}")
    print(f"spare plan: a group holds {gates} gates and 1 flop, {area:.4f} um2 before tie cells")

    with open(args.out, "w") as handle:
        handle.write(f"# Spare mix of {args.top}\n")
        handle.write("# Generated by scripts/spare_plan.py (make spare-plan-LEVEL) from the synthesized\n")
        handle.write("# netlist's control logic; do not edit. Counts of the chosen wide gates in that logic:\n")
        for function, count in chosen:
            handle.write(f"#   {function} {count}\n")
        handle.write("set spare_mix {\n")
        for function, master, count in mix:
            handle.write(f"    {master} {count}\n")
        handle.write("}\n")
        handle.write(f"set spare_tie {tie}\n")


if __name__ == "__main__":
    main()
