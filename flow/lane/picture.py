import sys
from collections import defaultdict

import klayout.db as kdb
import klayout.lay as lay

boxes_file, picture = sys.argv[1:3]

boxes = defaultdict(list)
for line in open(boxes_file):
    layer, *corners = line.split()
    boxes[layer].append(kdb.Box(*map(int, corners)))

# Sections in warm colours, streams in cool ones, the sample path green, the rest grey.
palette = {"die": 0x000000, "macro": 0x202020, "soft_blockage": 0xff8000, "pin": 0xd00000,
           "u_samples": 0x20a020, "u_correction": 0x8040c0, "other": 0x909090}
warm = [0xe04040, 0xe0a020, 0xc06080, 0xa05020, 0xe07070]
cool = [0x2060e0, 0x20a0c0, 0x4040a0, 0x60a0e0, 0x2080a0, 0x6060c0]
for layer in boxes:
    if layer.startswith("g_section"):
        palette[layer] = warm[int(layer.split("[")[1].rstrip("]")) % len(warm)]
    elif layer.startswith("g_stream"):
        palette[layer] = cool[int(layer.split("[")[1].rstrip("]")) % len(cool)]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("mactan_lane")
order = sorted(boxes, key=lambda name: (name in ("soft_blockage", "macro", "pin", "die"), name))
numbers = {}
for index, layer in enumerate(order):
    numbers[layer] = layout.layer(index + 1, 0, layer)
    shapes = top.shapes(numbers[layer])
    for box in boxes[layer]:
        shapes.insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for layer in order:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{order.index(layer) + 1}/0"
    properties.name = layer
    colour = palette.get(layer, 0x909090)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if layer == "die" else 0
    properties.transparent = layer == "soft_blockage"
    if layer == "soft_blockage":
        properties.dither_pattern = 5
    view.insert_layer(view.end_layers(), properties)
die = boxes["die"][0]
view.zoom_box(kdb.DBox(die.left / 1000 - 2, die.bottom / 1000 - 2, die.right / 1000 + 2, die.top / 1000 + 2))
height = 2400
width = int(height * (die.width() + 4000) / (die.height() + 4000))
view.save_image(picture, width, height)
print(f"picture {picture}: {width} x {height} pixels, layers {', '.join(order)}")
