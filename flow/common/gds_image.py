import sys

import klayout.lay as lay

gds_file, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Signal layers M3 to M5 only, solid, because the M1 and M2 rails cover every row
COLOURS = {(30, 0): 0xc03030, (40, 0): 0x30a050, (50, 0): 0x3060c0}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)

# The SRAMs are empty cells, which the viewer would draw as named boxes
layout = view.cellview(0).layout()
for cell in [cell for cell in layout.each_cell() if cell.is_empty()]:
    layout.delete_cell(cell.cell_index())
view.clear_layers()
for (layer, datatype), colour in COLOURS.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, width, width)
print(f"{image}: {width} x {width}")
