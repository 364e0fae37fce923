import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_window import save_image

# the routing layers and the supply mesh, without fill
style = {(10, 0): ("Metal2", 0x3060d0), (30, 0): ("Metal3", 0x20a040), (50, 0): ("Metal4", 0xe08020),
         (67, 0): ("Metal5", 0xc02020), (126, 0): ("TopMetal1", 0x808080), (134, 0): ("TopMetal2", 0x404040)}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(layout, False)
view.clear_layers()
for (number, datatype), (name, color) in style.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}"
    properties.name = name
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if number in (126, 134) else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
save_image(view, image, globals().get("window"))
