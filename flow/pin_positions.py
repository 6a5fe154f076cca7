#!/usr/bin/env python3
"""Signal pin positions of a DEF: write them as a pin table, or compare a DEF with one."""

import argparse
import re
import sys

COLUMNS = ("pin", "layer", "x_um", "y_um", "width_um", "height_um")


def read_outline(def_path):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise SystemExit(f"pin_positions: no UNITS or DIEAREA in {def_path}")
    x0, y0, x1, y1 = (int(v) / int(units.group(1)) for v in die.groups())
    return x1 - x0, y1 - y0


def edge(pin, outline):
    # The edge that a pin stands on, and its place along that edge
    _layer, x, y, width, height = pin
    die_width, die_height = outline
    if x < width:
        return "west", y
    if x > die_width - width:
        return "east", y
    if y < height:
        return "south", x
    if y > die_height - height:
        return "north", x
    return "inside", 0.0


def read_pins(def_path):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        raise SystemExit(f"pin_positions: no UNITS or PINS section in {def_path}")
    dbu = int(units.group(1))
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name or "USE SIGNAL" not in entry:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != 1 or not place or place.group(3) != "N":
            raise SystemExit(f"pin_positions: {name.group(1)} is not one placed shape in {def_path}")
        layer, x0, y0, x1, y1 = layers[0]
        x0, y0, x1, y1 = (int(v) for v in (x0, y0, x1, y1))
        px, py = int(place.group(1)), int(place.group(2))
        pins[name.group(1)] = (layer, (px + (x0 + x1) / 2) / dbu, (py + (y0 + y1) / 2) / dbu,
                               (x1 - x0) / dbu, (y1 - y0) / dbu)
    if not pins:
        raise SystemExit(f"pin_positions: no signal pin in {def_path}")
    return pins


def read_table(path):
    pins = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == COLUMNS[0]:
            continue
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"pin_positions: unparsed line in {path}: {line.rstrip()}")
        pins[fields[0]] = (fields[1], *(float(v) for v in fields[2:]))
    return pins


def write(args):
    pins = read_pins(args.def_file)
    print(f"# Signal pins of {args.design}, {args.source}")
    print(f"# Written by flow/pin_positions.py write from {args.def_file}")
    print("\t".join(COLUMNS))
    for name in sorted(pins):
        layer, x, y, width, height = pins[name]
        print(f"{name}\t{layer}\t{x:.3f}\t{y:.3f}\t{width:.3f}\t{height:.3f}")
    return 0


def compare(args):
    wanted = read_table(args.table)
    found = read_pins(args.def_file)
    outline = read_outline(args.def_file)
    if args.outline and any(abs(a - b) > 0.0005 for a, b in zip(outline, args.outline)):
        return compare_order(args, wanted, found, outline)
    failed = 0
    for name in sorted(set(wanted) | set(found)):
        if name not in found:
            print(f"FAIL  {name}: missing from {args.def_file}")
        elif name not in wanted:
            print(f"FAIL  {name}: not in {args.table}")
        elif found[name][0] != wanted[name][0] or any(
                abs(a - b) > 0.0005 for a, b in zip(found[name][1:], wanted[name][1:])):
            print(f"FAIL  {name}: {found[name]} against {wanted[name]}")
        else:
            continue
        failed += 1
    print(f"note  {len(found)} signal pins in {args.def_file}, {len(wanted)} in {args.table}")
    print("RESULT PASS" if failed == 0 else f"RESULT FAIL ({failed} pins differ)")
    return 1 if failed else 0


def compare_order(args, wanted, found, outline):
    # On a new outline each pin keeps its layer, its size, its edge and its
    # order along that edge
    failed = 0
    order = {"found": {}, "wanted": {}}
    for name in sorted(set(wanted) | set(found)):
        if name not in found:
            print(f"FAIL  {name}: missing from {args.def_file}")
        elif name not in wanted:
            print(f"FAIL  {name}: not in {args.table}")
        else:
            side, along = edge(found[name], outline)
            table_side, table_along = edge(wanted[name], args.outline)
            if side != table_side:
                print(f"FAIL  {name}: on the {side} edge, {table_side} in {args.table}")
            elif found[name][0] != wanted[name][0] or any(
                    abs(a - b) > 0.0005 for a, b in zip(found[name][3:], wanted[name][3:])):
                print(f"FAIL  {name}: {found[name][0]} {found[name][3]:.3f} x {found[name][4]:.3f} against "
                      f"{wanted[name][0]} {wanted[name][3]:.3f} x {wanted[name][4]:.3f}")
            else:
                order["found"].setdefault(side, []).append((along, name))
                order["wanted"].setdefault(side, []).append((table_along, name))
                continue
        failed += 1
    for side in sorted(order["wanted"]):
        now = [name for _along, name in sorted(order["found"][side])]
        before = [name for _along, name in sorted(order["wanted"][side])]
        for index, (name, planned) in enumerate(zip(now, before)):
            if name != planned:
                print(f"FAIL  {side} edge: pin {index} from the start is {name}, {planned} in {args.table}")
                failed += 1
                break
    print(f"note  {len(found)} signal pins in {args.def_file} on {outline[0]:.2f} x {outline[1]:.2f} um, "
          f"{len(wanted)} in {args.table} on {args.outline[0]:.2f} x {args.outline[1]:.2f} um: edges and order compared")
    print("RESULT PASS" if failed == 0 else f"RESULT FAIL ({failed} pins or edges differ)")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("def_file")
    writer.add_argument("--design", required=True)
    writer.add_argument("--source", required=True)
    writer.set_defaults(run=write)
    checker = commands.add_parser("compare")
    checker.add_argument("def_file")
    checker.add_argument("table")
    checker.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH_UM", "HEIGHT_UM"),
                         help="the outline that the table was written on; on another one, edges and order")
    checker.set_defaults(run=compare)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
