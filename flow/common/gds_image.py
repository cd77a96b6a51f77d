import os
import sys

import klayout.lay as lay

gds_file, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Routing layers only, M2 to M5, in the platform's colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (235, 0)}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown
    if layer.source_layer != 235:
        layer.dither_pattern = 0
view.max_hier()
view.zoom_fit()
view.save_image(image, width, width)
print(f"{image}: {width} x {width}")
