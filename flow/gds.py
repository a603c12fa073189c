# GDS stream

import os
import re
import sys

import klayout.db as db

tech_file = os.environ["KLAYOUT_TECH"]
lef_files = os.environ["KLAYOUT_LEFS"].split()
gds_files = os.environ["KLAYOUT_GDS"].split()
def_file = os.environ["KLAYOUT_DEF"]
out_file = os.environ["KLAYOUT_OUT"]
top_name = os.environ["KLAYOUT_TOP"]

# Read the DEF with the kit's LEF views
# The LEF list is given in full with absolute paths. The technology file's own
# list counts from the DEF's folder and would lose the vias without an error.
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
print(f"gds: reading {def_file}")
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_file}")

# Empty the cell views so that the kit's layouts fill them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    print(f"gds: merging {gds}")
    layout.read(gds)

# Keep the top cell and what it instantiates
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(layout.cell(top_name))

# Check that every cell has a layout
# The SRAM macros have no GDS in the kit and stay empty black boxes.
errors = 0
for cell in stream.each_cell():
    if cell.name == top_name or not cell.is_empty():
        continue
    if re.match(r"fakeram", cell.name):
        print(f"gds: {cell.name} has no layout in the kit, kept as an empty cell")
    else:
        print(f"gds: ERROR {cell.name} has no layout")
        errors += 1
for cell in stream.top_cells():
    if cell.name != top_name:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

stream.write(out_file)
print(f"gds: wrote {out_file} with {stream.cells()} cells")
sys.exit(1 if errors else 0)
