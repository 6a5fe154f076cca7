# Picture of the ECO's cells and new wiring: release 2.2's GDS around the
# used spares, with the wiring that differs from release 2.1 drawn over it
# Run as: klayout -zz -r flow/eco2/picture.py -rd base=GDS -rd eco=GDS
#   -rd placed=DEF -rd used=FILE -rd lef=CELLS_LEF -rd out=PNG
import re

import pya

MASKS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}
SEARCH_UM = 250.0
MARGIN_UM = 8.0
WIDTH = 800


def cell_sizes(path):
    sizes = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def used_boxes(def_path, used, sizes):
    boxes = []
    units = 1000.0
    pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = pattern.match(line)
        if match and match.group(1) in used:
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            boxes.append(pya.DBox(x, y, x + width, y + height))
    if len(boxes) != len(used):
        raise SystemExit(f"picture: {len(boxes)} of {len(used)} used spares found in {def_path}")
    return boxes


used = [line.split()[0] for line in open(used) if line.strip()]
boxes = used_boxes(placed, used, cell_sizes(lef))
cells_box = pya.DBox()
for box in boxes:
    cells_box += box

# New wiring: the top cell's own shapes of each changed mask, 2.2 less 2.1
layouts = []
for path in (base, eco):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
old, new = layouts
region_box = cells_box.enlarged(SEARCH_UM, SEARCH_UM).to_itype(new.dbu)
added = {}
for name, (layer, datatype) in MASKS.items():
    shapes = []
    for layout in (old, new):
        index = layout.find_layer(layer, datatype)
        region = pya.Region()
        if index is not None:
            region = pya.Region(layout.top_cell().begin_shapes_rec_touching(index, region_box)) & pya.Region(region_box)
        shapes.append(region)
    added[name] = shapes[1] - shapes[0]

frame = cells_box
for region in added.values():
    if not region.is_empty():
        frame += region.bbox().to_dtype(new.dbu)
frame = frame.enlarged(MARGIN_UM, MARGIN_UM)

marker = new.layer(1000, 0)
top_cell = new.top_cell()
for name, region in added.items():
    top_cell.shapes(new.layer(1001 + list(MASKS).index(name), 0)).insert(region)
for box in boxes:
    top_cell.shapes(marker).insert(box.to_itype(new.dbu))

# Background in grey, new wiring in colour, used cells outlined
view = pya.LayoutView()
view.show_layout(new, False)
view.max_hier()
view.clear_layers()
for name in ("Metal1", "Metal2", "Metal3"):
    layer, datatype = MASKS[name]
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = 0xC8C8C8
    props.frame_color = 0xA0A0A0
    props.dither_pattern = 2
    view.insert_layer(view.end_layers(), props)
colours = {"Metal1": 0x1F77B4, "Via1": 0x000000, "Metal2": 0xD62728, "Via2": 0x000000, "Metal3": 0x2CA02C}
for position, name in enumerate(MASKS):
    props = pya.LayerPropertiesNode()
    props.source = f"{1001 + position}/0@1"
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
props = pya.LayerPropertiesNode()
props.source = "1000/0@1"
props.frame_color = 0xFF8C00
props.width = 3
props.dither_pattern = 1
view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(frame)
height = int(WIDTH * frame.height() / frame.width())
view.save_image(out, WIDTH, height)
print(f"picture: {len(boxes)} used spares, new wiring on {', '.join(n for n, r in added.items() if not r.is_empty())}, {out}")
