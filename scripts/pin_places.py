#!/usr/bin/env python3
"""Signal pin places of a routed level, as a Tcl list for the layout flow"""

import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"\n\s*-\s+")
SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def pin_places(text):
    """Name, layer and absolute box of every signal pin shape, in DEF units."""
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    start, end = text.find("\nPINS "), text.find("\nEND PINS")
    if not units or not design or start < 0 or end < 0:
        raise ValueError("no UNITS, DESIGN or PINS section")
    places = []
    for statement in STATEMENT.split(text[start:end])[1:]:
        name = statement.split()[0].replace("\\", "")
        if "+ SPECIAL" in statement:
            continue
        shapes, place = SHAPE.findall(statement), PLACE.search(statement)
        if not shapes or not place or statement.count("+ PORT") > 1:
            raise ValueError(f"pin {name} has no shape, no place or more than one port")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient not in TURNS:
            raise ValueError(f"pin {name} has an unknown orientation {orient}")
        for layer, *corners in shapes:
            (ax, ay), (bx, by) = (TURNS[orient](int(corners[0]), int(corners[1])),
                                  TURNS[orient](int(corners[2]), int(corners[3])))
            places.append((name, layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return design.group(1), int(units.group(1)), places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="routed DEF")
    parser.add_argument("out", type=Path, help="Tcl file to write")
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's first lines")
    args = parser.parse_args()

    try:
        design, units, places = pin_places(args.def_file.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"pin_places: {args.def_file}: {error}")
    lines = [f"# Signal pin places of {design}",
             f"# Written by scripts/pin_places.py from {args.source}; do not edit.",
             "", f"set pin_units {units}", "set pin_places {"]
    lines += [f"    {{{name} {layer} {x0} {y0} {x1} {y1}}}" for name, layer, x0, y0, x1, y1 in places]
    lines += ["}", ""]
    args.out.write_text("\n".join(lines))
    print(f"pin_places: {len({place[0] for place in places})} pins, {len(places)} shapes of {design} in {args.out}")


if __name__ == "__main__":
    main()
