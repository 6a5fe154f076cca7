#!/usr/bin/env python3
"""Writes the [power] sources of the top's sign-off configuration from its DEF."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--inset", type=float, default=2.0)
parser.add_argument("--compare", metavar="CONFIG", help="check the sources of a sign-off configuration instead of printing them")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]

# Nets and their TopMetal2 shapes
shapes = {}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    found = re.findall(r"TopMetal2 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
    shapes[net] = [tuple(int(v) / units for v in shape) for shape in found]

for net in ("VDD", "VSS", "AVDD", "AVSS"):
    if not shapes.get(net):
        sys.exit(f"power_sources: no TopMetal2 stripes on {net} in {args.def_file}")

# Analog supplies at their south pins
points = {}
for net in ("AVDD", "AVSS"):
    pins = [s for s in shapes[net] if s[0] == s[2] and min(s[1], s[3]) == 0.0]
    if len(pins) != 1:
        sys.exit(f"power_sources: {net} has {len(pins)} upright stripes on the south edge, expected 1")
    points[net] = [(pins[0][0], 1.0)]

# Main supplies at both ends of every strap
for net in ("VDD", "VSS"):
    straps = sorted((s for s in shapes[net] if s[1] == s[3]), key=lambda s: (s[1], s[0]))
    if not straps:
        sys.exit(f"power_sources: {net} has no east-west straps")
    points[net] = []
    for x0, y, x1, _ in straps:
        west, east = min(x0, x1), max(x0, x1)
        points[net] += [(west + args.inset, y), (east - args.inset, y)]

if args.compare:
    import tomllib
    configured = tomllib.load(open(args.compare, "rb")).get("power", {}).get("sources", {})
    failed = 0
    for net in ("AVDD", "AVSS", "VDD", "VSS"):
        given = [(round(x, 2), round(y, 2)) for _, x, y in configured.get(net, [])]
        wanted = [(round(x, 2), round(y, 2)) for x, y in points[net]]
        missing = sorted(set(wanted) - set(given))
        extra = sorted(set(given) - set(wanted))
        if missing or extra:
            failed += 1
            print(f"FAIL  power sources {net}: {len(missing)} strap ends missing, {len(extra)} points off a strap end, first {(missing + extra)[0]}")
        else:
            print(f"PASS  power sources {net}: {len(wanted)} points, each at a strap end")
    print("RESULT " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)

def entry(point):
    return f'["TopMetal2", {point[0]:.2f}, {point[1]:.2f}]'

for net in ("AVDD", "AVSS"):
    print(f"sources.{net} = [{entry(points[net][0])}]")
for net in ("VDD", "VSS"):
    print(f"sources.{net} = [")
    for start in range(0, len(points[net]), 4):
        print("  " + ", ".join(entry(p) for p in points[net][start:start + 4]) + ",")
    print("]")
