import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, name) for name in [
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
config.instance_property_name = "name"
config.produce_regions = True
config.produce_special_routing = False
source = db.Layout()
source.read(os.environ["LAYOUT_DEF"], options)
top = source.top_cell()

# DRAWING
# The picture is drawn afresh from the placed instances: one layer each for
# the cells, the taps, the signal wires on M6 and M7, the macros, the region
# and the pins. Fill and decap cells cover every free site, and the supply
# grid every layer, so both are left out.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("layout")
layers = {}
for name, colour in [("die", 0x000000), ("cells", 0xc8c8c8), ("taps", 0x70a070), ("wires", 0x4f8fcf),
                     ("macros", 0x3060d0), ("region", 0xe08020), ("pins", 0xd02020), ("marked", 0xd000d0),
                     ("gates", 0x108010)]:
    layers[name] = (picture.layer(db.LayerInfo(name)), colour)

# Every LEF macro here has its origin at 0 0, so its SIZE gives the outline.
sizes = {}
for path in config.lef_files:
    for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([0-9.]+) BY ([0-9.]+)", open(path).read(), re.S | re.M):
        sizes[name] = db.Box(0, 0, round(float(width) / source.dbu), round(float(height) / source.dbu))
die = db.Box()
for index in source.layer_indexes():
    if source.get_info(index).name == "OUTLINE":
        die = top.bbox_per_layer(index)
canvas.shapes(layers["die"][0]).insert(die)

# Cells named in LAYOUT_MARK (one a line, name first), such as those an ECO added, are drawn again
# 1.5 um larger on top, so that single cells show at this scale. A line whose second word is "gate"
# draws its cell in the colour of clock gates instead, only 0.3 um larger, since there are some 2,000.
marked = {}
if os.environ.get("LAYOUT_MARK"):
    for line in open(os.environ["LAYOUT_MARK"]):
        words = line.split()
        if words and not words[0].startswith("#"):
            marked[words[0]] = "gates" if words[1:2] == ["gate"] else "marked"
    if not marked:
        raise SystemExit(f"{os.environ['LAYOUT_MARK']} names no cell")
found = 0
for instance in top.each_inst():
    cell = source.cell(instance.cell_index)
    if cell.name.startswith(("VIA", "FILLER", "DECAP")):
        continue
    if cell.name.startswith("fake"):
        kind = "macros"
    elif cell.name.startswith("TAPCELL"):
        kind = "taps"
    else:
        kind = "cells"
    canvas.shapes(layers[kind][0]).insert(sizes[cell.name].transformed(instance.trans))
    if instance.property("name") in marked:
        kind = marked[instance.property("name")]
        margin = round((0.3 if kind == "gates" else 1.5) / source.dbu)
        canvas.shapes(layers[kind][0]).insert(sizes[cell.name].transformed(instance.trans).enlarged(margin, margin))
        found += 1
if found != len(marked):
    raise SystemExit(f"{len(marked) - found} of the {len(marked)} cells to mark are not in the layout")
for index in source.layer_indexes():
    name = source.get_info(index).name
    if name == "REGIONS":
        canvas.shapes(layers["region"][0]).insert(top.shapes(index))
    elif name in ("M6", "M7"):
        canvas.shapes(layers["wires"][0]).insert(top.shapes(index))
    elif name.endswith(".PIN") and name not in ("M8.PIN", "M9.PIN"):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pins"][0]).insert(shape.bbox().enlarged(300, 300))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for name, (index, colour) in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{name}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name in ("die", "region") else 0
    properties.width = 3 if name == "region" else 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 1500, 1000)
