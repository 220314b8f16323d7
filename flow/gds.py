import os
import sys

import klayout.db as db

top, def_file, output, tech_file = sys.argv[1:5]
lef_files = []
gds_files = []
for name in sys.argv[5:]:
    (lef_files if name.endswith(".lef") else gds_files).append(os.path.abspath(name))

# DEF WITH EMPTY CELLS
# Cells are left empty by the DEF reader and filled from their GDS, so no LEF
# geometry stands in for a cell's layout.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)

# CELL LAYOUTS
for name in gds_files:
    layout.read(name)

# The SRAM views hold empty bit-cell placeholders of the kit's own, so only the
# cells that the top places are held to having a layout.
missing = []
for index in layout.cell(top).each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit("no layout for " + " ".join(sorted(set(missing))))

# WRITE
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
result.write(output)
print(f"{output}: {len(list(result.each_cell()))} cells")
