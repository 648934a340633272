#!/usr/bin/env python3
"""The slot of a level on the chip: its outline, ports, pin shapes and pin order, against a release's reference

  slot.py reference DEF OUT --source TEXT   write the reference of a routed DEF
  slot.py check DEF REFERENCE               compare a routed DEF with a reference

The reference holds the die, each signal port with its direction and the
layer and box of each of its shapes, and the order of the ports along each
edge of the die. A check passes only when all four are equal; it prints
PASS or FAIL with the first differences and exits 0 or 1, and 2 when a file
cannot be read.
"""

import argparse
import json
import re
import sys
from pathlib import Path

from pin_places import pin_places

DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", re.M)
DIRECTION = re.compile(r"\+\s*DIRECTION\s+(\w+)")
STATEMENT = re.compile(r"\n\s*-\s+")


def slot_of(text):
    """Design, die, ports with direction and shapes, and the order of ports along each edge."""
    design, units, places = pin_places(text)
    die = DIE.search(text)
    if not die:
        raise ValueError("no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    directions = {}
    start, end = text.find("\nPINS "), text.find("\nEND PINS")
    for statement in STATEMENT.split(text[start:end])[1:]:
        if "+ SPECIAL" in statement:
            continue
        found = DIRECTION.search(statement)
        directions[statement.split()[0].replace("\\", "")] = found.group(1) if found else "unknown"
    ports = {}
    for name, layer, a, b, c, d in places:
        ports.setdefault(name, {"direction": directions.get(name, "unknown"), "shapes": []})["shapes"].append(
            [layer, a, b, c, d])
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, port in ports.items():
        _, a, b, c, d = port["shapes"][0]
        middle_x, middle_y = (a + c) / 2, (b + d) / 2
        gaps = {"west": middle_x - x0, "east": x1 - middle_x, "south": middle_y - y0, "north": y1 - middle_y}
        edge = min(gaps, key=gaps.get)
        edges[edge].append((middle_y if edge in ("west", "east") else middle_x, name))
    order = {edge: [name for _, name in sorted(items)] for edge, items in edges.items()}
    return {"design": design, "units": units, "die": [x0, y0, x1, y1], "ports": ports, "order": order}


def compare(found, reference):
    """Differences of a slot from its reference, as lines."""
    lines = []
    for key in ("units", "die"):
        if found[key] != reference[key]:
            lines.append(f"{key} {found[key]} against {reference[key]}")
    missing = sorted(set(reference["ports"]) - set(found["ports"]))
    extra = sorted(set(found["ports"]) - set(reference["ports"]))
    if missing:
        lines.append(f"{len(missing)} ports missing: {' '.join(missing[:8])}")
    if extra:
        lines.append(f"{len(extra)} ports added: {' '.join(extra[:8])}")
    moved = []
    for name in sorted(set(found["ports"]) & set(reference["ports"])):
        have, want = found["ports"][name], reference["ports"][name]
        if have["direction"] != want["direction"]:
            lines.append(f"{name} is {have['direction']} against {want['direction']}")
        if sorted(have["shapes"]) != sorted(want["shapes"]):
            moved.append(f"{name} {have['shapes'][0]} against {want['shapes'][0]}")
    if moved:
        lines.append(f"{len(moved)} pins moved or reshaped: " + "; ".join(moved[:4]))
    for edge, names in reference["order"].items():
        if found["order"].get(edge) != names:
            lines.append(f"the order of the pins on the {edge} edge changed")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("reference")
    write.add_argument("def_file", type=Path)
    write.add_argument("out", type=Path)
    write.add_argument("--source", required=True, help="what the DEF is, for the reference's note")
    check = commands.add_parser("check")
    check.add_argument("def_file", type=Path)
    check.add_argument("reference", type=Path)
    args = parser.parse_args()

    try:
        found = slot_of(args.def_file.read_text())
        if args.command == "reference":
            found["note"] = f"Written by scripts/slot.py from {args.source}; do not edit."
            args.out.write_text(json.dumps(found, indent=1, sort_keys=True) + "\n")
            print(f"slot: reference of {found['design']} with {len(found['ports'])} ports in {args.out}")
            return 0
        reference = json.loads(args.reference.read_text())
    except (OSError, ValueError, KeyError) as error:
        print(f"slot: FAIL cannot read: {error}")
        return 2
    lines = compare(found, reference)
    what = f"{args.def_file.name} against {args.reference.name}"
    if lines:
        print(f"slot: FAIL {what}: " + "; ".join(lines))
        return 1
    print(f"slot: PASS {what}: die, {len(found['ports'])} ports, their shapes and the pin order of each edge equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
