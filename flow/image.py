# Layout picture

import sys

sys.path.insert(0, "flow")
import layout_view

view = layout_view.load(def_file)

# Show cell outlines, memory obstructions and the upper grid
layout_view.show(view, [
    ("OUTLINE", 0x3060c0, 1),
    ("Metal4.OBS", 0x909090, 0),
    ("Metal1.OBS", 0x7090d0, 0),
    ("Metal5", 0x30a030, 1),
    ("TopMetal1", 0xc03030, 1),
    ("Metal2.PIN", 0x000000, 0),
    ("Metal3.PIN", 0x000000, 0),
])

# Size in pixels, 1600 wide unless image_width is given
layout_view.save(view, png_file, int(globals().get("image_width", "1600")))
