import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
def_file, tile_lef, image = (os.path.abspath(path) for path in sys.argv[1:4])

# LAYOUT
# KLayout looks for LEF files relative to the DEF's folder, so every path is made absolute.
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = (
    [platform + "asap7_tech_1x_201209.lef"]
    + [platform + f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    + [platform + "fakeram_256x64.lef", tile_lef]
)
options.lefdef_config.produce_special_routing = False

# PICTURE
view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1600, 1030)
