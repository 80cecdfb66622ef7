# Layout picture of a GDS

import sys
import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

# fill and frame colours of the floorplan
CHANNEL = (0xE8892B, 0xE8892B)
REGION = (0xE2F0D9, 0x3C7A2E)
PARTITION = (0xDCE8F5, 0x1F4E8C)
CELLS = 0x6E6E6E
MACROS = {
    "RM_IHPSG13_1P_256x48": (0x8E6BBF, 0x4B2C7A, "delay line"),
    "RM_IHPSG13_1P_256x64": (0xD9534F, 0x8A1F1C, "tap store"),
    "RM_IHPSG13_2P_256x32": (0x2E9C8F, 0x145A52, "reorder bank"),
}
OTHER_MACRO = (0x666666, 0x333333, "macro")
SOLID, DOTTED = 0, 2

view = lay.LayoutView()
view.load_layout(gds, False)
view.max_hier()
layout = view.active_cellview().layout()
top = layout.top_cell()
die = top.dbbox()
print(f"layout_picture: {gds}, {top.name} of {die.width():.0f} x {die.height():.0f} um")

# Find the partitions, the large blocks placed in the top. The kit's SRAMs
# are not leaf cells in its GDS, and on a smaller die a reorder bank passes
# the size bar, so they are left out by name.
partitions = sorted((inst.dbbox() for inst in top.each_inst()
                     if not inst.cell.is_leaf() and not inst.cell.name.startswith("RM_")
                     and inst.dbbox().area() > 0.01 * die.area()),
                    key=lambda box: box.left)

# Find the macros at every level. A leaf cell larger than 20 um both ways
# counts as a macro even without the kit's SRAM prefix.
found = {}


def macros_in(cell):
    if cell.cell_index() not in found:
        boxes = []
        for inst in cell.each_inst():
            child = inst.cell
            box = inst.dbbox()
            if child.name.startswith("RM_") or (child.is_leaf() and box.height() > 20.0 and box.width() > 20.0):
                boxes.append((child.name, box))
            elif not child.is_leaf():
                boxes.extend((name, inner.transformed(inst.dcplx_trans)) for name, inner in macros_in(child))
        found[cell.cell_index()] = boxes
    return found[cell.cell_index()]


def style_of(cell_name):
    for prefix, style in MACROS.items():
        if cell_name.startswith(prefix):
            return style
    return OTHER_MACRO


macros = macros_in(top)
print(f"layout_picture: {len(partitions)} partitions, {len(macros)} macros")
if not partitions or not macros:
    sys.exit("layout_picture: FAIL, no partition or macro found")

# Take the channel from the gaps between neighbouring partitions. The top
# region lies above the partitions' row, one channel in from the die edge.
gaps = [right.left - left.right for left, right in zip(partitions, partitions[1:]) if right.left > left.right]
channel = min(gaps) if gaps else partitions[0].left - die.left
row_top = max(box.top for box in partitions)
region = db.DBox(die.left + channel, row_top + channel, die.right - channel, die.top - channel)
print(f"layout_picture: narrowest channel {channel:.2f} um, top region {region.width():.0f} x {region.height():.0f} um")


# draw the floorplan on layers of its own
def add_layer(number, name, fill, frame, pattern, line_width, boxes):
    index = layout.layer(db.LayerInfo(number, 0, name))
    for box in boxes:
        top.shapes(index).insert(box)
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.name = name
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = line_width
    return node


# The die is filled in the channel colour first, so that the channels show
# where the top region and the partitions leave it uncovered
below = [
    add_layer(1001, "channels", *CHANNEL, SOLID, 0, [die]),
    add_layer(1002, "top region", *REGION, SOLID, 1, [region]),
    add_layer(1003, "partitions", *PARTITION, SOLID, 1, partitions),
]
above = []
for number, style in enumerate(list(MACROS.values()) + [OTHER_MACRO], 1010):
    boxes = [box for name, box in macros if style_of(name) is style]
    if boxes:
        above.append(add_layer(number, style[2], style[0], style[1], SOLID, 2, boxes))

# show the cells' diffusion between the fills and the macros, and hide
# every other layer of the kit
cells = lay.LayerPropertiesNode()
cells.source = "1/0@1"
cells.name = "cells"
cells.fill_color = CELLS
cells.frame_color = CELLS
cells.dither_pattern = DOTTED
cells.width = 0

view.clear_layers()
for node in below + [cells] + above:
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(die.enlarged(channel, channel))

height = max(1, int(width * (die.height() + 2 * channel) / (die.width() + 2 * channel)))
print(f"layout_picture: {png}, {width} x {height}")
view.save_image(png, width, height)
