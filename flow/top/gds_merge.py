# GDS of the top: its DEF over the kit's cells, the partitions' own GDS and the PLL's abstract
#
# Run as klayout -zz -r gds_merge.py -rd tech=LYT -rd lefs="..." -rd cells="..."
#   -rd blocks="..." -rd boxes="..." -rd top=NAME -rd design_def=DEF -rd out=GDS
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

used = {layout.cell(index).name for index in top_cell.each_child_cell()}
replaced = set()

# Kit cells
# Each cell that the DEF placed from its LEF abstract takes the kit's layout.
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

# Hardened blocks
# A block's GDS holds the kit's cells and its own vias too. A subcell that
# the top already has in full is used as it is, so that each kit cell stays
# one cell, and the rest are copied in.
vias = {name for name in used if name.startswith("VIA_")}


def import_cell(source, index, imported):
    if index in imported:
        return imported[index]
    source_cell = source.cell(index)
    existing = layout.cell(source_cell.name)
    if existing is not None and (source_cell.name in replaced or source_cell.name in vias):
        imported[index] = existing.cell_index()
        return imported[index]
    target = existing if existing is not None else layout.create_cell(source_cell.name)
    target.clear()
    for layer in source.layer_indexes():
        target.shapes(layout.layer(source.get_info(layer))).insert(source_cell.shapes(layer))
    for instance in source_cell.each_inst():
        child = import_cell(source, instance.cell_index, imported)
        array = instance.cell_inst.dup()
        array.cell_index = child
        target.insert(array)
    replaced.add(source_cell.name)
    imported[index] = target.cell_index()
    return imported[index]


for path in blocks.split():
    source = pya.Layout()
    source.read(path)
    source_top = source.top_cell()
    if source_top.name not in used:
        raise SystemExit(f"gds_merge: {path} holds {source_top.name}, which the top does not place")
    import_cell(source, source_top.cell_index(), {})

# Black boxes keep the pins and obstructions of their LEF
boxes = set(boxes.split())
missing = sorted(used - replaced - vias - boxes)
if missing:
    raise SystemExit(f"gds_merge: no layout for {', '.join(missing[:10])}")

# Layers without a GDS number, such as the cell outlines of the reader, go
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer < 0:
        layout.delete_layer(index)

# Pins
# The DRC deck reads a pin's metal on the drawing datatype, so any pin shape
# (datatype 2) of the top or of a black box that the drawing does not cover
# is copied there.
pin_shapes = 0
copied = 0
for cell in [top_cell] + [layout.cell(name) for name in sorted(boxes & used)]:
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != 2:
            continue
        pins = pya.Region(cell.shapes(index))
        drawing = layout.layer(info.layer, 0)
        uncovered = pins - pya.Region(cell.shapes(drawing))
        cell.shapes(drawing).insert(uncovered)
        pin_shapes += pins.count()
        copied += uncovered.count()
labels = 0
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == 25:
        labels += sum(1 for shape in top_cell.shapes(index).each() if shape.is_text())

for cell in list(layout.each_cell()):
    if cell.cell_index() != top_cell.cell_index() and cell.parent_cells() == 0:
        layout.delete_cell(cell.cell_index())

layout.write(out)
print(f"gds_merge: {len(replaced)} cell layouts, {len(boxes & used)} black boxes, {len(vias)} vias, "
      f"{pin_shapes} pin shapes ({copied} copied to drawing), {labels} labels")
print(f"gds_merge: wrote {out}")
