# Layout pictures

import os

import pya


def load(def_file, names=False):
    # Read the DEF with the kit's abstracts
    # The cells' LEF geometry is drawn because no GDS is loaded for them.
    kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef", kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    config.lef_files += [kit + "/sg13g2_sram/lef/" + macro + ".lef" for macro in os.environ["MACROS"].split()]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    if names:
        config.instance_property_name = "name"
        config.net_property_name = "net"

    view = pya.LayoutView()
    view.load_layout(def_file, options, True)
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    return view


def show(view, shown):
    # Show the named layers, each as (name, colour, dither pattern)
    layout = view.cellview(0).layout()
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


def save(view, png_file, width, box=None):
    # Write the picture, of the whole layout or of a box in um
    view.max_hier()
    if box is None:
        view.zoom_fit()
    else:
        view.zoom_box(box)
    view.save_image(png_file, width, width * 5 // 8)
    print("Wrote " + png_file)
