# Placement picture, one colour per unit

import json
import sys

import klayout.db as kdb
import klayout.lay as klay

boxes = json.load(open(sys.argv[1]))
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")

# Give each group its own layer
groups = ["die"] + sorted(boxes["units"]) + ["macro", "band", "pin"]
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf,
           0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173, 0x3182bd, 0xe6550d, 0x31a354]
colours = {"die": 0x000000, "band": 0xd00000, "macro": 0x303030, "pin": 0xff0000}
for index, unit in enumerate(sorted(boxes["units"])):
    colours[unit] = palette[index % len(palette)]
for number, group in enumerate(groups, start=1):
    layer = layout.layer(number, 0)
    shapes = [boxes["die"]] if group == "die" else boxes["units"][group] if group in boxes["units"] else boxes[group]
    for box in shapes:
        top.shapes(layer).insert(kdb.Box(*box))

# Draw filled boxes on white, the die and the M7 bands as frames
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.clear_layers()
for number, group in enumerate(groups, start=1):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colours[group]
    properties.frame_color = colours[group]
    properties.dither_pattern = 1 if group in ("die", "band") else 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 800, 510)
print(f"placement picture: {sys.argv[2]}, units {', '.join(sorted(boxes['units']))}")
