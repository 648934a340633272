#!/usr/bin/env python3
"""Shapes of a final layout inside its die"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import check_floorplan

LEF_SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", re.M)
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)", re.M)
LYP_LAYER = re.compile(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*\S*</name>")


def progress(message):
    print(f"die_shapes: {message}", flush=True)


def report(kind, path, outside, farthest, judged):
    """Print one file's verdict; return True when every shape lies inside."""
    if outside:
        by_layer = ", ".join(f"{layer} {count} (up to {farthest[layer]:g} nm)" for layer, count in sorted(outside.items()))
        print(f"FAIL  {kind:<4} {path}: {sum(outside.values())} shapes reach past the die: {by_layer}; {judged}")
        return False
    print(f"PASS  {kind:<4} {path}: no shape past the die; {judged}")
    return True


def tally(shapes, die):
    """Count by layer the boxes that reach past the die; distances in the boxes' unit."""
    outside, farthest = Counter(), Counter()
    for layer, box in shapes:
        beyond = max(die[0] - box[0], die[1] - box[1], box[2] - die[2], box[3] - die[3])
        if beyond > 0:
            outside[layer] += 1
            farthest[layer] = max(farthest[layer], beyond)
    return outside, farthest


def def_shapes(path, lefs):
    """Supply wires and vias, pin shapes and instance outlines of a DEF, in DEF units."""
    library = check_floorplan.Library()
    for lef in lefs:
        library.read(lef)
    design = check_floorplan.Design()
    design.read(path)
    units = design.units
    shapes = list(design.special_shapes)
    for name, x, y in design.special_vias:
        if name in design.vias:
            shapes += [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in design.vias[name]]
        elif name in library.vias:
            shapes += [(layer, tuple(round(value * units) + offset for value, offset in zip(corners, (x, y, x, y))))
                       for layer, *corners in library.vias[name]]
        else:
            raise check_floorplan.Unreadable(f"{path}: via {name} is defined in neither the DEF nor a LEF")
    for port in design.ports.values():
        shapes += port.shapes
    for component in design.components.values():
        if component.status == "UNPLACED":
            continue
        if component.master not in library.masters:
            raise check_floorplan.Unreadable(f"{path}: no LEF macro for {component.master}")
        master = library.masters[component.master]
        width, height = round(master.width * units), round(master.height * units)
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        shapes.append(("instances", (component.x, component.y, component.x + width, component.y + height)))
    return shapes, design.die, units


def lef_shapes(path):
    """Pin and obstruction shapes of a block abstract, in nanometres, and its outline."""
    text = Path(path).read_text()
    macros = LEF_MACRO.findall(text)
    size = LEF_SIZE.search(text)
    if len(macros) != 1 or not size:
        raise check_floorplan.Unreadable(f"{path}: expected one MACRO with a SIZE, found {len(macros)}")
    die = (0, 0, round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    shapes = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            if layer is None:
                raise check_floorplan.Unreadable(f"{path}: a shape before any LAYER")
            values = words[3:] if words[1] == "MASK" else words[1:]
            try:
                numbers = [round(float(value) * 1000) for value in values]
            except ValueError:
                raise check_floorplan.Unreadable(f"{path}: cannot read '{line.strip()}'")
            xs, ys = numbers[0::2], numbers[1::2]
            if len(xs) < 2 or len(xs) != len(ys):
                raise check_floorplan.Unreadable(f"{path}: cannot read '{line.strip()}'")
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    if not shapes:
        raise check_floorplan.Unreadable(f"{path}: no shapes")
    return shapes, die


def gds_outside(path, die_um, layer_names):
    """Count by layer the GDS shapes that overlap the band around the die.

    Only cells that reach the band are searched, so the top's flat shape
    count never has to be built."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise check_floorplan.Unreadable(f"{path}: {len(tops)} top cells")
    top = tops[0]
    die = klayout.db.Box(*(round(value / layout.dbu) for value in die_um))
    reach = max(top.bbox().width(), top.bbox().height(), die.width(), die.height())
    band = [klayout.db.Box(die.left - reach, die.bottom - reach, die.left, die.top + reach),
            klayout.db.Box(die.right, die.bottom - reach, die.right + reach, die.top + reach),
            klayout.db.Box(die.left - reach, die.bottom - reach, die.right + reach, die.bottom),
            klayout.db.Box(die.left - reach, die.top, die.right + reach, die.top + reach)]
    outside, farthest = Counter(), Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = layer_names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
        found = set()
        for strip in band:
            iterator = top.begin_shapes_rec_overlapping(index, strip)
            while not iterator.at_end():
                box = iterator.shape().bbox().transformed(iterator.trans())
                found.add((box.left, box.bottom, box.right, box.top))
                iterator.next()

        # A shape found in two strips, at a corner, counts once
        for left, bottom, right, top_edge in found:
            beyond = max(die.left - left, die.bottom - bottom, right - die.right, top_edge - die.top)
            outside[name] += 1
            farthest[name] = max(farthest[name], beyond * layout.dbu * 1000)
    return outside, farthest, top.bbox(), die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF, which gives the die")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--gds", type=Path, help="final GDS")
    parser.add_argument("--abstract", type=Path, help="the level's own abstract LEF")
    parser.add_argument("--layer-map", type=Path, help="KLayout layer properties that name the GDS layers")
    args = parser.parse_args()

    passed = True
    try:
        progress(f"reading {args.def_file}")
        shapes, die, units = def_shapes(args.def_file, args.lef)
        outside, farthest = tally(shapes, die)
        farthest = Counter({layer: value * 1000 / units for layer, value in farthest.items()})
        passed &= report("DEF", args.def_file, outside, farthest, f"{len(shapes)} shapes judged")
        die_um = tuple(value / units for value in die)

        if args.gds:
            layer_names = {}
            if args.layer_map:
                for layer, datatype, name, purpose in LYP_LAYER.findall(args.layer_map.read_text()):
                    layer_names[(int(layer), int(datatype))] = name if purpose == "drawing" else f"{name}.{purpose}"
            progress(f"reading {args.gds}")
            outside, farthest, bounds, die = gds_outside(args.gds, die_um, layer_names)
            passed &= report("GDS", args.gds, outside, farthest, f"layout bounds {bounds}, die {die} (database units)")

        if args.abstract:
            progress(f"reading {args.abstract}")
            shapes, die = lef_shapes(args.abstract)
            if die != tuple(round(value * 1000) for value in die_um):
                raise check_floorplan.Unreadable(f"{args.abstract}: outline {die} is not the DEF's die")
            passed &= report("LEF", args.abstract, *tally(shapes, die), f"{len(shapes)} shapes judged")
    except (check_floorplan.Unreadable, OSError, ImportError) as error:
        print(f"FAIL  cannot read: {error}")
        passed = False
    print(f"die_shapes: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
