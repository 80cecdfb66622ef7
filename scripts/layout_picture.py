# Layout picture of a GDS

import sys
import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 640

# load the layout and show every layer down to the cells' insides
view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()

# take the kit's layer colours, and show routing up to Metal5 only, so that
# the top's power stripes do not hide the cells
properties = sys.argv[4] if len(sys.argv) > 4 else ""
if properties:
    view.load_layer_props(properties)
shown = {8, 10, 30, 50, 67}
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    layer.visible = layer.source_layer in shown
    view.set_layer_properties(node, layer)
    node.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# keep the die's aspect ratio
box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
print(f"layout_picture: {gds} ({box.width():.0f} x {box.height():.0f} um) into {png}, {width} x {height}")
view.save_image(png, width, height)
