#!/usr/bin/env python3
"""Draw the cells that eco_picture.tcl lists around the ECO's cells into a PNG."""
import sys

import klayout.db as db
import klayout.lay as lay

shapes, picture = sys.argv[1:3]
colours = {"base": (0xc8c8c8, True), "removed": (0x2060d0, False), "added": (0xd03030, True)}
margin = 20000

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours)}
changed = db.Box()
boxes = []
for line in open(shapes):
    kind, *corners = line.split()[:5]
    box = db.Box(*map(int, corners))
    boxes.append((kind, box))
    if kind != "base":
        changed += box
if changed.empty():
    sys.exit("eco_picture: no added or removed cell")
window = changed.enlarged(margin, margin)
for kind, box in boxes:
    if box.overlaps(window):
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for number, (kind, (colour, filled)) in enumerate(colours.items()):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(db.DBox(window.left / 1000, window.bottom / 1000, window.right / 1000, window.top / 1000))
height = 1000
view.save_image(picture, max(400, int(height * window.width() / window.height())), height)
