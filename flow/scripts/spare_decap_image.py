import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE (1000/0)"
options.lefdef_config.instance_property_name = "name"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# OUTLINES
# Each placed cell gives way to its outline on the top cell, in one layer for each class. Fill cells
# are left out, and the cells of a spare island are framed together.
layers = {name: layout.layer(pya.LayerInfo(1000 + index, 0, name))
          for index, name in enumerate(("OUTLINE", "MACROS", "CELLS", "DECAPS", "SPARES", "ISLANDS"))}
decap_cells = set(decaps.split())
fill_cells = set(fills.split())
macro_width = round(100 / layout.dbu)
island_pattern = re.compile(r"spare_([A-Za-z0-9]+)_")
islands = {}
counts = dict.fromkeys(("MACROS", "CELLS", "DECAPS", "SPARES"), 0)
for inst in top.each_inst():
    box = inst.cell.bbox_per_layer(layers["OUTLINE"])
    if box.empty() or inst.cell.name in fill_cells:
        continue
    box = box.transformed(inst.trans)
    island = island_pattern.match(str(inst.property("name")))
    if island:
        kind = "SPARES"
        islands[island.group(1)] = islands.get(island.group(1), pya.Box()) + box
    elif inst.cell.name in decap_cells:
        kind = "DECAPS"
    elif box.width() > macro_width:
        kind = "MACROS"
    else:
        kind = "CELLS"
    top.shapes(layers[kind]).insert(box)
    counts[kind] += 1
top.clear_insts()
view.max_hier_levels = 1
print(" ".join(f"{kind.lower()} {count}" for kind, count in counts.items()) + f" islands {len(islands)}")
if not counts["SPARES"] or not counts["DECAPS"]:
    raise RuntimeError(f"{def_file} holds no spare cells (spare_*) or no decap cells ({decaps})")

# The frames stand 8 pixels clear of each island, so that an island reads at any size
die = top.bbox_per_layer(layers["OUTLINE"])
height = round(int(width) * die.height() / die.width())
margin = round(8 * die.width() / int(width))
for box in islands.values():
    top.shapes(layers["ISLANDS"]).insert(box.enlarged(margin, margin))

# LAYERS
# The cells other than spares and decaps are dimmed, and the island frames are drawn over everything
styles = {
    "OUTLINE": (0x000000, 1, 1),
    "MACROS": (0x808080, 5, 1),
    "CELLS": (0xc8c8c8, 0, 1),
    "DECAPS": (0x60b860, 0, 1),
    "SPARES": (0xd01010, 0, 1),
    "ISLANDS": (0xd01010, 1, 3),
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
view.zoom_fit()
view.save_image(image, int(width), height)
