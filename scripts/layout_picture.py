"""Draws a PNG of a placed or routed design from its DEF and the LEF views, with KLayout.

Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd lefs=A.lef,B.lef -rd out=FILE.png
       [-rd width=800]
"""

import pya

def_path = globals().get("def")
lef_paths = [path for path in lefs.split(",") if path]
width = int(globals().get("width", "800"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
