import re
import sys

import pya

# Set by klayout -rd: design, def_file, out_file, tech_file, map_file, lef_files and gds_files (space-separated).
lefs = lef_files.split()  # noqa: F821
streams = gds_files.split()  # noqa: F821

# DEF AND LEF
# The LEF files are given by absolute path. The technology file would look
# for them beside the DEF, and a DEF streamed from elsewhere then loses its
# vias with no more than a warning.
tech = pya.Technology()
tech.load(tech_file)  # noqa: F821
options = tech.load_layout_options
options.lefdef_config.map_file = map_file  # noqa: F821
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821

# CELL LAYOUTS
# The cells that the DEF reader made from LEF hold abstracts only. They are
# emptied and filled from the kit's streams, which merge by cell name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in streams:
    layout.read(stream)

# PINS
# The DEF reader draws the block's pins on the pin purpose only. The same
# shapes go on the drawing purpose, so that the port metal reaches the die
# edge in the decks too.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 2 and info.layer in (8, 10, 30, 50, 67, 126, 134):
        drawing = layout.layer(info.layer, 0)
        top.shapes(drawing).insert(top.shapes(index))

# TOP CELL ONLY
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)  # noqa: F821

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"RM_IHPSG13_\dP_BITKIT_16x2_", cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:  # noqa: F821
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1

result.write(out_file)  # noqa: F821
print(f"GDS {out_file} {result.cells()} cells, {errors} errors")  # noqa: F821
sys.exit(1 if errors else 0)
