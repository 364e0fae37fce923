import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_window import save_image

# The ECO's cells on the routed layout: Metal1 to Metal3 and the cells' outlines, in a window round them.
# Run as klayout -b -r eco_picture.py -rd layout=GDS -rd boxes=eco_cells.txt -rd image=PNG
style = {(8, 0): ("Metal1", 0x9060c0), (10, 0): ("Metal2", 0x3060d0), (30, 0): ("Metal3", 0x20a040)}

cells = []
with open(boxes) as source:
    for line in source:
        name, *values = line.split()
        cells.append((name, [float(value) for value in values]))
if not cells:
    raise SystemExit("eco_picture: no ECO cells listed")

target = pya.Layout()
target.read(layout)
top = target.top_cell()
marker = target.layer(pya.LayerInfo(1000, 0, "ECO cells"))
for name, (left, bottom, right, top_y) in cells:
    top.shapes(marker).insert(pya.DBox(left, bottom, right, top_y).to_itype(target.dbu))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(target, False)
view.clear_layers()
for (number, datatype), (name, color) in style.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "1000/0"
properties.name = "ECO cells"
properties.fill_color = 0xff0000
properties.frame_color = 0xff0000
properties.dither_pattern = 1
properties.width = 3
view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = 6.0
left = min(box[0] for _, box in cells) - margin
bottom = min(box[1] for _, box in cells) - margin
right = max(box[2] for _, box in cells) + margin
top_y = max(box[3] for _, box in cells) + margin
save_image(view, image, f"{left} {bottom} {right} {top_y}")
print(f"eco_picture: {len(cells)} cells in the window {left:.1f} {bottom:.1f} {right:.1f} {top_y:.1f} um")
