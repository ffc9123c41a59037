"""Writes a PNG of a GDS with the kit's layer colours: gds_picture.py GDS OUT.png WIDTH LYP"""

import sys

import klayout.db as db
import klayout.lay as lay

gds, out, width, layer_file = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()

box = view.cellview(index).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
