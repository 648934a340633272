#!/usr/bin/env python3
"""Routing demand and placement maps"""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

from tree_picture import draw_text
from unit_picture import ROTATED, Canvas, Unusable, hex_colour, read_def, read_lefs

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
SKIPPED = ("FILLER*", "DECAP*", "TAPCELL*", "*TAP*")

DIE = (250, 250, 250)
OUTLINE = (40, 40, 40)
BLOCK_EDGE = (20, 24, 36)
BLOCK = (176, 186, 204)
OVERFLOW = (225, 0, 0)
TEXT = (30, 30, 30)

# Demand runs pale to dark blue up to 90% of capacity and turns amber above
# it, so that the bins counted in the summary stand out
DEMAND_STOPS = [(0.0, (248, 248, 248)), (0.45, (165, 200, 232)), (0.9, (30, 75, 160)),
                (0.9, (255, 196, 0)), (1.2, (240, 100, 0))]
DENSITY_STOPS = [(0.0, (228, 228, 228)), (0.5, (232, 150, 130)), (1.0, (190, 0, 0))]
BUSY = 0.9

VIOLATION = re.compile(r"violation type:\s*(.*\S)")
BOX = re.compile(r"bbox\s*=\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)")


def say(text):
    print(f"layout maps: {text}", flush=True)


def parse_box(text, name, units=None):
    try:
        corners = [float(value) for value in text.split(",")]
    except ValueError:
        corners = []
    if len(corners) != 4 or corners[0] >= corners[2] or corners[1] >= corners[3]:
        raise Unusable(f"{name} {text} is not X0,Y0,X1,Y1 in um")
    return tuple(round(value * units) for value in corners) if units else tuple(corners)


def parse_capacity(text):
    capacity = {}
    for part in text.split(","):
        direction, _, value = part.partition("=")
        direction = direction.strip().upper()
        try:
            capacity[direction] = float(value)
        except ValueError:
            capacity[direction] = 0
        if direction not in ("H", "V") or capacity[direction] <= 0:
            raise Unusable(f"--capacity {text} is not H=TRACKS_PER_UM,V=TRACKS_PER_UM")
    return capacity


def read_tracks(path):
    """Tracks per um of each layer from the TRACKS statements ahead of COMPONENTS."""
    seen = set()
    tracks = {}
    with path.open(errors="replace") as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                break
            if words[:1] != ["TRACKS"] or "STEP" not in words or "LAYER" not in words:
                continue
            try:
                step = float(words[words.index("STEP") + 1])
            except (ValueError, IndexError):
                step = 0
            if step <= 0:
                raise Unusable(f"{path}: unreadable {line.strip()}")

            # Count a statement repeated word for word once
            for layer in words[words.index("LAYER") + 1:]:
                key = (layer.rstrip(";"), tuple(words[1:words.index("LAYER")]))
                if key[0] and key not in seen:
                    seen.add(key)
                    tracks[(key[0], words[1])] = tracks.get((key[0], words[1]), 0.0) + 1 / step
    return tracks


def read_congestion(path):
    if not path.is_file():
        raise Unusable(f"no congestion report {path}")
    text = path.read_text(errors="replace")
    boxes = []
    kind = None
    for number, line in enumerate(text.splitlines(), 1):
        violation = VIOLATION.search(line)
        if violation:
            if kind is not None:
                raise Unusable(f"{path}:{number}: the violation above has no bbox")
            kind = violation.group(1)
            continue
        box = BOX.search(line)
        if box:
            if kind is None:
                raise Unusable(f"{path}:{number}: bbox without a violation type")
            x0, y0, x1, y1 = (float(value) for value in box.groups())
            direction = {"horizontal": "H", "vertical": "V"}.get(kind.split()[0].lower(), "-")
            boxes.append({"kind": kind, "direction": direction,
                          "box": (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))})
            kind = None
    if kind is not None:
        raise Unusable(f"{path}: the last violation has no bbox")
    if text.strip() and not boxes:
        raise Unusable(f"{path} holds text but no violation with a bbox")
    return boxes


def overlaps(low, high, origin, size, count):
    """Bins of a row of count bins that the interval low..high crosses, with the length in each."""
    first = max(int((low - origin) // size), 0)
    last = min(int(math.ceil((high - origin) / size)), count)
    for index in range(first, last):
        length = min(high, origin + (index + 1) * size) - max(low, origin + index * size)
        if length > 0:
            yield index, length


class Grid:
    def __init__(self, die, size):
        self.die = die
        self.size = size
        self.columns = int(math.ceil((die[2] - die[0]) / size))
        self.rows = int(math.ceil((die[3] - die[1]) / size))
        self.values = [0.0] * (self.columns * self.rows)

    def shape(self, index):
        row, column = divmod(index, self.columns)
        x0, y0 = self.die[0] + column * self.size, self.die[1] + row * self.size
        return (x0, y0, min(x0 + self.size, self.die[2]), min(y0 + self.size, self.die[3]))

    def area(self, index):
        x0, y0, x1, y1 = self.shape(index)
        return (x1 - x0) * (y1 - y0)

    def centre(self, index):
        x0, y0, x1, y1 = self.shape(index)
        return ((x0 + x1) / 2, (y0 + y1) / 2)

    def add_area(self, x0, y0, x1, y1):
        for row, height in overlaps(y0, y1, self.die[1], self.size, self.rows):
            for column, width in overlaps(x0, x1, self.die[0], self.size, self.columns):
                self.values[row * self.columns + column] += width * height

    def add_length(self, x0, y0, x1, y1, horizontal):
        """Spread a wire of the rectangle's length over the bins, shared across its width."""
        if horizontal:
            along, across = (x0, x1, self.die[0], self.columns), (y0, y1, self.die[1], self.rows)
        else:
            along, across = (y0, y1, self.die[1], self.rows), (x0, x1, self.die[0], self.columns)
        width = across[1] - across[0]
        for second, part in overlaps(across[0], across[1], across[2], self.size, across[3]):
            share = part / width if width > 0 else 1.0
            for first, length in overlaps(along[0], along[1], along[2], self.size, along[3]):
                row, column = (second, first) if horizontal else (first, second)
                self.values[row * self.columns + column] += length * share


def read_guide(path, horizontal_grid, vertical_grid):
    if not path.is_file():
        raise Unusable(f"no guide file {path}")
    nets = rectangles = counted = 0
    inside = False
    with path.open(errors="replace") as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if inside:
                    raise Unusable(f"{path}:{number}: ( inside a net")
                inside = True
                nets += 1
            elif words == [")"]:
                if not inside:
                    raise Unusable(f"{path}:{number}: ) outside a net")
                inside = False
            elif inside:
                if len(words) != 5:
                    raise Unusable(f"{path}:{number}: {line.strip()!r} is not x0 y0 x1 y1 LAYER")
                try:
                    x0, y0, x1, y1 = (int(value) for value in words[:4])
                except ValueError:
                    raise Unusable(f"{path}:{number}: {line.strip()!r} is not x0 y0 x1 y1 LAYER")
                rectangles += 1
                if words[4] in HORIZONTAL:
                    horizontal_grid.add_length(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), True)
                    counted += 1
                elif words[4] in VERTICAL:
                    vertical_grid.add_length(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), False)
                    counted += 1
            elif len(words) != 1:
                raise Unusable(f"{path}:{number}: {line.strip()!r} is not a net name")
    if inside:
        raise Unusable(f"{path}: the last net has no )")
    if not counted:
        raise Unusable(f"{path} holds no guide on {', '.join(HORIZONTAL + VERTICAL)}")
    return nets, rectangles, counted


def colour_at(stops, value):
    if value <= stops[0][0]:
        return stops[0][1]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high and high > low:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def clip(shape, view):
    x0, y0 = max(shape[0], view[0]), max(shape[1], view[1])
    x1, y1 = min(shape[2], view[2]), min(shape[3], view[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def outline(canvas, shape, colour, least=1, thickness=1):
    """Frame a rectangle in DEF units, grown about its centre to least pixels a side."""
    left, right = canvas.column(shape[0]), canvas.column(shape[2])
    top, bottom = canvas.row(shape[3]), canvas.row(shape[1])
    if right - left < least:
        left, right = (left + right - least) / 2, (left + right + least) / 2
    if bottom - top < least:
        top, bottom = (top + bottom - least) / 2, (top + bottom + least) / 2
    left, top, right, bottom = int(left), int(top), int(round(right)), int(round(bottom))
    canvas.fill(left, top, right, top + thickness, colour)
    canvas.fill(left, bottom - thickness, right, bottom, colour)
    canvas.fill(left, top, left + thickness, bottom, colour)
    canvas.fill(right - thickness, top, right, bottom, colour)


def paste(sheet, panel, left, top):
    stride = panel.width * 3
    for row in range(panel.height):
        start = ((top + row) * sheet.width + left) * 3
        sheet.pixels[start:start + stride] = panel.pixels[row * stride:(row + 1) * stride]


def draw_label(sheet, left, top, text, room):
    draw_text(sheet, left, top, text[:max(room // 6, 0)], TEXT)


def draw_scale(sheet, left, top, stops, top_value, labels, title, room):
    draw_label(sheet, left, top, title, room)
    width = min(240, room - 12)
    for offset in range(width):
        sheet.fill(left + offset, top + 11, left + offset + 1, top + 21, colour_at(stops, top_value * offset / width))
    for value in labels:
        column = left + round(width * value / top_value)
        sheet.fill(column, top + 21, column + 1, top + 24, TEXT)
        text = f"{round(value * 100)}"
        draw_text(sheet, column - 3 * len(text), top + 26, text, TEXT)


def draw_swatch(sheet, left, top, fill, edge, text, room):
    if fill:
        sheet.fill(left, top, left + 14, top + 9, fill)
    for shape in ((left, top, left + 14, top + 1), (left, top + 8, left + 14, top + 9),
                  (left, top, left + 1, top + 9), (left + 13, top, left + 14, top + 9)):
        sheet.fill(*shape, edge)
    draw_label(sheet, left + 20, top + 1, text, room - 20)


def main():
    parser = argparse.ArgumentParser(description="Draw the routing demand of a global route and the placement "
                                     "density of a DEF side by side.")
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("output", type=Path, metavar="PNG")
    parser.add_argument("--guide", type=Path, required=True, help="route guides of the global router")
    parser.add_argument("--congestion", type=Path, required=True, help="congestion report of the global router")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="technology, cell or macro LEF")
    parser.add_argument("--demand-bin", type=float, default=2.16, help="demand bin side in um")
    parser.add_argument("--density-bin", type=float, default=4.32, help="placement bin side in um")
    parser.add_argument("--capacity", metavar="H=TRACKS_PER_UM,V=TRACKS_PER_UM",
                        help="tracks per um in each direction, by default from the DEF's TRACKS times --keep")
    parser.add_argument("--keep", type=float, default=0.75, help="share of the tracks that the router may use")
    parser.add_argument("--skip-master", action="append", default=[], metavar="PATTERN",
                        help=f"masters left out of the density, by default {' '.join(SKIPPED)}")
    parser.add_argument("--region", metavar="X0,Y0,X1,Y1", help="draw and count only this area, in um")
    parser.add_argument("--report-region", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1",
                        help="print the density and overflow boxes of an area, in um")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--margin", type=int, default=8, help="pixels around each map")
    arguments = parser.parse_args()

    # Read the cell sizes, the placement and the tracks
    try:
        if not arguments.lef:
            raise Unusable("no --lef given")
        if arguments.demand_bin <= 0 or arguments.density_bin <= 0 or not 0 < arguments.keep <= 1:
            raise Unusable("bins must be above 0 um and --keep within 0..1")
        say(f"reading {len(arguments.lef)} LEF files")
        masters = read_lefs(arguments.lef)
        say(f"reading {arguments.def_file}")
        design = read_def(arguments.def_file)
        units, die = design["units"], design["die"]
        tracks = read_tracks(arguments.def_file)
        capacity = parse_capacity(arguments.capacity) if arguments.capacity else {}
        regions = []
        for text in arguments.report_region:
            name, equals, box = text.partition("=")
            if not equals or not name:
                raise Unusable(f"--report-region {text} is not NAME=X0,Y0,X1,Y1")
            region = parse_box(box, f"--report-region {name}", units)
            if clip(region, die) is None:
                raise Unusable(f"--report-region {name} lies outside the die")
            regions.append((name, region))
        view = parse_box(arguments.region, "--region", units) if arguments.region else die
        view = clip(view, die)
        if view is None:
            raise Unusable(f"--region {arguments.region} lies outside the die")
    except (Unusable, OSError) as error:
        sys.exit(f"layout maps: {error}")
    say(f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
        f"{len(design['components'])} components")

    # Derive the capacity of each direction from the tracks across its layers
    for direction, layers, axis in (("H", HORIZONTAL, "Y"), ("V", VERTICAL, "X")):
        if direction in capacity:
            continue
        found = [layer for layer in layers if (layer, axis) in tracks]
        if not found:
            sys.exit(f"layout maps: {arguments.def_file} has no TRACKS {axis} on {', '.join(layers)}, "
                     "so give --capacity")
        total = sum(tracks[(layer, axis)] for layer in found) * units
        capacity[direction] = total * arguments.keep
        say(f"{direction} capacity {capacity[direction]:.2f} tracks/um, {arguments.keep:g} of "
            + ", ".join(f"{layer} {tracks[(layer, axis)] * units:.2f}" for layer in found))

    # Sort the components into blocks and counted cells
    patterns = arguments.skip_master or list(SKIPPED)
    unknown = sorted({master for _, master, _ in design["components"] if master not in masters})
    if unknown:
        sys.exit(f"layout maps: {len(unknown)} masters have no LEF size: {', '.join(unknown[:5])}")
    blocks, cells = [], []
    skipped = unplaced = 0
    for name, master, placement in design["components"]:
        if placement is None:
            unplaced += 1
            continue
        width, height = (round(size * units) for size in masters[master]["size"])
        if placement[2] in ROTATED:
            width, height = height, width
        shape = (placement[0], placement[1], placement[0] + width, placement[1] + height)
        if masters[master]["class"].startswith("BLOCK"):
            blocks.append(shape)
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
            skipped += 1
        else:
            cells.append(shape)
    say(f"{len(cells)} cells counted, {skipped} fill, decap and tap cells and {unplaced} unplaced left out, "
        f"{len(blocks)} blocks")
    if not cells:
        sys.exit(f"layout maps: {arguments.def_file} places no counted standard cell")

    # Bin the placement
    density_size = round(arguments.density_bin * units)
    density = Grid(die, density_size)
    for shape in cells:
        density.add_area(*shape)
    for index, area in enumerate(density.values):
        density.values[index] = area / density.area(index)

    # Bin the guides by direction
    demand_size = round(arguments.demand_bin * units)
    horizontal, vertical = Grid(die, demand_size), Grid(die, demand_size)
    try:
        say(f"reading {arguments.guide}")
        nets, rectangles, counted = read_guide(arguments.guide, horizontal, vertical)
        say(f"{rectangles} guides of {nets} nets, {counted} on {', '.join(HORIZONTAL + VERTICAL)}")
        say(f"reading {arguments.congestion}")
        boxes = read_congestion(arguments.congestion)
    except (Unusable, OSError) as error:
        sys.exit(f"layout maps: {error}")
    for box in boxes:
        box["shape"] = tuple(round(value * units) for value in box["box"])

    # Turn the guide length of each bin into a share of its track length
    ratios = []
    for index in range(len(horizontal.values)):
        x0, y0, x1, y1 = horizontal.shape(index)
        tracks_h = capacity["H"] * (y1 - y0) / units * (x1 - x0)
        tracks_v = capacity["V"] * (x1 - x0) / units * (y1 - y0)
        ratios.append((horizontal.values[index] / tracks_h, vertical.values[index] / tracks_v))

    # Count what lies in the drawn area
    shown = [index for index in range(len(ratios)) if clip(horizontal.shape(index), view)]
    busy_h = sum(1 for index in shown if ratios[index][0] > BUSY)
    busy_v = sum(1 for index in shown if ratios[index][1] > BUSY)
    busy = sum(1 for index in shown if max(ratios[index]) > BUSY)
    shown_boxes = [box for box in boxes if clip(box["shape"], view)]
    shown_bins = [index for index in range(len(density.values)) if clip(density.shape(index), view)]
    peak = max(shown_bins, key=lambda index: density.values[index])

    # Draw the two maps
    gap, top_space, legend_space = 16, 16, 56
    panel_width = (arguments.width - gap) // 2
    demand_map = Canvas(view, panel_width, arguments.margin)
    density_map = Canvas(view, panel_width, arguments.margin)
    demand_map.box(*die, DIE)
    density_map.box(*die, DIE)
    for index, (ratio_h, ratio_v) in enumerate(ratios):
        shape = clip(horizontal.shape(index), view)
        if shape:
            demand_map.box(*shape, colour_at(DEMAND_STOPS, max(ratio_h, ratio_v)))
    for index, value in enumerate(density.values):
        shape = clip(density.shape(index), view)
        if shape:
            density_map.box(*shape, colour_at(DENSITY_STOPS, value))
    for block in blocks:
        shape = clip(block, view)
        if shape:
            density_map.box(*shape, BLOCK)
            density_map.frame(*shape, BLOCK_EDGE)
            outline(demand_map, shape, BLOCK_EDGE)
    for canvas in (demand_map, density_map):
        canvas.frame(*clip(die, view), OUTLINE)
    for box in shown_boxes:
        outline(demand_map, clip(box["shape"], view), OVERFLOW, least=6, thickness=2)

    # Lay the maps side by side with titles and scales
    height = top_space + max(demand_map.height, density_map.height) + legend_space
    sheet = Canvas((0, 0, arguments.width, height), arguments.width, 0)
    paste(sheet, demand_map, 0, top_space)
    paste(sheet, density_map, panel_width + gap, top_space)
    room = panel_width - 2 * arguments.margin
    below = top_space + max(demand_map.height, density_map.height) + 4
    draw_label(sheet, arguments.margin, 4, f"routing demand, {arguments.demand_bin:g} um bins", room)
    draw_label(sheet, panel_width + gap + arguments.margin, 4,
               f"placement density, {arguments.density_bin:g} um bins", room)
    left = arguments.margin
    draw_scale(sheet, left, below, DEMAND_STOPS, 1.2, (0, 0.5, 0.9, 1.2),
               f"guide length over capacity (h {capacity['H']:.1f}, v {capacity['V']:.1f} tracks/um), "
               "larger of h and v, percent", room)
    draw_swatch(sheet, left, below + 38, None, OVERFLOW, f"overflow box ({len(shown_boxes)})", room)
    draw_swatch(sheet, left + 150, below + 38, None, BLOCK_EDGE, f"block ({len(blocks)})", room - 150)
    left = panel_width + gap + arguments.margin
    draw_scale(sheet, left, below, DENSITY_STOPS, 1.0, (0, 0.5, 1.0),
               "standard cell area over bin area without fill, decap and tap cells, percent", room)
    draw_swatch(sheet, left, below + 38, BLOCK, BLOCK_EDGE, f"block ({len(blocks)})", room)
    try:
        sheet.write_png(arguments.output)
    except OSError as error:
        sys.exit(f"layout maps: {error}")
    say(f"wrote {arguments.output} ({sheet.width} x {sheet.height} pixels, "
        f"{1000 / demand_map.scale / units:.0f} nm a pixel), overflow {hex_colour(OVERFLOW)}")

    # Print the summary and the report regions
    direction_count = {direction: sum(1 for box in shown_boxes if box["direction"] == direction) for direction in "HV"}
    x, y = (value / units for value in density.centre(peak))
    say(f"demand above {BUSY:.0%} of capacity in {busy} bins (H {busy_h}, V {busy_v}), "
        f"overflow boxes {len(shown_boxes)} (H {direction_count['H']}, V {direction_count['V']}), "
        f"peak placement density {density.values[peak]:.0%} in bin at ({x:.2f}, {y:.2f})")
    for name, region in regions:
        area = clip(region, die)
        covered = 0
        for shape in cells:
            part = clip(shape, area)
            if part:
                covered += (part[2] - part[0]) * (part[3] - part[1])
        touched = [index for index in range(len(density.values)) if clip(density.shape(index), area)]
        highest = max(density.values[index] for index in touched)
        inside = sum(1 for box in boxes if clip(box["shape"], area))
        mean = covered / ((area[2] - area[0]) * (area[3] - area[1]))
        corners = ",".join(f"{value / units:g}" for value in region)
        say(f"region {name} ({corners}): placement density mean {mean:.0%}, peak {highest:.0%}, "
            f"overflow boxes {inside}")


if __name__ == "__main__":
    main()
