#!/usr/bin/env python3
"""Spare cells for the floorplan check's cases"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CASES = Path(__file__).resolve().parent / "cases" / "floorplan"

# The cases' mix of spare_mix.tcl in its order: master, data inputs, output
# and width in DBU, then the flop, the tie cell and the plans' tie fanout
MIX = [
    ("INVx1_ASAP7_75t_R", ("A",), "Y", 162),
    ("INVx1_ASAP7_75t_R", ("A",), "Y", 162),
    ("NAND2x1_ASAP7_75t_R", ("A", "B"), "Y", 324),
]
FLOP = ("SDFHx1_ASAP7_75t_R", 1350)
TIE = ("TIELOx1_ASAP7_75t_R", 162)
FANOUT = 3

# Each level's groups with the lower left corner of their row (DBU), the
# nets that the flops join, and the chain net whose sink the flops go before
LEVELS = {
    "cu_simd": {
        "base": CASES / "good.def",
        "plan": CASES / "spares.tcl",
        "groups": {"grid00": (20000, 25650), "grid01": (52000, 25650), "grid10": (20000, 71550),
                   "grid11": (52000, 71550), "coll0": (52000, 40050)},
        "clock": "sclk",
        "scan_enable": "scan_en",
        "chain": ("_220_", "( output1 A )"),
    },
    "tattler_cu": {
        "base": CASES / "top_good.def",
        "plan": CASES / "top_spares.tcl",
        "groups": {"grid01": (67000, 33750), "grid11": (68000, 99630), "store0": (44000, 64800)},
        "clock": "sclk",
        "scan_enable": "scan_en",
        "chain": ("scan_in[17]", r"( u_store.valid_q\[1\]$_DFF_P_ SI )"),
    },
}


def progress(message):
    print(f"spare_cases: {message}", file=sys.stderr, flush=True)


def group_cells(group):
    """Cells of a group as (name, master, width), gates first."""
    cells = [(f"spare_{group}_{index}", master, width) for index, (master, _, _, width) in enumerate(MIX)]
    ties = -(-sum(len(inputs) for _, inputs, _, _ in MIX) // FANOUT)
    cells += [(f"sparetie_{group}_{index}", *TIE) for index in range(ties)]
    if group.startswith("grid"):
        cells += [(f"spare_{group}_{len(MIX)}", *FLOP), (f"sparetie_{group}_d", *TIE)]
    return cells


def net_line(name, pins):
    return f"    - {name} " + " ".join(f"( {component} {pin} )" for component, pin in pins) + " + USE SIGNAL ;"


def edit_net(text, net, change):
    """Apply change to the first line of a net's statement."""
    pattern = re.compile(rf"^    - {re.escape(net)} \(.*$", re.MULTILINE)
    found = pattern.search(text, text.find("\nNETS "))
    if found is None:
        raise ValueError(f"no net {net} in the base DEF")
    return text[:found.start()] + change(found.group()) + text[found.end():]


def write_case(level, folder, base=None, drop=(), remove=(), moves=None, clocks=None, dont_touch=None,
               unlisted=(), extra=None):
    """Write a level's base DEF with the spare groups, and their listing, to
    folder; the options put in faults: groups to drop, cells to remove or
    move, flops' clock nets, dont_touch flags, names to leave out of the
    listing and extra cells (name: master, place). Returns both paths."""
    layout = LEVELS[level]
    base = Path(base or layout["base"])
    moves, clocks, dont_touch, extra = moves or {}, clocks or {}, dont_touch or {}, extra or {}
    text = base.read_text()
    components, nets, listed = [], [], []
    joins = defaultdict(list)
    flops = []

    # Place the groups' cells in a row from their corner
    for group, (x, y) in layout["groups"].items():
        if group in drop:
            continue
        cells = [cell for cell in group_cells(group) if cell[0] not in remove]
        names = {name for name, _, _ in cells}
        cursor = x
        for name, master, width in cells:
            place = moves.get(name, (cursor, y))
            components.append(f"    - {name} {master} + FIXED ( {place[0]} {place[1]} ) N ;")
            listed.append((name, master))
            cursor += width

        # Tie the gates' inputs, a tie cell to each FANOUT of them
        inputs = [(f"spare_{group}_{index}", pin) for index, (_, pins, _, _) in enumerate(MIX) for pin in pins]
        inputs = [pin for pin in inputs if pin[0] in names]
        for index in range(-(-sum(len(pins) for _, pins, _, _ in MIX) // FANOUT)):
            tie = f"sparetie_{group}_{index}"
            if tie in names:
                nets.append(net_line(f"{tie}_net", [(tie, "L")] + inputs[index * FANOUT:(index + 1) * FANOUT]))

        # Connect the lattice group's flop
        flop = f"spare_{group}_{len(MIX)}"
        if flop in names:
            if f"sparetie_{group}_d" in names:
                nets.append(net_line(f"sparetie_{group}_d_net", [(f"sparetie_{group}_d", "L"), (flop, "D")]))
            joins[clocks.get(flop, layout["clock"])].append((flop, "CLK"))
            joins[layout["scan_enable"]].append((flop, "SE"))
            flops.append(flop)

    for name, (master, place) in extra.items():
        components.append(f"    - {name} {master} + FIXED ( {place[0]} {place[1]} ) N ;")
        listed.append((name, master))

    # Put the flops on a chain before the hook net's sink
    hook, sink = layout["chain"]
    if flops:
        def cut(line):
            if sink not in line:
                raise ValueError(f"net {hook} has no sink {sink}")
            return line.replace(sink, f"( {flops[0]} SI )")

        text = edit_net(text, hook, cut)
        for first, second in zip(flops, flops[1:]):
            nets.append(net_line(f"{first}_scan", [(first, "QN"), (second, "SI")]))
        nets.append(f"    - {flops[-1]}_scan ( {flops[-1]} QN ) {sink} + USE SIGNAL ;")
    for net, pins in joins.items():
        added = " ".join(f"( {component} {pin} )" for component, pin in pins)
        text = edit_net(text, net, lambda line: line.replace(f"- {net} ", f"- {net} {added} ", 1))

    # Write the DEF and the listing
    for end, lines in (("END COMPONENTS", components), ("END NETS", nets)):
        if end not in text:
            raise ValueError(f"no {end} in {base}")
        text = text.replace(end, "\n".join(lines + [end]), 1)
    title, _, rest = text.partition("\n")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    def_path = folder / base.name
    def_path.write_text(f"{title}\n# Spare cells added by tests/spare_cases.py\n{rest}")
    rows = ["name\tmaster\tdont_touch\tstatus"]
    rows += [f"{name}\t{master}\t{dont_touch.get(name, int(master != FLOP[0]))}\tFIRM"
             for name, master in listed if name not in unlisted]
    listing_path = folder / "spares.tsv"
    listing_path.write_text("\n".join(rows) + "\n")
    return def_path, listing_path


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan check's good cases with their spare cells.")
    parser.add_argument("out", type=Path, help="folder for the cases, one folder for each level")
    arguments = parser.parse_args()
    for level in LEVELS:
        def_path, listing_path = write_case(level, arguments.out / level)
        progress(f"wrote {def_path} and {listing_path}")


if __name__ == "__main__":
    main()
