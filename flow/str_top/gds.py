# Top GDS merge

import re
import sys
import klayout.db as db

# The SRAM layouts carry empty placeholder cells of their bit kit.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_")

# read the views that the route stage listed
maps = []
lefs = []
layouts = []
with open(cells) as listing:
    for line in listing:
        kind, path = line.split()
        {"map": maps, "lef": lefs, "gds": layouts}[kind].append(path)
print(f"gds: {len(lefs)} LEF files, {len(layouts)} layouts, the lane's among them")

# read the routed DEF with every macro and lane taken from its GDS
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = maps[0]
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = layouts
layout = db.Layout()
layout.read(routed_def, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {layout.cells()} cells")

# every placed cell must have a layout, apart from the SRAMs' empty fillers
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not ALLOWED_EMPTY.match(cell.name):
        empty.append(cell.name)
if empty:
    print(f"gds: {len(empty)} cells without a layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# the four lanes must come from the lane's own layout, with its routing
lane = layout.cell(lane_name)
if lane is None:
    print(f"gds: no cell {lane_name}")
    sys.exit(1)
copies = sum(1 for instance in top.each_inst() if instance.cell_index == lane.cell_index())
lane_cells = len(list(lane.each_child_cell()))
print(f"gds: {copies} copies of {lane_name}, which calls {lane_cells} cells")
if copies != int(lane_count) or lane_cells == 0:
    print(f"gds: expected {lane_count} copies of a routed {lane_name}")
    sys.exit(1)

# pins and their names must reach the GDS for the chip's wires and for LVS
pin_shapes = 0
labels = 0
for info in layout.layer_infos():
    shapes = top.shapes(layout.layer(info))
    if info.datatype == 2:
        pin_shapes += shapes.size()
    if info.datatype == 25:
        labels += shapes.size()
print(f"gds: {pin_shapes} pin shapes, {labels} pin labels in {top.name}")
if pin_shapes == 0 or labels == 0:
    print("gds: the top cell has no pins")
    sys.exit(1)

layout.write(output)
print(f"gds: wrote {output}")
