# Routed top picture from its GDS: top metals over the tiles' own routing
import pya

layout = pya.Layout()
layout.read(gds)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()

# GDS layer, colour and dither pattern (0 is solid), lowest first so upper layers stay on top
styles = [(40, 0xe0a020, 0), (50, 0xd04040, 0), (60, 0x9040c0, 0), (70, 0x208080, 0)]
for number, colour, dither in styles:
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    props = pya.LayerPropertiesNode()
    props.source_layer_index = index
    props.source_cellview = 0
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 570)
