# Routed layout picture from the GDS

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.load_layer_props(lyp)

# Show the signal metals and the macros' outlines, and leave the cells' inner layers out
colours = {20: 0x3060d0, 30: 0xd03030, 40: 0x30a030, 50: 0xe08020, 60: 0x8040c0, 70: 0x806040}
layout = view.cellview(index).layout()
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    props.visible = info is not None and info.layer in colours and info.datatype == 0
    if props.visible:
        props.fill_color = colours[info.layer]
        props.frame_color = colours[info.layer]
        props.dither_pattern = 0
    view.set_layer_properties(node, props)
    node.next()
view.zoom_fit()
view.save_image(png, 1600, 820)
print(f"picture: wrote {png}")
