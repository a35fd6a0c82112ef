import re

import pya

changed = set(open(nets_file).read().split())
used = {line.split()[1] for line in open(edits_file) if line.split()[:1] == ["use"]}

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_routing = True
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1000/0)"
options.lefdef_config.instance_property_name = "name"
options.lefdef_config.net_property_name = "net"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# OUTLINES
# Cells give way to their outlines on the top cell: the used spares apart, the other spares framed by
# island, fill left out
layers = {name: layout.layer(pya.LayerInfo(1000 + index, 0, name))
          for index, name in enumerate(("OUTLINE", "MACROS", "CELLS", "SPARES", "USED", "ISLANDS", "ROUTES"))}
fill_cells = set(fills.split())
macro_width = round(100 / layout.dbu)
island_pattern = re.compile(r"spare_([A-Za-z0-9]+)_")
islands = {}
for inst in top.each_inst():
    box = inst.cell.bbox_per_layer(layers["OUTLINE"])
    if box.empty() or inst.cell.name in fill_cells:
        continue
    box = box.transformed(inst.trans)
    name = str(inst.property("name"))
    island = island_pattern.match(name)
    if name in used:
        kind = "USED"
    elif island:
        kind = "SPARES"
    elif box.width() > macro_width:
        kind = "MACROS"
    else:
        kind = "CELLS"
    if island:
        islands[island.group(1)] = islands.get(island.group(1), pya.Box()) + box
    top.shapes(layers[kind]).insert(box)
top.clear_insts()
view.max_hier_levels = 1

# ROUTES
# The changed nets' wires and vias go onto one layer, and every other route is dropped
drawn = 0
for index in layout.layer_indexes():
    if index in layers.values():
        continue
    shapes = top.shapes(index)
    for shape in shapes.each():
        if str(shape.property("net")) in changed:
            top.shapes(layers["ROUTES"]).insert(shape.bbox())
            drawn += 1
    shapes.clear()
print(f"route shapes {drawn} of {len(changed)} nets, used spares {len(used)}")
if not drawn:
    raise RuntimeError(f"{def_file} holds no route of the nets in {nets_file}")

# VIEW
# The south strip, where the top's logic and islands lie
left, low, right, high = (float(value) for value in window.split())
height = round(int(width) * (high - low) / (right - left))
margin = round(6 * (right - left) / int(width) / layout.dbu)
for box in islands.values():
    top.shapes(layers["ISLANDS"]).insert(box.enlarged(margin, margin))
styles = {
    "OUTLINE": (0x000000, 1, 1),
    "MACROS": (0x808080, 5, 1),
    "CELLS": (0xd8d8d8, 0, 1),
    "SPARES": (0x9090d0, 0, 1),
    "ISLANDS": (0x4040a0, 1, 2),
    "ROUTES": (0xe06000, 0, 2),
    "USED": (0xd01010, 0, 3),
}
view.clear_layers()
for name, (color, dither, line_width) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0"
    node.fill_color = node.frame_color = color
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(pya.DBox(left, low, right, high))
view.save_image(image, int(width), height)
