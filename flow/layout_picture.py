# Layout picture

import pya

# Globals gds, lyp and out come from klayout's -rd options
view = pya.LayoutView()
view.load_layout(gds, True)  # noqa: F821
view.load_layer_props(lyp)  # noqa: F821
view.max_hier()

# Show the routing layers M3 to M7 and hide the rest, which would cover them
shown = {(30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    layer.next()
view.zoom_fit()

# Keep the picture small, at the die's own aspect ratio
box = view.cellview(0).layout().top_cell().dbbox()
width = 800
height = max(100, int(width * box.height() / box.width()))
view.save_image(out, width, height)  # noqa: F821
print(f"layout picture: {out}, {width} x {height} pixels")  # noqa: F821
