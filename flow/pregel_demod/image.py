import sys

import klayout.lay as lay

gds_file, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# The partitions' M5 blockage gives their outlines. M4 to M7 show the top's buses and the
# H-tree. M1 to M3 are left out, because the rails cover every row.
LAYERS = [((50, 4), 0xd0d0d0), ((40, 0), 0x30a050), ((50, 0), 0x3060c0), ((60, 0), 0xc08020),
          ((70, 0), 0xc03030)]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.clear_layers()
for (layer, datatype), colour in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, width, width * 9 // 10)
print(f"{image}: {width} x {width * 9 // 10}")
