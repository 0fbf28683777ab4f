import os
import re
import sys

import pya

# Given on the command line with -rd: def_file, gds_file, top, platform, and at the top the
# partitions as blocks, whose LEF and GDS lie in build/NAME/.
lef_dir = f"{platform}/lef"
gds_dir = f"{platform}/gds"
block_names = globals().get("blocks", "").split()
cell_libraries = [f"{gds_dir}/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
block_layouts = [f"build/{name}/{name}.gds" for name in block_names]
empty_allowed = re.compile(r"fakeram.*")

# LAYER MAP
# The platform's technology gives the layer map. Its LEF paths count from the DEF's folder, so they are
# replaced by full paths, or the GDS would lose its vias.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{lef_dir}/asap7_tech_1x_201209.lef"] + \
    [f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + \
    [f"{lef_dir}/fakeram7_64x256.lef", f"{lef_dir}/fakeram_256x128.lef"] + \
    [os.path.abspath(f"build/{name}/{name}.lef") for name in block_names]
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"{def_file} has no cell {top}")

# CELL LAYOUTS
# Each placed cell keeps its instance. Cells that the kit draws take their drawing from its GDS, and
# the memories, which the kit does not draw, stay empty.
drawn = set()
for path in cell_libraries + block_layouts:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and (cell.name in drawn or empty_allowed.match(cell.name)):
        cell.clear()
for path in cell_libraries:
    layout.read(path)

# A partition's GDS holds the kit's cells again. Its copies replace the ones already read, so that no
# shape is drawn twice.
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in block_layouts:
    layout.read(path, block_options)

# TOP CELL ALONE
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(top_cell)

missing = [cell.name for cell in result.each_cell()
           if cell.cell_index() != result_top.cell_index() and cell.is_empty() and not empty_allowed.match(cell.name)]
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

result.write(gds_file)
print(f"wrote {gds_file}: {sum(1 for _ in result.each_cell())} cells")
