#!/usr/bin/env python3
"""Planted GDS faults for the mask compare: gds_faults.py FAULT IN.gds OUT.gds ..."""

import argparse
import re
import sys

import klayout.db as db


def read_top(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_faults: {path} has no cell {top_name}")
    return layout, top


# The westmost filler of the lowest row moves east by one site
def move_filler(layout, top, args):
    pattern = re.compile(args.cells)
    fillers = [instance for instance in top.each_inst() if pattern.fullmatch(instance.cell.name)]
    if not fillers:
        sys.exit(f"gds_faults: no instance of {args.cells} in {top.name}")
    filler = min(fillers, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
    before = filler.dtrans.disp
    filler.transform(db.DTrans(args.site, 0))
    return f"{filler.cell.name} at ({before.x:g}, {before.y:g}) moved {args.site:g} um east"


# A rectangle on one layer, in the top cell's own shapes
def add_box(layout, top, args):
    number, datatype = (int(word) for word in args.layer.split("/"))
    x, y, width, height = args.x, args.y, args.width, args.height
    top.shapes(layout.layer(number, datatype)).insert(db.DBox(x, y, x + width, y + height))
    return f"{width:g} x {height:g} um on {args.layer} at ({x:g}, {y:g})"


def main():
    parser = argparse.ArgumentParser()
    faults = parser.add_subparsers(dest="fault", required=True)

    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("input")
    common.add_argument("output")
    common.add_argument("--top", required=True)

    moved = faults.add_parser("move-filler", parents=[common])
    moved.add_argument("--cells", default=r"sg13g2_fill_\d+", help="filler cell names, a regular expression")
    moved.add_argument("--site", type=float, default=0.48, help="site width in um")

    added = faults.add_parser("add-box", parents=[common])
    added.add_argument("layer", help="GDS layer/datatype")
    for field in ("x", "y", "width", "height"):
        added.add_argument(field, type=float, help="um")
    args = parser.parse_args()

    layout, top = read_top(args.input, args.top)
    plant = move_filler if args.fault == "move-filler" else add_box
    print(f"gds_faults: {plant(layout, top, args)}")
    layout.write(args.output)


if __name__ == "__main__":
    main()
