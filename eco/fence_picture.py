import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, report, image = (os.path.abspath(path) for path in sys.argv[1:4])
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200

# ECO CELLS
# Each cell of the fence ECO, from the stage's report, becomes a square 3 um wide on a layer of its own.
cells = []
for line in open(report):
    match = re.match(r"eco: cell (\S+) (\S+) at ([\d.]+) ([\d.]+)", line)
    if match:
        cells.append((float(match.group(3)), float(match.group(4))))
if not cells:
    sys.exit(f"fence picture: {report} lists no ECO cell")

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.environ["FLOW_HOME"] + "/platforms/asap7/KLayout/asap7.lyp")
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marks = layout.layer(db.LayerInfo(999, 0, "fence"))
for x, y in cells:
    top.shapes(marks).insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))

# PICTURE
# M4 to M7 in pale colours give the tiles and the spine; the marks are drawn solid on top.
shown = ["M4", "M5", "M6", "M7"]
palette = [0xc6dbef, 0xc7e9c0, 0xfdd0a2, 0xdadaeb]
view.max_hier()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    words = node.name.split()
    node.visible = len(words) > 4 and words[3] in shown and words[4] == "drawing"
    if node.visible:
        colour = palette[shown.index(words[3])]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1
    properties.next()
mark_node = lay.LayerPropertiesNode()
mark_node.source = "999/0@1"
mark_node.fill_color = 0xd62728
mark_node.frame_color = 0xd62728
mark_node.dither_pattern = 0
view.insert_layer(view.end_layers(), mark_node)
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
box = top.dbbox()
view.zoom_box(box)
view.save_image(image, width, int(width * box.height() / box.width()))
print(f"fence picture: {len(cells)} ECO cells marked in {image}")
