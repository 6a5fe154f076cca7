# GDS of a routed level: its DEF over the kit's cell and SRAM layouts
#
# Run as klayout -zz -r gds_merge.py -rd tech=LYT -rd lefs="..." -rd cells="..."
#   -rd top=NAME -rd design_def=DEF -rd out=GDS
import os

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), options.lefdef_config.map_file)

layout = pya.Layout()
layout.read(design_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise SystemExit(f"gds_merge: no cell {top} in {design_def}")

# Cell layouts
# Each cell that the DEF placed from its LEF abstract takes the kit's layout
# in its place, with the layout's own subcells.
used = {layout.cell(index).name for index in top_cell.each_child_cell()}
replaced = set()
for path in cells.split():
    source = pya.Layout()
    source.read(path)
    for name in sorted(used - replaced):
        source_cell = source.cell(name)
        if source_cell is None:
            continue
        target = layout.cell(name)
        target.clear()
        target.copy_tree(source_cell)
        replaced.add(name)

vias = {name for name in used if name.startswith("VIA_")}
missing = sorted(used - replaced - vias)
if missing:
    raise SystemExit(f"gds_merge: no layout for {', '.join(missing[:10])}")

# Layers without a GDS number, such as the cell outlines of the reader, go
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer < 0:
        layout.delete_layer(index)

# Pins
# The top and the DRC deck read a pin's metal on the drawing datatype, so
# any pin shape (datatype 2) that the drawing does not cover is copied there.
pin_shapes = 0
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    pins = pya.Region(top_cell.shapes(index))
    drawing = layout.layer(info.layer, 0)
    missing = pins - pya.Region(top_cell.shapes(drawing))
    top_cell.shapes(drawing).insert(missing)
    pin_shapes += pins.count()
    copied += missing.count()
labels = 0
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == 25:
        labels += sum(1 for shape in top_cell.shapes(index).each() if shape.is_text())

for cell in list(layout.each_cell()):
    if cell.cell_index() != top_cell.cell_index() and cell.parent_cells() == 0:
        layout.delete_cell(cell.cell_index())

layout.write(out)
print(f"gds_merge: {len(replaced)} cell layouts, {len(vias)} vias, {pin_shapes} pin shapes ({copied} copied to drawing), {labels} labels")
print(f"gds_merge: wrote {out}")
