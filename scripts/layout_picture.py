"""Draws a small PNG of a placed block, registers coloured by unit, from scripts/layout_boxes.tcl's list.

Run as: klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd out=FILE.png
"""
import os
import tempfile

import pya

COLOURS = {
    "macro": 0x606060,
    "u_ingest_refa": 0x1f77b4, "u_ingest_test": 0x17becf, "u_ingest_refb": 0x9467bd,
    "u_moments_a": 0x2ca02c, "u_moments_b": 0x98df8a,
    "u_row_fetch_a": 0xd62728, "u_row_fetch_b": 0xff9896,
    "g_lane": 0xff7f0e, "u_arbitration": 0x8c564b, "u_result_fifo": 0xe377c2,
    "u_solver_a": 0xbcbd22, "u_solver_b": 0xdbdb8d, "u_sum_store": 0x7f7f7f,
    "u_control": 0x000000, "clock": 0xff0000,
}
OTHER = 0xd9d9d9

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("dce")
layers = {}
die = None
with open(boxes) as listing:
    for line in listing:
        unit, *corners = line.split()
        box = pya.DBox(*map(float, corners))
        if unit == "die":
            die = box
            unit = "outline"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(box)


scratch = os.path.join(tempfile.mkdtemp(), "boxes.oas")
layout.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Logic grey, registers by unit, macros dark
names = {layers[unit] + 1: unit for unit in layers}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    unit = names.get(node.source_layer, "other")
    colour = COLOURS.get(unit, OTHER)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.visible = unit != "outline"
    view.set_layer_properties(iterator, node)
    iterator.next()
view.zoom_box(die)

# Tall block: the picture keeps its shape at a width of 160 pixels
width = 160
height = int(width * die.height() / die.width())
view.save_image(out, width, height)
print(f"wrote {out} ({width} x {height}) from {boxes}")
