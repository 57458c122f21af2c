import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = os.environ["GDS_TOP"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# LAYERS
# The platform's technology file gives the layer map: drawing on datatype 0,
# pins on 251 and labels on 2. Its LEF paths are relative to the folder that
# the flow streams from, so they are given here in full, or every via would
# be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef_dir, name) for name in [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_256x32.lef",
    "fakeram7_64x256.lef",
    "fakeram7_64x28.lef",
]]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {os.environ['GDS_DEF']}")

# CELLS
# The DEF reader draws each cell from its LEF. Those drawings are cleared and
# the kit's layouts are read over them, so that every cell stays an instance
# with the kit's own shapes. The vias that the reader made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for name in ["asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]:
    layout.read(os.path.join(platform, "gds", name))

# CHECK
# The kit has no layout for the fake SRAMs, so they stay empty black boxes.
# Any other empty cell, or a cell that the design does not use, fails.
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.name != top_name:
        if allow_empty.match(cell.name):
            print(f"GDS {cell.name} has no layout and stays a black box")
        else:
            print(f"GDS ERROR {cell.name} has no layout")
            errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"GDS ERROR {cell.name} is used nowhere")
        errors += 1
if errors:
    sys.exit(f"{errors} cells without layout or use")

stream.write(os.environ["GDS_OUT"])
print(f"GDS wrote {os.environ['GDS_OUT']} with {stream.cells()} cells")
