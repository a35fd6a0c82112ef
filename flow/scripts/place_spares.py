import math
import os
import pathlib
import re
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()


def library_fanout(cell):
    for name in os.environ["SLOW_LIBS"].split():
        text = pathlib.Path(name).read_text()
        if re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)", text):
            found = re.search(r"default_max_fanout\s*:\s*([0-9.]+)", text)
            if found is None:
                sys.exit(f"no default_max_fanout in {name}")
            return int(float(found.group(1)))
    sys.exit(f"no library defines {cell}")


def find_master(name):
    master = db.findMaster(name)
    if master is None:
        sys.exit(f"no cell {name} in the libraries")
    return master


# MIX
# Each entry is kind:cell:count, and every island gets the whole mix
mix = []
for entry in os.environ["SPARE_MIX"].split():
    kind, cell, count = entry.split(":")
    mix += [(kind, find_master(cell))] * int(count)
high_cell, high_port = os.environ["TIEHI_CELL_AND_PORT"].split()
low_cell, low_port = os.environ["TIELO_CELL_AND_PORT"].split()
high_master = find_master(high_cell)
low_master = find_master(low_cell)
fanout = min(library_fanout(high_cell), library_fanout(low_cell))
island_width = round(float(os.environ["SPARE_ISLAND_WIDTH"]) * dbu)

clock_port = block.findBTerm(os.environ["CLOCK_PORT"])
if clock_port is None or clock_port.getNet() is None:
    sys.exit(f"no connected clock port {os.environ['CLOCK_PORT']}")
clock_net = clock_port.getNet()

supplies = {}
for net in block.getNets():
    if net.isSpecial() and net.getSigType() in ("POWER", "GROUND"):
        if net.getSigType() in supplies:
            sys.exit(f"two {net.getSigType().lower()} nets, {supplies[net.getSigType()].getName()} and {net.getName()}")
        supplies[net.getSigType()] = net
if len(supplies) != 2:
    sys.exit("no power or no ground net")

# KEEP-OUTS
# Macros, every blockage (the bank halos and the soft channel blockages alike) and cells that are
# already fixed
def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


keep_outs = [corners(inst.getBBox()) for inst in block.getInsts()
             if inst.getMaster().isBlock() or inst.isFixed()]
keep_outs += [corners(blockage.getBBox()) for blockage in block.getBlockages()]
rows = sorted(block.getRows(), key=lambda row: (row.getBBox().yMin(), row.getBBox().xMin()))
row_height = rows[0].getSite().getHeight()
site_width = rows[0].getSite().getWidth()


def clear(box):
    return not any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                   for other in keep_outs)


# LAYOUT OF AN ISLAND
# The cells fill rows of at most SPARE_ISLAND_WIDTH, one row above the other. Returns each cell's
# row and offset, or None where the island would leave a row or touch a keep-out.
def layout(cells, x, y):
    first = min(range(len(rows)), key=lambda index: abs(rows[index].getBBox().yMin() - y))
    spots = []
    row_index = first
    offset = 0
    for master in cells:
        if offset and offset + master.getWidth() > island_width:
            row_index += 1
            offset = 0
        if row_index >= len(rows):
            return None
        row = rows[row_index]
        origin = row.getBBox().xMin()
        left = origin + math.ceil((x - origin) / site_width) * site_width + offset
        box = (left, row.getBBox().yMin(), left + master.getWidth(), row.getBBox().yMin() + row_height)
        if box[2] > row.getBBox().xMax() or not clear(box):
            return None
        spots.append((row, left))
        offset += master.getWidth()
    return spots


def place(inst, row, x):
    inst.setOrient(row.getOrient())
    inst.setLocation(x, row.getBBox().yMin())
    inst.setPlacementStatus("FIRM")


# GRID
# Each region is x0:y0:x1:y1:columns:rows in um, with an island at the centre of each grid cell.
# An island that lands on a keep-out moves by whole rows, then by steps of its width, to the
# nearest clear spot.
centres = []
for region in os.environ["SPARE_REGIONS"].split():
    x0, y0, x1, y1, columns, grid_rows = region.split(":")
    x0, y0, x1, y1 = (round(float(value) * dbu) for value in (x0, y0, x1, y1))
    for grid_row in range(int(grid_rows)):
        for column in range(int(columns)):
            centres.append((x0 + (2 * column + 1) * (x1 - x0) // (2 * int(columns)),
                            y0 + (2 * grid_row + 1) * (y1 - y0) // (2 * int(grid_rows))))

island_cells = [master for _, master in mix]
inputs = [(kind, master, term) for kind, master in mix for term in master.getMTerms()
          if term.getSigType() == "SIGNAL" and term.getIoType() == "INPUT"]
low_loads = sum(1 for _, _, term in inputs if term.getName() != "CLK" and not term.getName().endswith("_B"))
high_loads = sum(1 for _, _, term in inputs if term.getName().endswith("_B"))
ties = [high_master] * math.ceil(high_loads / fanout) + [low_master] * math.ceil(low_loads / fanout)
island_cells += ties
moves = [(dx, dy) for radius in range(0, 40) for dy in range(-radius, radius + 1) for dx in (-radius, radius)
         if abs(dy) == radius or abs(dx) == radius]
moves = sorted(set(moves), key=lambda move: (abs(move[0]) + abs(move[1]), move))

placed_islands = []
for index, (x, y) in enumerate(centres):
    name = f"s{index:02d}"
    spots = None
    for dx, dy in moves:
        spots = layout(island_cells, x - island_width // 2 + dx * island_width, y + dy * row_height)
        if spots:
            break
    if not spots:
        sys.exit(f"no clear spot for island {name} near ({x / dbu:.0f}, {y / dbu:.0f}) um")

    # CELLS
    counts = {}
    instances = []
    for (kind, master), (row, left) in zip(mix, spots):
        number = counts.get(kind, 0)
        counts[kind] = number + 1
        inst = odb.dbInst.create(block, master, f"spare_{name}_{kind}_{number}")
        place(inst, row, left)
        instances.append((kind, inst))

    # TIES
    # Inputs go low, an active-low reset goes high, and a flop's clock joins the clock tree. At
    # most a library fanout of inputs hang on one tie.
    tie_nets = {"high": [], "low": []}
    for master, (row, left) in zip(ties, spots[len(mix):]):
        level = "high" if master is high_master else "low"
        number = len(tie_nets[level])
        suffix = "hi" if level == "high" else "lo"
        tie = odb.dbInst.create(block, master, f"spare_{name}_tie{suffix}_{number}")
        place(tie, row, left)
        net = odb.dbNet.create(block, f"spare_{name}_{suffix}_{number}")
        tie.findITerm(high_port if level == "high" else low_port).connect(net)
        tie_nets[level].append((tie, net))
    loads = {"high": 0, "low": 0}
    for kind, inst in instances:
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            pin = iterm.getMTerm().getName()
            if pin == "CLK":
                iterm.connect(clock_net)
                continue
            level = "high" if pin.endswith("_B") else "low"
            iterm.connect(tie_nets[level][loads[level] // fanout][1])
            loads[level] += 1

    # SUPPLIES
    # global_connect passes over cells under dont_touch, so the spares take their supplies here
    for inst in [inst for _, inst in instances] + [tie for tie, _ in tie_nets["high"] + tie_nets["low"]]:
        for iterm in inst.getITerms():
            kind_of_pin = iterm.getMTerm().getSigType()
            if kind_of_pin in ("POWER", "GROUND"):
                iterm.connect(supplies[kind_of_pin])

    # Set last, since a net or cell under dont_touch takes no new connection
    for kind, inst in instances:
        if kind != "flop":
            inst.setDoNotTouch(True)
    for tie, net in tie_nets["high"] + tie_nets["low"]:
        tie.setDoNotTouch(True)
        net.setDoNotTouch(True)
    box = spots[0][0].getBBox()
    print(f"island {name}: {len(instances)} spares and {len(ties)} ties at "
          f"({spots[0][1] / dbu:.1f}, {box.yMin() / dbu:.1f}) um")
    placed_islands.append(name)

    # The island is a keep-out for the next
    for (row, left), master in zip(spots, island_cells):
        keep_outs.append((left, row.getBBox().yMin(), left + master.getWidth(), row.getBBox().yMin() + row_height))

spares = len(placed_islands) * len(mix)
print(f"{len(placed_islands)} islands, {spares} spare cells and {len(placed_islands) * len(ties)} ties")
design.writeDb(target)
