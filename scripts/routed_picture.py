"""Draws a PNG of the routed block from its GDS: macros, then the signal layers M2 to M7. With
-rd paths=FILE (segments from scripts/def_net_paths.py), those wires are drawn on top in red, 1.5 um wide,
which is how the clock trunk is singled out.

Run as: klayout -zz -r scripts/routed_picture.py -rd gds=FILE -rd out=FILE.png [-rd paths=FILE]
"""
import pya

# GDS layer and colour, lowest first, so that upper metals lie on top
LAYERS = [
    ((20, 0), 0x9ecae1),
    ((30, 0), 0x74c476),
    ((40, 0), 0xfd8d3c),
    ((50, 0), 0xe7298a),
    ((60, 0), 0x6a51a3),
    ((70, 0), 0x252525),
]
OUTLINE = (235, 0)

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
for (layer, datatype), colour in LAYERS:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()

# Highlighted wires, on a layer of their own above the metals
HIGHLIGHT = (1000, 0)
HIGHLIGHT_WIDTH_UM = 1.5
if "paths" in globals() and paths:
    index = layout.layer(*HIGHLIGHT)
    shapes = layout.top_cell().shapes(index)
    count = 0
    with open(paths) as segments:
        for line in segments:
            _, x1, y1, x2, y2 = line.split()
            path = pya.DPath([pya.DPoint(float(x1), float(y1)), pya.DPoint(float(x2), float(y2))],
                             HIGHLIGHT_WIDTH_UM, HIGHLIGHT_WIDTH_UM / 2, HIGHLIGHT_WIDTH_UM / 2)
            shapes.insert(path)
            count += 1
    if not count:
        raise SystemExit(f"routed_picture: no segment in {paths}")
    node = pya.LayerPropertiesNode()
    node.source = f"{HIGHLIGHT[0]}/{HIGHLIGHT[1]}@1"
    node.fill_color = 0xe31a1c
    node.frame_color = 0xe31a1c
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    print(f"highlighted {count} segments from {paths}")
view.zoom_box(box)

# Tall block: the picture keeps its shape at a width of 240 pixels
width = 240
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"wrote {out} ({width} x {height}) from {gds}")
