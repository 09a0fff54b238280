#!/usr/bin/env python3
# ---------------------------------------------------------------
# layout_image.py  PNG of a placed DEF, drawn by KLayout
# ---------------------------------------------------------------
# OpenROAD's save_image writes nothing on this machine (GUI-0078), so the
# picture is drawn from the DEF with the kit's LEFs.
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(png_file, 2000, 1000)
