#!/usr/bin/env python3
"""Copy pin shapes onto their metal layers in a GDS"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="GDS as streamed from the DEF")
    parser.add_argument("target", help="GDS to write")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--metal-datatype", type=int, default=0)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()

    # The level above routes to these shapes, so they must be metal and not only pin marks
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != args.pin_datatype or top.shapes(index).is_empty():
            continue
        metal = layout.layer(info.layer, args.metal_datatype)
        region = db.Region(top.shapes(index))
        top.shapes(metal).insert(region)
        copied += region.count()
        print(f"gds pins: {region.count()} shapes from {info.layer}/{info.datatype} to {info.layer}/{args.metal_datatype}")
    if not copied:
        sys.exit("gds pins: no pin shapes found")

    # Zero time stamps in the header, so that a rebuild from the same commit gives the same bytes
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(args.target, options)
    print(f"gds pins: wrote {args.target}")


if __name__ == "__main__":
    main()
