import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1000/0)"
options.lefdef_config.instance_property_name = "name"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# OUTLINES
# Each placed cell gives way to its outline on the top cell, macros apart from standard cells.
# The trunk's buffers are drawn 6 um larger all round, so that they show at this scale.
outline = layout.layer(pya.LayerInfo(1000, 0, "OUTLINE"))
cells = layout.layer(pya.LayerInfo(1001, 0, "CELLS"))
macros = layout.layer(pya.LayerInfo(1002, 0, "MACROS"))
trunk_cells = layout.layer(pya.LayerInfo(1003, 0, "TRUNK_CELLS"))
macro_width = round(100 / layout.dbu)
for inst in top.each_inst():
    box = inst.cell.bbox_per_layer(outline)
    if box.empty():
        continue
    box = box.transformed(inst.trans)
    name = str(inst.property("name") or "")
    if name.startswith("trunk_"):
        top.shapes(trunk_cells).insert(box.enlarged(round(6 / layout.dbu)))
    else:
        top.shapes(macros if box.width() > macro_width else cells).insert(box)
top.clear_insts()

# TRUNK GUIDES
# The global router's guides of every trunk net, in the file's database units. The taps' nets,
# which lead into the leaf trees, are drawn apart from the trunk itself.
guide_layers = {
    "Metal5": layout.layer(pya.LayerInfo(1010, 0, "TRUNK_METAL5")),
    "TopMetal1": layout.layer(pya.LayerInfo(1011, 0, "TRUNK_TOPMETAL1")),
}
lower = layout.layer(pya.LayerInfo(1012, 0, "TRUNK_LOWER"))
taps = layout.layer(pya.LayerInfo(1013, 0, "TAPS"))
net = None
with open(guide_file) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5 and net and net.startswith("trunk_"):
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            box = pya.Box(x0, y0, x1, y1)
            layer = taps if net.startswith("trunk_tap_") else guide_layers.get(fields[4], lower)
            top.shapes(layer).insert(box)
view.max_hier_levels = 1
view.add_missing_layers()

# LAYERS
styles = {
    "OUTLINE": (0x000000, 1),
    "MACROS": (0xc0c0c0, 5),
    "CELLS": (0x90b0e0, 0),
    "TRUNK_LOWER": (0x40a040, 0),
    "TRUNK_METAL5": (0xd02020, 0),
    "TRUNK_TOPMETAL1": (0x2020d0, 0),
    "TAPS": (0xf0a000, 0),
    "TRUNK_CELLS": (0x000000, 0),
}
for layer in view.each_layer():
    style = styles.get(layer.source_name)
    layer.visible = style is not None
    if style:
        layer.fill_color, layer.dither_pattern = style
        layer.frame_color = style[0]
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, int(width), int(width) // 4)
