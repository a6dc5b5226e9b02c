# Layout picture by unit, drawn with KLayout from scripts/layout_boxes.tcl output
import os

import pya

COLOURS = {
    "macro": 0x9a9a9a,
    "u_predictor": 0x3b6fb6,
    "u_mapper": 0x7fb3e0,
    "u_neighbourhood": 0x2e9e6b,
    "u_core": 0xe0a030,
    "u_rate_estimate": 0xc04040,
    "u_rate_control": 0xe07070,
    "u_regfile": 0x8e5cb8,
    "u_bypass": 0x202020,
    "clock_gate": 0xd02020,
    "clock_tree": 0x1040c0,
    "clock_leaf": 0x20a040,
    "clock_pad": 0xe0a000,
    "top": 0xd0d0d0,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pqr")
layers = {}
with open(os.environ["PQR_BOXES"]) as boxes:
    for line in boxes:
        unit, *corners = line.split()
        x0, y0, x1, y1 = (int(value) for value in corners)
        if unit == "die":
            die = pya.Box(x0, y0, x1, y1)
            continue
        unit = unit if unit in COLOURS else "top"
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(pya.Box(x0, y0, x1, y1))
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(pya.Path([die.p1, pya.Point(die.left, die.top), die.p2,
                                     pya.Point(die.right, die.bottom), die.p1], 2000))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "pqr"
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    name = properties.source.split("@")[0].split(" ")[0]
    unit = next((key for key in COLOURS if key == properties.source_name), None)
    colour = COLOURS.get(properties.source_name or "", 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PQR_PNG"], 900, 620)
