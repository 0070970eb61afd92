import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

colours = [0x4878D0, 0xEE854A, 0x6ACC64, 0xD65F5F, 0x956CB4, 0x8C613C, 0xDC7EC0, 0xD5BB67, 0x82C6E2, 0x797979]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {}

with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0, kind)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
for number, (kind, layer) in enumerate(layers.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    if kind == "die":
        properties.fill_color = 0xFFFFFF
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    elif kind == "macro":
        properties.fill_color = 0x303030
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
    else:
        colour = colours[(number - 1) % len(colours)]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, width, height)
print(" ".join(f"{kind}" for kind in layers))
