import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = 'OUTLINE'
config.produce_via_geometry = False

layout = pya.Layout()
layout.read(globals()['def'], options)

# MACROS
# Macro outlines go on a layer of their own, so that they show above the cells.
top = layout.top_cell()
macros = layout.layer(1000, 0, 'MACRO')
for instance in top.each_inst():
    if instance.cell.name.startswith('fakeram'):
        top.shapes(macros).insert(instance.bbox())

view = pya.LayoutView()
view.set_config('background-color', '#ffffff')
view.set_config('grid-visible', 'false')
view.set_config('text-visible', 'false')
view.show_layout(layout, False)
view.max_hier()

# OUTLINES, THEN THE TRUNK LAYERS
# Cell outlines merge into a grey field at this size, and the macros stand out as large frames.
colours = {'OUTLINE': 0xc8c8c8, 'MACRO': 0x505050, 'M6': 0x2070d0, 'M7': 0xd03020}
view.clear_layers()
for info in layout.layer_infos():
    name = info.name or str(info.layer)
    if name not in colours:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = f'{info.layer}/{info.datatype}@1'
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = {'OUTLINE': 2, 'MACRO': 3}.get(name, 0)
    properties.width = 0 if name == 'OUTLINE' else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, int(width), int(1.4 * int(width)))
