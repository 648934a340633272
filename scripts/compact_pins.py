#!/usr/bin/env python3
"""Pin places of a narrower spine, in the order of the released top's pins"""

import argparse
import re
import sys
from pathlib import Path

PLACE = re.compile(r"\{(\S+) (M\d+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)\}")
UNITS = re.compile(r"set pin_units (\d+)")


def read_places(path):
    """Pin shapes of a pin place list, in its units."""
    text = Path(path).read_text()
    units = UNITS.search(text)
    if not units:
        raise ValueError(f"{path}: no pin_units")
    places = [(name, layer, *map(int, box)) for name, layer, *box in PLACE.findall(text)]
    if not places:
        raise ValueError(f"{path}: no pin places")
    return int(units.group(1)), places


def layer_grid(value):
    """Layer, track offset and pitch from LAYER:OFFSET:PITCH, in units."""
    layer, offset, pitch = value.split(":")
    return layer, (int(offset), int(pitch))


def strap_windows(strap_text, units):
    """Strap offset, pitch and width in units from OFFSET:PITCH:WIDTH in microns."""
    offset, pitch, width = (round(float(part) * units) for part in strap_text.split(":"))
    return offset, pitch, width


def clear_of_straps(x0, width, straps, spacing):
    """Whether a pin from x0 keeps its spacing from every strap."""
    offset, pitch, strap_width = straps
    first = (x0 - spacing - strap_width - offset) // pitch
    for index in range(first - 1, first + 3):
        left = offset + index * pitch
        right = left + strap_width
        if x0 < right + spacing and x0 + width + spacing > left:
            return False
    return True


def pack_edge(pins, grids, new_low, new_high, margin, straps, strap_layer, strap_spacing, same_layer_gap):
    """New x of each pin of one edge, shrinking the targets until the packed pins fit."""
    squeeze = 0
    for attempt in range(40):
        if squeeze >= (new_high - new_low - 2 * margin) * 2:
            break
        placed, scale, low, high = pack_once(pins, grids, new_low, new_high, margin, squeeze, straps, strap_layer,
                                             strap_spacing, same_layer_gap)
        over = max(new_low + margin - low, high - (new_high - margin))
        if over <= 0:
            return placed, scale
        squeeze += 2 * over + 64
    raise ValueError(f"pins span {low} to {high}, outside {new_low + margin} to {new_high - margin}")


def pack_once(pins, grids, new_low, new_high, margin, squeeze, straps, strap_layer, strap_spacing, same_layer_gap):
    """New x of each pin of one edge, keeping their order by centre.

    Targets follow the old places shifted onto the middle of the new span,
    shrunk where the old span does not fit. Each pin then takes the first
    track of its layer at or after its target that lies past the previous
    pin, keeps its layer's gap and, on the strap layer, clears the straps.
    """
    pins = sorted(pins, key=lambda pin: (pin[2] + pin[4], pin[0]))
    centres = [pin[2] + pin[4] for pin in pins]
    old_low, old_high = min(centres), max(centres)
    room = (new_high - new_low - 2 * margin) * 2 - squeeze
    scale = min(1.0, room / max(1, old_high - old_low))
    shift = (new_low + new_high) - (old_low + old_high) / 2 * scale
    step = 1
    for offset, pitch in grids.values():
        step = step * pitch // _gcd(step, pitch)
    shift = round(shift / 2 / step) * step * 2 if scale == 1.0 else shift
    placed = []
    last_centre = None
    last_left = None
    last_on_layer = {}
    for name, layer, x0, y0, x1, y1 in pins:
        offset, pitch = grids[layer]
        width = x1 - x0
        target = ((x0 + x1) * scale + shift) / 2
        if last_centre is not None:
            target = max(target, last_centre + 1)
        track = -(-(int(target) - offset) // pitch)
        while True:
            centre = offset + track * pitch
            left = centre - width // 2
            gap_ok = layer not in last_on_layer or centre - last_on_layer[layer] >= same_layer_gap[layer]
            order_ok = (last_centre is None or centre > last_centre) and (last_left is None or left >= last_left)
            strap_ok = layer != strap_layer or clear_of_straps(left, width, straps, strap_spacing)
            if gap_ok and order_ok and strap_ok:
                break
            track += 1
        placed.append((name, layer, left, y0, left + width, y1))
        last_centre, last_left = centre, left
        last_on_layer[layer] = centre
    low = min(place[2] for place in placed)
    high = max(place[4] for place in placed)
    return placed, scale, low, high


def _gcd(first, second):
    while second:
        first, second = second, first % second
    return first


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--places", required=True, help="pin place list of the released top")
    parser.add_argument("--old-spine", nargs=2, type=float, required=True, metavar=("WEST", "EAST"))
    parser.add_argument("--new-spine", nargs=2, type=float, required=True, metavar=("WEST", "EAST"))
    parser.add_argument("--die-height", type=float, required=True, help="die height of both tops")
    parser.add_argument("--grid", action="append", type=layer_grid, required=True,
                        help="LAYER:OFFSET:PITCH of the tracks in units, for each vertical pin layer")
    parser.add_argument("--straps", required=True,
                        help="straps of the strap layer as LEFT:PITCH:WIDTH in microns, LEFT the first one's left edge")
    parser.add_argument("--strap-layer", default="M7")
    parser.add_argument("--margin", type=float, default=0.5, help="free edge of the spine at each end (um)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, places = read_places(args.places)
    grids = dict(args.grid)
    straps = strap_windows(args.straps, units)
    die_height = round(args.die_height * units)
    old_spine = [round(value * units) for value in args.old_spine]
    new_spine = [round(value * units) for value in args.new_spine]
    margin = round(args.margin * units)

    # Sort the pins by edge
    edges = {"north": [], "south": [], "west": []}
    for place in places:
        name, layer, x0, y0, x1, y1 = place
        if y0 == 0:
            edges["south"].append(place)
        elif y1 == die_height:
            edges["north"].append(place)
        elif x0 == 0:
            edges["west"].append(place)
        else:
            raise ValueError(f"{name} lies on no north, south or west edge")
    print(f"compact pins: {len(edges['north'])} north, {len(edges['south'])} south, {len(edges['west'])} west")

    # The old spacing rules: the gap between pins of one layer, and between
    # strap-layer pins and the straps
    same_layer_gap = {}
    strap_spacing = None
    for edge in ("north", "south"):
        by_layer = {}
        for name, layer, x0, y0, x1, y1 in edges[edge]:
            if old_spine[0] > x0 or x1 > old_spine[1]:
                raise ValueError(f"{name} lies outside the old spine")
            by_layer.setdefault(layer, []).append(x0 + x1)
        for layer, centres in by_layer.items():
            if layer not in grids:
                raise ValueError(f"no track grid for {layer}")
            centres.sort()
            gaps = [(second - first) // 2 for first, second in zip(centres, centres[1:])]
            if gaps:
                same_layer_gap[layer] = min(same_layer_gap.get(layer, gaps[0]), min(gaps))
    offset, pitch, strap_width = straps
    for name, layer, x0, y0, x1, y1 in edges["north"] + edges["south"]:
        if layer != args.strap_layer:
            continue
        index = (x0 - offset) // pitch
        left = offset + index * pitch
        gap = min(x0 - (left + strap_width) if x0 >= left + strap_width else -1, left + pitch - x1)
        if gap < 0:
            raise ValueError(f"{name} overlaps a strap in the released places")
        strap_spacing = gap if strap_spacing is None else min(strap_spacing, gap)
    print("compact pins: layer gaps " + ", ".join(f"{layer} {gap}" for layer, gap in sorted(same_layer_gap.items()))
          + f", strap spacing {strap_spacing}")

    # Pack the north and south edges into the new spine; the west edge stays
    out = []
    for edge in ("north", "south"):
        placed, scale = pack_edge(edges[edge], grids, new_spine[0], new_spine[1], margin, straps,
                                  args.strap_layer, strap_spacing, same_layer_gap)
        span = (min(p[2] for p in placed), max(p[4] for p in placed))
        print(f"compact pins: {edge} {len(placed)} pins over {span[0] / units:.3f} to {span[1] / units:.3f} um, "
              f"scale {scale:.3f}")
        out += placed
    out += edges["west"]

    # Write the list in the released list's form
    lines = [f"# Signal pin places of the compact top, spine {args.new_spine[0]:.3f} to {args.new_spine[1]:.3f} um",
             f"# Written by scripts/compact_pins.py from {args.places}; do not edit.", "",
             f"set pin_units {units}", "set pin_places {"]
    for name, layer, x0, y0, x1, y1 in sorted(out):
        lines.append(f"    {{{name} {layer} {x0} {y0} {x1} {y1}}}")
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"compact pins: wrote {len(out)} places to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
