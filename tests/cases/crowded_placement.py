#!/usr/bin/env python3
"""Bad floorplan case: the placed DEF with logic cells repeated until the core is TARGET % full: crowded_placement.py TARGET LEF... < in.def > out.def"""
import re
import sys

target = float(sys.argv[1])
sizes = {}
for lef in sys.argv[2:]:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"] or (words[:1] == ["SITE"] and len(words) == 2):
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro + ":height"] = float(words[3])
            sizes[macro] = float(words[1]) * float(words[3])

text = sys.stdin.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# Core area from the rows, as the floorplan check takes it
left = bottom = float("inf")
right = top = float("-inf")
row_height = sizes["CoreSite:height"]
for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    x, y, step = (float(v) / units for v in (x, y, step))
    left, bottom = min(left, x), min(bottom, y)
    right, top = max(right, x + int(count) * step), max(top, y + row_height)
core = (right - left) * (top - bottom)

section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
components = re.findall(r"-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;",
                        section.group(2))
if len(components) != int(section.group(1)):
    sys.exit(f"crowded_placement: {len(components)} placed components read of {section.group(1)}")
used = sum(sizes.get(master, 0.0) for _, master, *_ in components)
if not components or used == 0.0:
    sys.exit("crowded_placement: no placed component of a known size")

# Copies of two-input gates, the commonest logic, at their originals' places
logic = [c for c in components if re.match(r"sg13g2_(nand|nor|and|or|xor|xnor)2_1$", c[1])]
copies = []
while 100.0 * used / core < target:
    name, master, x, y, orient = logic[len(copies) % len(logic)]
    copies.append(f"    - crowd_{len(copies)} {master} + PLACED ( {x} {y} ) {orient} ;\n")
    used += sizes[master]

count = len(components) + len(copies)
text = re.sub(r"^COMPONENTS \d+ ;\n", f"COMPONENTS {count} ;\n" + "".join(copies), text, count=1, flags=re.M)
sys.stdout.write(text)
