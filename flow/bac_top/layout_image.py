import pya

# Run as klayout -zz -rd gds=FILE -rd layers=LYP -rd png=FILE -rd width=PIXELS.
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
settings = {
    "background-color": "#ffffff",
    "grid-visible": "false",
    "text-visible": "false",
    "cell-box-visible": "false",
    "draw-empty-cells": "false",
    "ghost-cells-visible": "false",
    "no-stipple": "true",
}
for key, value in settings.items():
    view.set_config(key, value)

# UPPER ROUTING LAYERS
# At 800 pixels only the upper layers stay readable: the slices show through
# their own M5 and M6, the buses along the spine and the channel on M4 to M7,
# and the M8 and M9 mesh is left out.
colours = {"M4": 0xd04040, "M5": 0xe09020, "M6": 0x8040b0, "M7": 0x30a0a0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    words = properties.name.split()
    shown = len(words) == 5 and words[3] in colours and words[4] == "drawing"
    properties.visible = shown
    if shown:
        properties.fill_color = colours[words[3]]
        properties.frame_color = colours[words[3]]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

top = view.cellview(0).layout().top_cell()
box = top.dbbox()
pixels = int(width)
view.save_image_with_options(png, pixels, int(pixels * box.height() / box.width()), 0, 2, 0, box, False)
