# Renders a GDS to PNG for the README: the routing metals M2 to M7 only, since the implant and well layers
# cover every cell
# klayout -zz -rd gds=FILE.gds -rd out=FILE.png -rd width=1200 -rd height=850 [-rd hide=70] -r scripts/gds_picture.py
import pya

metals = {20: 0x9f9f9f, 30: 0x3c78d8, 40: 0x6aa84f, 50: 0xe69138, 60: 0xa64d79, 70: 0xcc0000}

hidden = {int(layer) for layer in globals().get("hide", "").split(",") if layer}
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    shown = properties.source_datatype == 0 and properties.source_layer not in hidden
    color = metals.get(properties.source_layer) if shown else None
    properties.visible = color is not None
    if color is not None:
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
    view.set_layer_properties(node, properties)
    node.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(out, int(width), int(height))
print("gds_picture: wrote", out)
