import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
def_file, tile_lef, cells_file, image = (os.path.abspath(path) for path in sys.argv[1:5])

# LAYOUT
# KLayout looks for LEF files relative to the DEF's folder, so every path is made absolute.
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [platform + "asap7_tech_1x_201209.lef"]
    + [platform + f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    + [platform + "fakeram_256x64.lef", tile_lef]
)
options.lefdef_config.produce_special_routing = False
view = lay.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# MARKED CELLS
# Result port cells, request port cells and the two streams' pins each go on a layer of their own.
colours = {"result": 0xFF3030, "request": 0x30C0FF, "pin": 0xFFFF00}
layers = {kind: layout.layer(1000 + index, 0) for index, kind in enumerate(colours)}
counts = dict.fromkeys(colours, 0)
with open(cells_file) as stream:
    for line in stream:
        kind, name, x0, y0, x1, y1 = line.split()
        box = db.DBox(float(x0), float(y0), float(x1), float(y1))
        if kind == "pin":
            box = box.enlarged(1.5, 1.5)
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
if not counts["result"] or not counts["request"] or not counts["pin"]:
    sys.exit(f"port picture: nothing to mark in {cells_file} ({counts})")
view.add_missing_layers()
for properties in view.each_layer():
    for kind, layer in layers.items():
        if properties.source_layer == 1000 + list(colours).index(kind):
            properties.fill_color = colours[kind]
            properties.frame_color = colours[kind]
            properties.dither_pattern = 0

# PICTURE
# The south-west of the die: the spine's western half, where the result pins enter, down to the south edge at the
# middle, where the request pins enter.
view.max_hier()
die = layout.top_cell().dbbox()
view.zoom_box(db.DBox(die.left, die.bottom, die.left + 0.58 * die.width(), die.bottom + 0.68 * die.height()))
view.save_image(image, 1600, 1220)
print(f"port picture: {counts['result']} result cells, {counts['request']} request cells, {counts['pin']} pin shapes")
