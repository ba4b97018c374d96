# Close-up of the ECO area

import re
import sys

import pya

sys.path.insert(0, "flow")
import layout_view

# Read the used spares and the nets that the ECO routed
used = []
with open(used_file) as listing:
    for line in listing.readlines()[1:]:
        if line.strip():
            used.append(line.split()[0])
if not used:
    raise RuntimeError("eco_closeup: no used spare in " + used_file)
with open(nets_file) as listing:
    nets = set(line.strip().replace("\\", "") for line in listing if line.strip())
print("eco_closeup: %d used spares, %d nets" % (len(used), len(nets)))

# Read the DEF with the kit's abstracts, the instance and net names
view = layout_view.load(def_file, names=True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu

# Mark the used spares, the other spares and the wires of the routed nets
used_layer = layout.layer(pya.LayerInfo(1000, 0, "USED"))
spare_layer = layout.layer(pya.LayerInfo(1001, 0, "SPARE"))
wire_layer = layout.layer(pya.LayerInfo(1002, 0, "ECO_WIRE"))
area = pya.Box()
for inst in top.each_inst():
    name = inst.property("name")
    if name is None or not str(name).startswith("spare_"):
        continue
    if str(name) in used:
        top.shapes(used_layer).insert(inst.bbox())
        area += inst.bbox()
    else:
        top.shapes(spare_layer).insert(inst.bbox())
if area.empty():
    raise RuntimeError("eco_closeup: no used spare found in " + def_file)
wires = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not re.match(r"(Metal[1-5]|Via[1-4])$", info.name or ""):
        continue
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net is not None and str(net).replace("\\", "") in nets:
            top.shapes(wire_layer).insert(shape.bbox())
            wires += 1
print("eco_closeup: %d wire shapes of the routed nets" % wires)

# Show the cells, the upper metals and the marks
shown = [
    ("OUTLINE", 0xc0c8e0, 1),
    ("Metal4.OBS", 0x909090, 0),
    ("Metal2", 0xd8d8d8, 0),
    ("Metal3", 0xd0d0d0, 0),
    ("SPARE", 0xf0a020, 0),
    ("USED", 0xe02020, 0),
    ("ECO_WIRE", 0x2040e0, 0),
]
layout_view.show(view, shown)

# Write the picture of the used spares and their wires
margin = round(40 / dbu)
layout_view.save(view, png_file, int(globals().get("image_width", "1600")), pya.DBox(area.enlarged(margin, margin)) * dbu)
