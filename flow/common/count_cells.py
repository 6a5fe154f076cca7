#!/usr/bin/env python3
"""Cell counts of a synthesized netlist from its flat cell report."""
import re
import sys

counts = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
    if match and match.group(3) == "cells":
        continue
    if match:
        count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
        total = counts.setdefault(cell, [0, 0.0])
        total[0] += count
        total[1] += area
if not counts:
    sys.exit("no cell lines in " + sys.argv[1])

def is_macro(cell):
    return not cell.startswith("sg13g2_")

def is_support(cell):
    return re.match(r"sg13g2_(buf|tiehi|tielo)", cell) is not None

def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None

rows = [
    ("cells", lambda cell: True),
    ("standard cells", lambda cell: not is_macro(cell)),
    ("logic cells without buffers and ties", lambda cell: not is_macro(cell) and not is_support(cell)),
    ("flops", is_flop),
    ("macros", is_macro),
]
for label, keep in rows:
    number = sum(value[0] for cell, value in counts.items() if keep(cell))
    area = sum(value[1] for cell, value in counts.items() if keep(cell))
    print(f"{label:40s} {number:8d} {area:14.1f} um2")
