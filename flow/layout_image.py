# ==========================================================================
# layout_image.py -- PNG picture of a placed DEF with KLayout
# ==========================================================================

import sys
import tempfile

from klayout import db, lay

image, def_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Die, macros and cells on layers of their own. The supply straps are left
# out, since at the top their pitch would hide the cells.
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
layers = {
    "die": picture.layer(1, 0),
    "cells": picture.layer(2, 0),
    "macros": picture.layer(3, 0),
}
canvas.shapes(layers["die"]).insert(db.Box(top.bbox()))

# Anything above 50 um2 is an SRAM or a partition.
macro_area = 50.0 / (layout.dbu * layout.dbu)
for inst in top.each_inst():
    # Taps, end caps, fillers and the grid's vias would hide the cells: on
    # a filled database every row would be drawn full.
    if inst.cell.name.upper().startswith(("TAPCELL", "VIA", "FILLER")):
        continue
    box = inst.bbox()
    kind = "macros" if box.area() > macro_area else "cells"
    canvas.shapes(layers[kind]).insert(box)

with tempfile.NamedTemporaryFile(suffix=".gds") as file:
    picture.write(file.name)
    view = lay.LayoutView()
    view.load_layout(file.name, True)
    view.add_missing_layers()
    view.max_hier()
    view.set_config("text-visible", "false")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    colours = {1: 0x000000, 2: 0x4a7fc1, 3: 0xd98c2b}
    for node in view.each_layer():
        colour = colours.get(node.source_layer, 0x000000)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if node.source_layer == 1 else 0
        node.transparent = node.source_layer == 4
    view.zoom_fit()
    view.save_image(image, 1000, int(1000 * top.bbox().height() / top.bbox().width()))
