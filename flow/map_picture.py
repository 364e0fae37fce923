import pya

# boxes written by congestion.py or scripts/ir_map.py, in database units, drawn in order so that outlines
# stay on top
kinds = ["blocked", "level0", "level1", "level2", "level3", "level4", "level5", "macro", "core", "die"]
style = {"blocked": 0xc8c8c8, "level0": 0xd8e4f0, "level1": 0x7cc47c, "level2": 0xf0e040, "level3": 0xf0a030, "level4": 0xe04020,
         "level5": 0x900090, "macro": 0x202020, "core": 0x606060, "die": 0x202020}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(kinds)}
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
for layer in view.each_layer():
    kind = layer.source.split()[0]
    outline = kind in ("macro", "core", "die")
    layer.fill_color = style[kind]
    layer.frame_color = style[kind]
    layer.dither_pattern = 1 if outline else 0
    layer.width = 2 if outline else 0
view.zoom_fit()
view.save_image(image, 900, 900)
