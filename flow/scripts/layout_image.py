#!/usr/bin/env python3
# ---------------------------------------------------------------
# layout_image.py  PNG of a placed or routed DEF, drawn by KLayout
# ---------------------------------------------------------------
# OpenROAD's save_image writes nothing on this machine (GUI-0078), so the
# picture is drawn from the DEF with the kit's LEFs. The drawing is flat:
# each cell is its outline, macros are dark, supply wiring is left out,
# and each signal layer has a colour of its own.
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1

source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# ---------------------------------------------------------------
# Flat picture
# ---------------------------------------------------------------
# name, layer, fill colour, dither pattern (0 solid, 1 hollow)
styles = [
    ("CELL",  1, 0xc8c8c8, 0),
    ("MACRO", 2, 0x404040, 0),
    ("M2",    3, 0x1f5fd0, 0),
    ("M3",    4, 0xd03030, 0),
    ("M4",    5, 0x20a040, 0),
    ("M5",    6, 0xe08000, 0),
    ("M6",    7, 0x9040c0, 0),
    ("M7",    8, 0x00a0b0, 0),
]
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(db.LayerInfo(number, 0, name)) for name, number, _, _ in styles}

outline = source.find_layer(db.LayerInfo("OUTLINE"))
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    kind = "MACRO" if instance.cell.name.startswith("fakeram") else "CELL"
    box = instance.cell.bbox_per_layer(outline).transformed(instance.cplx_trans)
    canvas.shapes(layers[kind]).insert(box)

for name in ("M2", "M3", "M4", "M5", "M6", "M7"):
    index = source.find_layer(db.LayerInfo(name))
    if index is not None:
        canvas.shapes(layers[name]).insert(top.shapes(index))


view = lay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, number, colour, dither in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.update_content()
view.max_hier()
view.save_image(png_file, 2400, 1200)
