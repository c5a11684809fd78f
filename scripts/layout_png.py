# Layout picture from a shape list
# Usage: klayout -zz -r scripts/layout_png.py -rd shapes=FILE -rd png=OUT.png [-rd size=600]

import pya

size = int(globals().get("size", "600"))
colors = {
    "cluster": "#e000e0",
    "spare": "#e000e0",
    "die": "#000000",
    "bank": "#14326b",
    "sram": "#d94f1e",
    "bank_cell": "#7fa6e0",
    "top_cell": "#3a9c3a",
    "pin": "#c00000",
    "marked_net": "#000000",
}

# Read the shapes
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colors)}
with open(shapes) as handle:
    first = handle.readline().split()
    scale = 1000.0 / float(first[5])
    die = [int(float(value) * scale) for value in first[1:5]]
    top.shapes(layers["die"]).insert(pya.Path([pya.Point(die[0], die[1]), pya.Point(die[2], die[1]), pya.Point(die[2], die[3]), pya.Point(die[0], die[3]), pya.Point(die[0], die[1])], 200))
    for line in handle:
        fields = line.split()
        box = [int(float(value) * scale) for value in fields[1:5]]
        if fields[0] == "cluster":
            corners = [pya.Point(box[0], box[1]), pya.Point(box[2], box[1]), pya.Point(box[2], box[3]), pya.Point(box[0], box[3]), pya.Point(box[0], box[1])]
            top.shapes(layers["cluster"]).insert(pya.Path(corners, 1000))
        elif fields[0] == "marked_net":
            points = [pya.Point(box[0], box[1]), pya.Point(box[2], box[1]), pya.Point(box[2], box[3])]
            top.shapes(layers["marked_net"]).insert(pya.Path(points, 300))
        else:
            top.shapes(layers[fields[0]]).insert(pya.Box(*box))
print(f"read {shapes}")

# Draw bank cells and top cells filled, the rest as outlines
view = pya.LayoutView()
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, color in reversed(list(colors.items())):
    properties = pya.LayerPropertiesNode()
    properties.source_layer = list(colors).index(kind) + 1
    properties.source_datatype = 0
    properties.source_cellview = index
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0 if kind in ("bank_cell", "top_cell", "sram", "pin", "spare", "cluster", "marked_net") else 1
    properties.width = 2 if kind in ("die", "bank", "cluster") else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
width = die[2] - die[0]
height = die[3] - die[1]
view.save_image(png, size, int(size * height / width))
print(f"wrote {png}")
