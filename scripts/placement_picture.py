# Placement picture

import os

import pya

# Draw the outline, cells, macros, blockages and pins of the dump
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("scd")
layers = {}
spec = {"die": (0, "#000000"), "core": (1, "#808080"), "cell": (2, "#4a90d9"), "flop": (3, "#1f3f8f"),
        "tap": (4, "#a0a0a0"), "macro": (5, "#e07020"), "soft": (6, "#f0d000"), "keepout": (7, "#d02020"), "pin": (8, "#10a010")}
for kind, (number, _) in spec.items():
    layers[kind] = layout.layer(pya.LayerInfo(number, 0, kind))
for line in open(os.environ["DUMP"]):
    kind, *values = line.split()
    x0, y0, x1, y1 = map(int, values)
    if kind in ("die", "core"):
        top.shapes(layers[kind]).insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1), pya.Point(x0, y1), pya.Point(x0, y0)], 200))
    else:
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 300, y0 - 300, x1 + 300, y1 + 300
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

# Colour each kind and save the picture
view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    name = properties.source_name
    if name not in spec:
        entry.next()
        continue
    colour = int(spec[name][1][1:], 16)
    properties.fill_color = colour; properties.frame_color = colour; properties.dither_pattern = 0
    properties.transparent = name in ("soft", "keepout")
    if name in ("soft", "keepout"):
        properties.dither_pattern = 5
    view.set_layer_properties(entry, properties)
    entry.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PNG"], 1200, 820)
