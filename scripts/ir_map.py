#!/usr/bin/env python3
"""IR drop map"""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path


def colour(fraction):
    """Blue through green and yellow to red for a fraction of the largest drop."""
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    """Write 8-bit RGB rows as a PNG file."""
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the static drop of one rail from sign-off's voltage file.")
    parser.add_argument("voltages", type=Path, help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("output", type=Path)
    parser.add_argument("--supply", type=float, default=0.7, help="rail voltage in V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: drop is the voltage itself")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--block", action="append", default=["u_simd", "u_macro"],
                        help="part of the name of an instance drawn as a square")
    arguments = parser.parse_args()

    # Read the terminal voltages
    if not arguments.voltages.is_file():
        sys.exit(f"ir_map: no file {arguments.voltages}")
    points = []
    with arguments.voltages.open() as stream:
        for row in csv.DictReader(stream):
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, ValueError) as error:
                sys.exit(f"ir_map: unreadable row {row}: {error}")
            drop = volts if arguments.ground else arguments.supply - volts
            points.append((x, y, drop, row.get("Instance", "")))
    if not points:
        sys.exit(f"ir_map: {arguments.voltages} holds no terminals")
    print(f"ir_map: {len(points)} terminals read")

    # Keep the largest drop in each pixel
    width = int(max(point[0] for point in points) * arguments.scale) + 1
    height = int(max(point[1] for point in points) * arguments.scale) + 1
    worst = max(point[2] for point in points)
    grid = {}
    for x, y, drop, _ in points:
        key = (int(x * arguments.scale), height - 1 - int(y * arguments.scale))
        grid[key] = max(grid.get(key, 0.0), drop)

    # Grow each terminal into its empty neighbours, so that the rows read as areas
    for _ in range(2):
        grown = dict(grid)
        for (column, row), drop in grid.items():
            for step_x, step_y in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                neighbour = (column + step_x, row + step_y)
                if neighbour not in grid:
                    grown[neighbour] = max(grown.get(neighbour, 0.0), drop)
        grid = grown

    # Draw each hardened block and memory, which the analysis feeds at one
    # terminal, as a square
    for x, y, drop, instance in points:
        if not any(part in instance for part in arguments.block):
            continue
        column, row = int(x * arguments.scale), height - 1 - int(y * arguments.scale)
        for step_x in range(-5, 6):
            for step_y in range(-5, 6):
                grid[(column + step_x, row + step_y)] = drop

    # Paint the map with a scale bar along the bottom
    bar = 12
    rows = []
    for row in range(height):
        rows.append([colour(grid[(column, row)] / worst) if (column, row) in grid else (255, 255, 255)
                     for column in range(width)])
    for row in range(bar):
        rows.append([colour(column / max(width - 1, 1)) for column in range(width)])
    write_png(arguments.output, width, height + bar, rows)
    print(f"ir_map: wrote {arguments.output} ({width} x {height + bar}), "
          f"largest drop {worst * 1000:.2f} mV at the red end of the bar")


if __name__ == "__main__":
    main()
