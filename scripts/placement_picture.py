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
           0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173, 0xfdae6b, 0xe6550d, 0x31a354]
colours = {"die": 0x000000, "band": 0xd00000, "macro": 0x303030, "pin": 0xff0000}
for index, unit in enumerate(sorted(boxes["units"])):
    colours[unit] = palette[index % len(palette)]
for number, group in enumerate(groups, start=1):
    layer = layout.layer(number, 0)
    shapes = [boxes["die"]] if group == "die" else boxes["units"][group] if group in boxes["units"] else boxes[group]
    for box in shapes:
        top.shapes(layer).insert(kdb.Box(*box))

# Legend to the right of the die: a swatch of each unit's colour, macros and bands, and the name beside it
x0, y0, x1, y1 = boxes["die"]
width, height = x1 - x0, y1 - y0
legend = sorted(boxes["units"]) + ["macro", "band"]
names = {"top": "top level", "macro": "SRAM macro", "band": "reserved M7 band"}
row = height / (len(legend) + 1)
text_layer = layout.layer(len(groups) + 1, 0)
for index, group in enumerate(legend):
    top_y = y1 - (index + 1) * row
    swatch = kdb.Box(int(x1 + 0.04 * width), int(top_y), int(x1 + 0.07 * width), int(top_y + 0.7 * row))
    top.shapes(layout.layer(groups.index(group) + 1, 0)).insert(swatch)
    label = kdb.Text(names.get(group, group), kdb.Trans(int(x1 + 0.08 * width), int(top_y + 0.1 * row)))
    top.shapes(text_layer).insert(label)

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
properties = klay.LayerPropertiesNode()
properties.source = f"{len(groups) + 1}/0"
properties.frame_color = 0x000000
properties.name = "legend"
view.insert_layer(view.end_layers(), properties)
view.set_config("default-text-size", str(0.45 * row * layout.dbu))
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("text-visible", "true")
view.max_hier()
view.zoom_box(kdb.DBox(x0 - 0.02 * width, y0 - 0.03 * height, x1 + 0.36 * width, y1 + 0.03 * height) * layout.dbu)
view.save_image(sys.argv[2], 1000, 460)
print(f"placement picture: {sys.argv[2]}, units {', '.join(sorted(boxes['units']))}")
