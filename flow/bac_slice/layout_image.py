import pya

# Called as klayout -zz -rd gds=FILE -rd layers=LYP -rd png=FILE -rd width=PIXELS.
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
for key, value in {
    "background-color": "#ffffff",
    "grid-visible": "false",
    "text-visible": "false",
    "cell-box-visible": "false",
    "draw-empty-cells": "false",
    "ghost-cells-visible": "false",
    "no-stipple": "true",
}.items():
    view.set_config(key, value)

# Only the routing layers are drawn, each in a solid colour, so that the wires
# stay readable at this size. The record banks have no layout and show as the
# gaps under the M5 straps in the north row.
colours = {"M2": 0x3060d0, "M3": 0x30a040, "M4": 0xd04040, "M5": 0xe09020, "M6": 0x8040b0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    words = properties.name.split()
    properties.visible = len(words) == 5 and words[3] in colours and words[4] == "drawing"
    if properties.visible:
        properties.fill_color = colours[words[3]]
        properties.frame_color = colours[words[3]]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

top = view.cellview(0).layout().top_cell()
box = top.dbbox()
pixels = int(width)
height = int(pixels * box.height() / box.width())
view.save_image_with_options(png, pixels, height, 0, 2, 0, box, False)
