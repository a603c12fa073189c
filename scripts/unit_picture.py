# Placement picture by unit

import os
import sys

import klayout.db as db
import klayout.lay as lay

data_dir = os.environ["PICTURE_DIR"]
picture = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "1200"))

# Choose the colours in legend order
units = [
    ("line_buffer", 0x1f77b4),
    ("sram", 0x0b2a5b),
    ("window", 0x17becf),
    ("gradient_bank", 0x2ca02c),
    ("direction_and_tap_select", 0xff7f0e),
    ("filters", 0x9467bd),
    ("gain_and_clamp", 0xe377c2),
    ("output", 0x8c564b),
    ("ring_node", 0xbcbd22),
    ("clock_tree", 0xd62728),
    ("hold_buffers", 0x7f7f7f),
    ("unassigned", 0xc7c7c7),
]
labels = {"sram": "line buffer SRAM", "clock_tree": "clock tree", "hold_buffers": "hold buffers"}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("unit_picture")
unit_layers = {name: layout.layer(number, 0, name) for number, (name, color) in enumerate(units, 1000)}
outline = layout.layer(1100, 0, "outline")
text = layout.layer(1101, 0, "text")
scale = 1.0 / layout.dbu

# Read the boxes
cells_file = os.path.join(data_dir, "unit_cells.txt")
print(f"unit_picture: reading {cells_file}")
count = 0
with open(cells_file) as boxes:
    for line in boxes:
        fields = line.split()
        box = db.Box(*[round(float(value) * scale) for value in fields[1:5]])
        if fields[0] == "die":
            die = box
        elif fields[0] == "core":
            continue
        elif fields[0] in unit_layers:
            top.shapes(unit_layers[fields[0]]).insert(box)
            count += 1
        else:
            sys.exit(f"unit_picture: FAIL unknown unit in line: {line.strip()}")
top.shapes(outline).insert(die)
print(f"unit_picture: {count} cells")

# Lay out the legend under the die
# The text is drawn as polygons, so it scales with the picture instead of
# keeping the viewer's fixed font size.
margin = round(4.0 * scale)
columns = 3
rows = (len(units) + columns - 1) // columns
row_pitch = round(6.0 * scale)
swatch = round(3.6 * scale)
column_pitch = die.width() // columns
generator = db.TextGenerator.default_generator()
magnification = 4.4
for index, (name, color) in enumerate(units):
    left = die.left + (index // rows) * column_pitch
    bottom = die.bottom - margin - (index % rows + 1) * row_pitch
    top.shapes(unit_layers[name]).insert(db.Box(left, bottom, left + swatch, bottom + swatch))
    label = labels.get(name, name.replace("_", " "))
    glyphs = generator.text(label, layout.dbu, magnification)
    glyphs.move(left + swatch + round(1.5 * scale), bottom + (swatch - glyphs.bbox().height()) // 2)
    top.shapes(text).insert(glyphs)
frame = db.Box(die.left - margin, die.bottom - 2 * margin - rows * row_pitch, die.right + margin, die.top + margin)

# Render the view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = [(layer, color, 0, 0) for (name, color), layer in zip(units, unit_layers.values()) if name != "sram"]
styles += [(unit_layers["sram"], dict(units)["sram"], 1, 3), (outline, 0x000000, 1, 2), (text, 0x000000, 0, 0)]
for layer, color, dither, line_width in styles:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.source_cellview = index
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(frame.to_dtype(layout.dbu))

# Save the picture
height = round(width * frame.height() / frame.width())
view.save_image(picture, width, height)
if not os.path.exists(picture) or os.path.getsize(picture) == 0:
    sys.exit(f"unit_picture: FAIL {picture} not written")
print(f"unit_picture: wrote {picture} ({width} x {height})")
