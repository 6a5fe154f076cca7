#!/usr/bin/env python3
"""Bad floorplan case: the placed top DEF with one standard cell moved into the PLL's ring: pll_ring_cell.py MASTER < in.def > out.def"""
import re
import sys

master = sys.argv[1]
text = sys.stdin.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
pll = re.search(rf"^\s*-\s+\S+\s+{re.escape(master)}\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
if not units or not pll:
    sys.exit("pll_ring_cell: no units or no placed " + master)

# 10 um south-west of the PLL's origin lies inside its 20 um ring
offset = 10 * int(units.group(1))
x, y = int(pll.group(1)) - offset, int(pll.group(2)) - offset
cell = re.compile(r"^(\s*-\s+\S+\s+sg13g2_\w+\s+\+\s+PLACED\s+)\(\s*-?\d+\s+-?\d+\s*\)", re.M)
text, count = cell.subn(rf"\g<1>( {x} {y} )", text, count=1)
if count != 1:
    sys.exit("pll_ring_cell: no placed standard cell")
sys.stdout.write(text)
