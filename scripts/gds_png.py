# Layout picture of a GDS file
# Usage: klayout -zz -r scripts/gds_png.py -rd gds=FILE -rd lyp=FILE -rd png=OUT.png [-rd size=600]

import pya

size = int(globals().get("size", "600"))

# Load the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()

# Show the signal layers M2 to M7 only, without text, pins or the power mesh above them
shown = {"M2", "M3", "M4", "M5", "M6", "M7"}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    words = props.name.split()
    props.visible = len(words) >= 2 and words[-2] in shown and words[-1] == "drawing"
    view.set_layer_properties(layer, props)
    layer.next()

# Save the picture with the height to width ratio of the die
box = view.active_cellview().cell.dbbox()
width = size
height = int(round(size * box.height() / box.width()))
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height})")
