# Scan chain map

import sys
from collections import defaultdict

import pya

sys.path.insert(0, "flow")
import layout_view

COLORS = [0xe41a1c, 0x377eb8, 0x4daf4a, 0xff7f00, 0x984ea3, 0x00a0c0, 0xe040b0, 0xa65628]

# Read the chain points
chains = defaultdict(list)
with open(list_file) as points:
    for line in points:
        fields = line.split()
        if len(fields) == 5:
            chains[int(fields[0])].append((int(fields[1]), float(fields[2]), float(fields[3])))
if not chains:
    raise RuntimeError("scan_map: no chain in " + list_file)
print("scan_map: %d chains in %s" % (len(chains), list_file))

# Read the DEF with the kit's abstracts
view = layout_view.load(def_file)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
dbu = layout.dbu

# Draw each chain pin to pin with a square at both pins
width = round(1.5 / dbu)
half = round(6 / dbu)
shown = [("OUTLINE", 0xc8d4ec, 1), ("Metal4.OBS", 0x909090, 0)]
for order, chain in enumerate(sorted(chains)):
    name = "CHAIN%d" % chain
    layer = layout.layer(pya.LayerInfo(1100 + chain, 0, name))
    steps = [pya.Point(round(x / dbu), round(y / dbu)) for _, x, y in sorted(chains[chain])]
    top.shapes(layer).insert(pya.Path(steps, width))
    for pin in (steps[0], steps[-1]):
        top.shapes(layer).insert(pya.Box(pin.x - half, pin.y - half, pin.x + half, pin.y + half))
    shown.append((name, COLORS[order % len(COLORS)], 0))
    print("scan_map: chain %d, %d flops, colour #%06x" % (chain, len(steps) - 2, COLORS[order % len(COLORS)]))

# Show cell outlines, memories and chains
layout_view.show(view, shown)

# Write the picture
layout_view.save(view, png_file, int(globals().get("image_width", "1600")))
