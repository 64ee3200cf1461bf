# Placement picture: klayout -zz -rd boxes=FILE -rd image=FILE.png -r layout_image.py
# Each line of the box file is: kind x0 y0 x1 y1 (um), kind one of
# die, macro, cell, flop, pin.
import pya

colors = {"die": "#000000", "macro": "#c87020", "cell": "#9aa8b8", "flop": "#2050c0", "pin": "#e01010"}
order = ["die", "cell", "flop", "macro", "pin"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(order)}

with open(boxes) as text:
    for line in text:
        kind, *values = line.split()
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in values)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    kind = order[properties.source_layer - 1]
    color = int(colors[kind][1:], 16)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if kind == "die" else 0
    view.set_layer_properties(entry, properties)
    entry.next()
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
