import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + [
    platform + f"/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")
]
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_file, 1000, 1000)
