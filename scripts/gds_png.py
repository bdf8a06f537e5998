import sys

import klayout.db as db
import klayout.lay as lay

# Usage: gds_png.py GDS LYP PNG
gds_path, lyp_path, png_path = sys.argv[1:4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.load_layer_props(lyp_path)
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1200, 620)
