# GDS read-back

import sys

import klayout.db as db


def fail(text):
    print(f"views: FAIL {text}")
    sys.exit(1)


gds = sys.argv[1]
layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:
    fail(f"{gds} does not load: {error}")
print(f"views: read {gds}")

# Find the block as the one top cell
top_names = [cell.name for cell in layout.top_cells()]
if top_names != ["shp"]:
    fail(f"{gds} has top cells {top_names}, not shp alone")
box = layout.top_cell().dbbox()
print(f"views: top cell shp is {box.width():.3f} by {box.height():.3f} um, over {layout.cells()} cells")
