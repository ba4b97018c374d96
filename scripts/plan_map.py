# Floorplan picture

import re
import sys

import pya

sys.path.insert(0, "flow")
import layout_view

# Read the regions and the pins of the DEF
with open(def_file) as channel:
    text = channel.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
regions = re.findall(r"- (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text.split("REGIONS", 1)[1].split("END REGIONS")[0]) \
    if "\nREGIONS" in text else []
pins = []
for entry in text.split("\nPINS", 1)[1].split("END PINS")[0].split("\n    - ")[1:]:
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if place:
        pins.append((entry.split()[0], place.group(1), place.group(2)))
if not pins:
    raise RuntimeError("plan_map: no placed pin in " + def_file)
print("plan_map: %d regions and %d pins in %s" % (len(regions), len(pins), def_file))

# Draw the regions and a square at each signal pin
view = layout_view.load(def_file)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
scale = layout.dbu * units
region_layer = layout.layer(pya.LayerInfo(1002, 0, "REGION"))
pin_layer = layout.layer(pya.LayerInfo(1003, 0, "PIN"))
for name, left, bottom, right, top_y in regions:
    box = pya.Box(int(left) / scale, int(bottom) / scale, int(right) / scale, int(top_y) / scale)
    top.shapes(region_layer).insert(pya.Path([box.p1, pya.Point(box.left, box.top), box.p2,
                                              pya.Point(box.right, box.bottom), box.p1], round(2 / layout.dbu)))
    print("plan_map: region %s" % name)
half = round(6 / layout.dbu)
for name, x, y in pins:
    if name in ("VDD", "VSS"):
        continue
    centre = pya.Point(int(x) / scale, int(y) / scale)
    top.shapes(pin_layer).insert(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

# Show cell outlines, memories, regions and pins
shown = [
    ("OUTLINE", 0xb0c0e0, 1),
    ("Metal4.OBS", 0x909090, 0),
    ("REGION", 0xe08000, 0),
    ("PIN", 0xe02020, 0),
]
layout_view.show(view, shown)

# Write the picture
layout_view.save(view, png_file, int(globals().get("image_width", "1600")))
