import os
import sys

import pya


# The ECO's cells on the routed layout: Metal1 to Metal3 and the cells' outlines (red), one panel for each
# group of cells within 40 um of each other, each a 40 um square round its group, side by side.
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

# groups of cells within 40 um of each other, from west to east
groups = []
for name, box in sorted(cells, key=lambda cell: cell[1][0]):
    for group in groups:
        if any(abs(box[0] - other[0]) < 40 and abs(box[1] - other[1]) < 40 for _, other in group):
            group.append((name, box))
            break
    else:
        groups.append([(name, box)])

size = 40.0
pixels = 450
panels = []
for number, group in enumerate(groups):
    x = (min(box[0] for _, box in group) + max(box[2] for _, box in group)) / 2
    y = (min(box[1] for _, box in group) + max(box[3] for _, box in group)) / 2
    view.zoom_box(pya.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
    panel = f"{image}.{number}.png"
    view.save_image(panel, pixels, pixels)
    panels.append(panel)
    print(f"eco_picture: panel {number + 1} at {x:.1f} {y:.1f} um: {', '.join(name for name, _ in group)}")

# the panels side by side, 10 pixels apart
canvas = pya.QImage(len(panels) * (pixels + 10) - 10, pixels, pya.QImage.Format_RGB32)
canvas.fill(0xffffff)
painter = pya.QPainter(canvas)
for number, panel in enumerate(panels):
    painter.drawImage(number * (pixels + 10), 0, pya.QImage(panel))
painter.end()
if not canvas.save(image, "PNG"):
    raise SystemExit(f"eco_picture: {image} not written")
for panel in panels:
    os.remove(panel)
print(f"eco_picture: {len(cells)} cells in {len(panels)} panels of {size:.0f} um")
