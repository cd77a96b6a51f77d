import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in ("R", "L", "SL")]
partition_gds = partition_gds.split()
missing = [path for path in partition_gds if not os.path.exists(path)]
abstract = abstract == "1"

if missing and not abstract:
    sys.stderr.write("no GDS for the partitions: " + " ".join(missing) + "\n")
    sys.stderr.write("run make top-gds-abstract for a top drawn with their abstracts\n")
    sys.exit(1)

# DEF WITH THE KIT'S LEF
# LEF paths count from the DEF's folder, so every path is made absolute. Macros are drawn from
# their LEF first, and the GDS files below replace the cells that they hold.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                     "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                     "fakeram7_2048x39.lef")] + [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL AND PARTITION LAYOUTS
# Each GDS replaces the abstract of the cells that it holds
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds + [path for path in partition_gds if path not in missing]:
    layout.read(path, merge)

# The libraries bring every cell that they hold. Those the design does not use are dropped.
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell.cell_index(), -1)

# SRAMS
# The kit has no layout for the SRAMs. They are left as empty cells, as the platform's own stream
# leaves every cell that matches its GDS_ALLOW_EMPTY pattern (fakeram.*).
empty = re.compile(r"fakeram.*")
for cell in layout.each_cell():
    if empty.match(cell.name):
        cell.clear()

if abstract:
    top.shapes(layout.layer(235, 1)).insert(
        pya.Text("ABSTRACT PARTITIONS: " + " ".join(os.path.basename(path) for path in missing), 0, 0))
    print("abstracts stand for: " + " ".join(missing))

for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        print("empty cell: " + cell.name)
        if not empty.match(cell.name) and not abstract:
            sys.exit("cell without layout: " + cell.name)

layout.write(out)
print("wrote " + out)
