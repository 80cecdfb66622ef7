# Picture of the spares that a metal-only change used and their new wires

import re
import sys
import klayout.db as db
import klayout.lay as lay

gds, definition, rewire, png = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 640
margin = 15.0

# read the used spares and the touched nets from the stage's report
used, touched = [], []
with open(rewire) as handle:
    for line in handle:
        if line.startswith("spares used"):
            used = [name.strip() for name in line.split(":", 1)[1].split(",") if name.strip()]
        elif line.startswith("nets touched"):
            touched = [name.strip() for name in line.split(":", 1)[1].split(",") if name.strip()]
if not used or not touched:
    sys.exit(f"eco_picture: FAIL, no used spares or touched nets in {rewire}")

# read their places and wires from the DEF
places, wires = {}, []
units = 1000.0
section = None
with open(definition) as handle:
    text = handle.read()
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if match:
    units = float(match.group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
for name, x, y in re.findall(r"-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components):
    if name in used:
        places[name] = (int(x) / units, int(y) / units)
nets = text[text.index("\nNETS"):text.index("END NETS")]
for block in nets.split("\n    - ")[1:]:
    name = block.split()[0]
    if name not in touched:
        continue
    for segment in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        last = None
        for x, y in points:
            point = (float(x) / units if x != "*" else last[0], float(y) / units if y != "*" else last[1])
            if last is not None and "RECT" not in segment:
                wires.append((last, point))
            last = point
missing = [name for name in used if name not in places]
if missing or not wires:
    sys.exit(f"eco_picture: FAIL, no place for {missing} or no wires of the touched nets in {definition}")
print(f"eco_picture: {len(places)} spares and {len(wires)} wire segments of {len(touched)} nets")

# draw them on a layer of their own over the layout
view = lay.LayoutView()
view.load_layout(gds, False)
view.max_hier()
layout = view.active_cellview().layout()
top = layout.top_cell()
wire_layer = layout.layer(db.LayerInfo(1000, 0, "new wires"))
cell_layer = layout.layer(db.LayerInfo(1001, 0, "used spares"))
for start, end in wires:
    box = db.DBox(min(start[0], end[0]) - 0.6, min(start[1], end[1]) - 0.6,
                  max(start[0], end[0]) + 0.6, max(start[1], end[1]) + 0.6)
    top.shapes(wire_layer).insert(box)
for x, y in places.values():
    top.shapes(cell_layer).insert(db.DBox(x - 1.5, y - 1.5, x + 6.0, y + 5.3))
view.add_missing_layers()
for node in view.each_layer():
    source, datatype = node.source_layer, node.source_datatype
    if source == 1000:
        node.fill_color = node.frame_color = 0xE8202A
        node.dither_pattern = 0
    elif source == 1001:
        node.fill_color = node.frame_color = 0x1F4E8C
        node.dither_pattern = 0
    elif source == 1 and datatype == 0:
        node.fill_color = node.frame_color = 0xD0D0D0
        node.dither_pattern = 0
    else:
        node.visible = False

# frame the register cluster and the used spares within 100 um of it, with
# the new wires around them
anchor = [point for name, point in places.items() if re.match(r"spare_r", name)] or list(places.values())
cluster = [point for point in places.values()
           if min(abs(point[0] - x) + abs(point[1] - y) for x, y in anchor) <= 100.0]
left = min(x for x, y in cluster) - margin
bottom = min(y for x, y in cluster) - margin
right = max(x for x, y in cluster) + margin
top_edge = max(y for x, y in cluster) + margin
view.zoom_box(db.DBox(left, bottom, right, top_edge))
height = int(width * (top_edge - bottom) / (right - left))
view.save_image(png, width, max(height, 200))
print(f"eco_picture: wrote {png}, {right - left:.0f} x {top_edge - bottom:.0f} um around {len(cluster)} spares")
