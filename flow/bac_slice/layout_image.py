import pya

# Called as klayout -zz -rd gds=FILE -rd layers=LYP -rd png=FILE -rd width=PIXELS.
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.box()
pixels = int(width)
view.save_image(png, pixels, int(pixels * box.height() / box.width()))
