"""Layout picture: a small PNG of a placed or routed DEF, drawn by KLayout from the kit's LEFs."""

import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    path for path in glob.glob(os.path.join(platform, "lef", "*.lef")) if "tech" not in path)
lefdef.macro_resolution_mode = 1
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_view = view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
view.zoom_fit()
view.save_image(png_file, 900, 650)
print(f"wrote {png_file}")
