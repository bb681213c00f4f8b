# The revision-2 picture (make eco-image): the boxes of eco/eco_boxes.tcl drawn with KLayout.
import pya

COLOURS = {"die": 0x404040, "core": 0xb0b0b0, "macro": 0x505050, "wire": 0xd02020, "cell": 0x2040d0}
WIDTH = {"wire": 0.5}
GROW = {"cell": 1.0}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("revision2")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(COLOURS)}
with open(boxes) as handle:
    for line in handle:
        kind, *numbers = line.rstrip("\n").split("\t")
        x0, y0, x1, y1 = (float(value) for value in numbers)
        if kind in ("die", "core"):
            box = pya.DBox(x0, y0, x1, y1)
            top.shapes(layers[kind]).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                       pya.DPoint(box.right, box.bottom), box.p1], 0.4))
        elif kind == "wire":
            top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], WIDTH[kind]))
        else:
            grow = GROW.get(kind, 0.0)
            top.shapes(layers[kind]).insert(pya.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, colour in COLOURS.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(COLOURS).index(kind)}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, int(width), int(int(width) * 1.4))
