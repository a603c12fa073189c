# Layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

data_dir = os.environ["PICTURE_DIR"]
lef_files = os.environ["PICTURE_LEFS"].split()
picture = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))
wires = os.environ.get("PICTURE_WIRES", "0") == "1"

# Read the signal wiring
# Supply wiring, pins and obstructions are left out, since the straps would
# cover the cells below them.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_special_routing = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_pins = False
config.produce_via_geometry = False
config.produce_routing = wires
for flag in ("blockages", "fills", "labels", "lef_labels", "placement_blockages", "regions"):
    setattr(config, "produce_" + flag, False)
layout = db.Layout()
def_file = os.path.join(data_dir, "layout.def")
print(f"layout_picture: reading {def_file}")
layout.read(def_file, options)
top = layout.top_cells()[0]
top.clear_insts()

# Draw the cells by unit
units = {"sram": (1000, 0x2060c0), "logic": (1001, 0xa8a8a8), "flop": (1002, 0x40a040),
         "buffer": (1003, 0xe08a20), "clock": (1004, 0xd02020)}
unit_layers = {name: layout.layer(number, 0, name) for name, (number, color) in units.items()}
scale = 1.0 / layout.dbu
count = 0
with open(os.path.join(data_dir, "cells.txt")) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "die":
            die = db.Box(*[round(float(value) * scale) for value in fields[1:]])
            continue
        if fields[0] not in unit_layers:
            sys.exit(f"layout_picture: FAIL unknown unit in line: {line.strip()}")
        box = db.Box(*[round(float(value) * scale) for value in fields[1:]])
        top.shapes(unit_layers[fields[0]]).insert(box)
        count += 1
outline = layout.layer(1010, 0, "outline")
top.shapes(outline).insert(die)
print(f"layout_picture: {count} cells")

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
palette = {"M2": 0x7090c0, "M3": 0x60b060, "M4": 0xd0a040, "M5": 0xc06060, "M6": 0x9070c0, "M7": 0x40b0b0}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = index
    name = info.name.split(".")[0] if info.name else ""
    if info.name in units:
        color = units[info.name][1]
        properties.dither_pattern = 0 if info.name != "sram" else 5
        properties.width = 0 if info.name != "sram" else 2
    elif info.name == "outline":
        color = 0x000000
        properties.dither_pattern = 1
        properties.width = 2
    elif wires and name in palette:
        color = palette[name]
        properties.dither_pattern = 0
    else:
        continue
    properties.fill_color = color
    properties.frame_color = color
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(die.left * layout.dbu, die.bottom * layout.dbu, die.right * layout.dbu, die.top * layout.dbu))

# Save
height = round(width * die.height() / die.width())
view.save_image(picture, width, height)
if not os.path.exists(picture) or os.path.getsize(picture) == 0:
    sys.exit(f"layout_picture: FAIL {picture} not written")
print(f"layout_picture: wrote {picture} ({width} x {height})")
