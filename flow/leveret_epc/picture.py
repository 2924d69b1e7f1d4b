# Placement picture of the top from its DEF, through KLayout's LEF/DEF reader
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
lefdef.produce_regions = False
lefdef.produce_via_geometry = False
lefdef.produce_pins = True
# The SRAM LEF names a foreign cell, whose GDS is not read here
lefdef.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)

# Cell outlines over the macros: tiles grey, SRAMs orange, blockages hatched
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
styles = [("M4.OBS", 0xf0a040, 0), ("M6.OBS", 0xd0d0d0, 0), ("PLACEMENT_BLK", 0x909090, 7), ("OUTLINE", 0x2050b0, 1)]
for name, colour, dither in styles:
    for index in layout.layer_indexes():
        if layout.get_info(index).name != name:
            continue
        props = pya.LayerPropertiesNode()
        props.source_layer_index = index
        props.source_cellview = 0
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 600)
