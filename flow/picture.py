import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_window import save_image

# boxes written by picture.tcl, in database units
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("psync_chip")
layers = {}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
style = {"die": (0x202020, 1), "core": (0x808080, 1), "pad": (0x3060c0, 5), "macro": (0x2a9d3a, 5),
         "cell": (0xd04020, 0), "keepout": (0xe0a000, 9)}
for layer in view.each_layer():
    color, pattern = style[layer.source.split()[0]]
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = pattern
save_image(view, image, globals().get("window"))
