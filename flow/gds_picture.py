# Routed layout picture from the GDS

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.load_layer_props(lyp)

# Show the signal metals and the macros' outlines, and leave the cells' inner layers out
shown = {20, 30, 40, 50, 60, 70, 100}
layout = view.cellview(index).layout()
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
    props.visible = info is not None and info.layer in shown and info.datatype == 0
    view.set_layer_properties(node, props)
    node.next()
view.zoom_fit()
view.save_image(png, 1600, 820)
print(f"picture: wrote {png}")
