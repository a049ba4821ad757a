# Picture of the routed partition

import os

import pya

# gds and out come from klayout's -rd options
styles = {
    (10, 0): (0x40a040, "Metal2"),
    (30, 0): (0x4040d0, "Metal3"),
    (50, 0): (0xc0c040, "Metal4"),
    (67, 0): (0xb070c0, "Metal5"),
    (126, 0): (0x60a0e0, "TopMetal1"),
}

# Load the layout and show the signal and grid layers only
view = pya.LayoutView()
view.load_layout(os.path.abspath(gds), True)
layout = view.active_cellview().layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key not in styles:
        continue
    colour, label = styles[key]
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.name = label
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 9
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1000, 1000)
print(f"picture: {out}")
