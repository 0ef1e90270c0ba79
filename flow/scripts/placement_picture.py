#!/usr/bin/env python3
"""Draw the shapes that save_picture.tcl lists into a PNG."""
import sys

import klayout.db as db
import klayout.lay as lay

shapes, picture = sys.argv[1:3]
colours = {
    "die": (0x404040, False), "met4": (0x6090c0, True), "met5": (0xb080c0, True),
    "macro": (0x909090, True), "logic": (0x3c8c3c, True), "flop": (0x2070d0, True),
    "buffer": (0xd0a020, True), "gate": (0xd03030, True), "pin": (0xff4040, True),
    "spare": (0xff00ff, True), "used": (0x000000, True),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours)}
for line in open(shapes):
    kind, *corners = line.split()
    top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, (kind, (colour, filled)) in enumerate(colours.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.bbox()
height = 1600
width = max(400, int(height * box.width() / box.height()))
view.save_image(picture, width, height)
