# Spare cell map

import math
import re
import sys

import pya

sys.path.insert(0, "flow")
import layout_view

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
view = layout_view.load(def_file, names=True)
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
layout_view.show(view, shown)

# Write the picture
layout_view.save(view, png_file, int(globals().get("image_width", "1600")))
