import pya

COLOURS = {"die": 0x404040, "core": 0xb0b0b0, "macro": 0x505050, "spare": 0xd02020, "spare_lite": 0x2040d0}
GROW = {"spare": 0.6, "spare_lite": 0.6}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(COLOURS)}
with open(boxes) as handle:
    for line in handle:
        kind, *numbers = line.split("\t")
        x0, y0, x1, y1 = (float(value) for value in numbers)
        grow = GROW.get(kind, 0.0)
        box = pya.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow)
        if kind in ("die", "core"):
            top.shapes(layers[kind]).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                       pya.DPoint(box.right, box.bottom), box.p1], 0.4))
        else:
            top.shapes(layers[kind]).insert(box)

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
