import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, lefs, image, width = sys.argv[1], sys.argv[2].split(), sys.argv[3], int(sys.argv[4])

# The DEF is read without its special nets, so that the supply mesh does not hide the signal
# wires, and with the blocks' obstructions, which give the partitions' and SRAMs' outlines.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                     "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                     "fakeram7_2048x39.lef")] + [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_special_routing = False
config.produce_obstructions = True
config.obstructions_datatype = 4
layout = db.Layout()
layout.read(def_file, options)

# M5 obstructions for the blocks, then M2 to M7 signal wires
LAYERS = [((50, 4), 0xe0e0e0), ((20, 0), 0xa0a0a0), ((30, 0), 0xc03030), ((40, 0), 0x30a050),
          ((50, 0), 0x3060c0), ((60, 0), 0xc08020), ((70, 0), 0x8030c0)]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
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
height = round(width * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width())
view.save_image(image, width, height)
print(f"{image}: {width} x {height}")
