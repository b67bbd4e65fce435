# Draws the boxes of layout_boxes.tcl (die, hardened tiles, standard cells) to a small PNG for the README
# klayout -zz -rd boxes=FILE -rd out=FILE.png -rd size=640 -r scripts/layout_picture.py
import pya

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
layers = {"die": picture.layer(1, 0), "tile": picture.layer(2, 0), "cell": picture.layer(3, 0)}
die = None
with open(boxes) as handle:
    for line in handle:
        kind, *corners = line.split()
        box = pya.DBox(*(float(value) for value in corners))
        canvas.shapes(layers[kind]).insert(box)
        if kind == "die":
            die = box

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell_name = "picture"
view.add_missing_layers()

# die as a frame, tiles light, cells dark
colors = {1: (0xffffff, 0x404040, 1), 2: (0xb4c8e4, 0x2a4a7a, 0), 3: (0xc8502a, 0xc8502a, 0)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    fill, frame, pattern = colors[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.set_layer_properties(node, properties)
    node.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = int(size) if "size" in globals() else 640
view.save_image(out, width, int(width * die.height() / die.width()))
