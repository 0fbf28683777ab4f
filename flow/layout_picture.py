import re
import sys

import pya

# Given on the command line with -rd: gds_file, image, platform, and the partitions' cell names.
partition_names = partitions.split()
image_width = 1200

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()

# PARTITIONS
# The top's GDS must hold each partition's own layout, merged in by the stream-out step.
die_area = layout.find_layer(235, 0)
for name in partition_names:
    cell = layout.cell(name)
    if cell is None or cell.is_empty() or die_area is None or cell.shapes(die_area).is_empty():
        sys.exit(f"{gds_file}: no layout or no die area for partition {name}")

# LAYERS OF THE PICTURE
# Shapes are copied to layers of the picture's own, so that each group is coloured alone.
die_layer = layout.layer(1000, 0)
outline_layer = layout.layer(1001, 0)
macro_layer = layout.layer(1002, 0)
top.shapes(die_layer).insert(top.shapes(die_area))
for name in partition_names:
    cell = layout.cell(name)
    cell.shapes(outline_layer).insert(cell.shapes(die_area))

# The kit draws no memory, so each memory cell is given its outline from the kit's LEF.
memories = 0
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        with open(f"{platform}/lef/{cell.name}.lef") as reader:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", reader.read(), re.M)
        cell.shapes(macro_layer).insert(pya.DBox(0, 0, float(size.group(1)), float(size.group(2))))
        memories += 1
if memories == 0:
    sys.exit(f"{gds_file}: no memory cells")

# Only the top cell's own wires, not the partitions'.
routing = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
routing_layers = {}
for number, (name, gds_layer) in enumerate(routing.items()):
    source = layout.find_layer(gds_layer, 0)
    if source is None:
        sys.exit(f"{gds_file}: no {name}")
    routing_layers[name] = layout.layer(1010 + number, 0)
    top.shapes(routing_layers[name]).insert(top.shapes(source))

# DRAWING
# Each layer of the list is drawn over the ones before it.
styles = [
    (1000, "#ffffff", "#202020", 1),
    (1001, "#e4e4e4", "#505050", 0),
    (1015, "#a8a8a8", "#a8a8a8", 0),
    (1010, "#e0a800", "#e0a800", 0),
    (1011, "#c0392b", "#c0392b", 0),
    (1012, "#d35400", "#d35400", 0),
    (1013, "#2e8b57", "#2e8b57", 0),
    (1014, "#8e44ad", "#8e44ad", 0),
    (1002, "#1f4e8c", "#10305a", 0),
]

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier_levels = 10
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
for gds_layer, fill, frame, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{gds_layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

box = top.dbbox().enlarged(4.0, 4.0)
image_height = round(image_width * box.height() / box.width())
view.save_image_with_options(image, image_width, image_height, 1, 2, 0, box, False)
print(f"wrote {image}: {image_width} x {image_height}, {len(partition_names)} partitions, {memories} memory cells")
