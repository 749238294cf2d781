import os
import sys

import klayout.db as db
import klayout.lay as lay

# Cells are shown by their threshold implant, macros by their M4 obstruction, and the
# grid by its M9 straps.
STYLE = {
    "LVTN.OBS": ("#3a9d3a", 0),
    "RVTN.OBS": ("#3a6fd0", 0),
    "SLVTN.OBS": ("#d03a3a", 0),
    "M4.OBS": ("#808080", 0),
    "M4.PIN": ("#202020", 0),
    "M5.PIN": ("#202020", 0),
    "M9": ("#e0b040", 1),
    "OUTLINE": ("#000000", 1),
}

# With a marks file (x y kind per line, um), cells turn grey and each mark is drawn as a square
# of 1.6 um around its point: flops in red, gates in black.
MARK_STYLE = {"MARK_FLOP": "#e01010", "MARK_GATE": "#000000"}
GREY = "#c8c8c8"

arguments = sys.argv[1:]
marks = None
if arguments[0] == "--marks":
    marks, arguments = arguments[1], arguments[2:]
definition, image, *lefs = arguments
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = False

view = lay.LayoutView()
view.load_layout(definition, options, "", True)
view.max_hier()
view.set_config("background-color", "#ffffff")
layout = view.cellview(0).layout()
if marks:
    top = view.cellview(0).cell
    half = int(0.8 / layout.dbu)
    for line in open(marks).read().splitlines():
        x, y, kind = line.split()
        layer = layout.layer(db.LayerInfo("MARK_FLOP" if kind == "flop" else "MARK_GATE"))
        cx, cy = int(float(x) / layout.dbu), int(float(y) / layout.dbu)
        top.shapes(layer).insert(db.Box(cx - half, cy - half, cx + half, cy + half))
    view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    name = layout.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
    style = STYLE.get(name)
    if marks and name in MARK_STYLE:
        style = (MARK_STYLE[name], 0)
    elif marks and name.endswith("VTN.OBS"):
        style = (GREY, 0)
    properties.visible = style is not None
    if style:
        properties.fill_color = properties.frame_color = int(style[0][1:], 16)
        properties.dither_pattern = 1 if style[1] else 0
        properties.transparent = bool(style[1])
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(image, 800, 520)
