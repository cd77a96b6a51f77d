import glob
import os
import re
import sys

import klayout.db as db

def_file, top, gds_file = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LAYER MAP AND LEFS
# The layer map is the platform's. Its LEF paths count from the DEF's folder, so they are given
# here in full: otherwise the vias are lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))

# CELL LAYOUTS
# Cells are taken from the platform's GDS
cell_layouts = []
for path in sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))):
    cell_layout = db.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)
config.macro_layouts = cell_layouts

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {def_file}")

# SRAMS
# The kit has no layout for the SRAMs. They are left as empty cells, as the platform's own stream
# leaves every cell that matches its GDS_ALLOW_EMPTY pattern (fakeram.*).
empty = re.compile(r"fakeram.*")
for cell in layout.each_cell():
    if empty.match(cell.name):
        cell.clear()

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index():
        continue
    if empty.match(cell.name):
        continue
    if cell.is_empty() or cell.bbox().empty():
        missing.append(cell.name)
if missing:
    sys.exit(f"cells without layout: {' '.join(sorted(missing)[:20])}")

# PINS
# The DEF reader puts the ports on the pin datatype (251) alone, while the deck reads metal on
# datatype 0, so every port shape is copied to the metal too, and every port name is set as a
# text on the pin datatype, where the cells have theirs.
pins = 0
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    pin_layer = layout.layer(info)
    metal_layer = layout.layer(info.layer, 0)
    label_layer = layout.find_layer(info.layer, 2)
    shapes = top_cell.shapes(pin_layer)
    for shape in shapes.each(db.Shapes.SRegions):
        top_cell.shapes(metal_layer).insert(shape.polygon)
        pins += 1
    if label_layer is not None:
        for shape in top_cell.shapes(label_layer).each(db.Shapes.STexts):
            shapes.insert(shape.text)

layout.write(gds_file)
print(f"{gds_file}: {pins} port shapes, {len(cell_layouts)} cell libraries")
