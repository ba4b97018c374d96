# Spare cell map

import math
import os
import re

import pya

# Read the group centres
centres = []
with open(spares_file) as spares:
    for line in spares:
        match = re.match(r"(\d+)\s+([\d.]+)\s+([\d.]+)\s+\d+\s+[\d.]+$", line.strip())
        if match:
            centres.append((float(match.group(2)), float(match.group(3))))
if not centres:
    raise RuntimeError("spares_map: no group in " + spares_file)
print("spares_map: %d groups in %s" % (len(centres), spares_file))

# Read the DEF with the kit's abstracts and the instance names
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef", kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
config.lef_files += [kit + "/sg13g2_sram/lef/" + macro + ".lef" for macro in os.environ["MACROS"].split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = "name"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu

# Mark the spare cells and a circle of the reach round each group
# The cells are drawn 2 um larger on each side, so that a group shows at the picture's scale.
cells_layer = layout.layer(pya.LayerInfo(1000, 0, "SPARE"))
reach_layer = layout.layer(pya.LayerInfo(1001, 0, "REACH"))
spare_cells = 0
for inst in top.each_inst():
    name = inst.property("name")
    if name is not None and str(name).startswith("spare_"):
        top.shapes(cells_layer).insert(inst.bbox().enlarged(round(2 / dbu), round(2 / dbu)))
        spare_cells += 1
if spare_cells == 0:
    raise RuntimeError("spares_map: no spare cell in " + def_file)
reach = float(globals().get("reach", "100"))
for x, y in centres:
    points = [pya.Point(round((x + reach * math.cos(step * math.pi / 36)) / dbu),
                        round((y + reach * math.sin(step * math.pi / 36)) / dbu)) for step in range(72)]
    top.shapes(reach_layer).insert(pya.Path(points + [points[0]], round(0.8 / dbu)))
print("spares_map: %d spare cells in %s" % (spare_cells, def_file))

# Show cell outlines, memories, spares and their reach
shown = [
    ("OUTLINE", 0xb0c0e0, 1),
    ("Metal4.OBS", 0x909090, 0),
    ("REACH", 0x30a030, 0),
    ("SPARE", 0xe02020, 0),
]
view.clear_layers()
for name, color, pattern in shown:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            node = pya.LayerPropertiesNode()
            node.source = "%d/%d@1" % (info.layer, info.datatype)
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)

# Write the picture
view.max_hier()
view.zoom_fit()
width = int(globals().get("image_width", "1600"))
view.save_image(png_file, width, width * 5 // 8)
print("Wrote " + png_file)
