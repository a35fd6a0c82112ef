import os
import re
import sys

import odb
from openroad import Design, Tech

source, target, report_file = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()

high_cell, high_port = os.environ["TIEHI_CELL_AND_PORT"].split()
low_cell, low_port = os.environ["TIELO_CELL_AND_PORT"].split()
scope = os.environ["REVISION_SCOPE"] + "."
bit_count = int(os.environ["REVISION_BITS"])
reach = round(float(os.environ["REVISION_REACH"]) * dbu)
fix_layers = os.environ["REVISION_ROUTING_LAYERS"].split()

supplies = {}
for net in block.getNets():
    if net.isSpecial() and net.getSigType() in ("POWER", "GROUND"):
        supplies[net.getSigType()] = net
if len(supplies) != 2:
    sys.exit("no power or no ground net")


def number(name):
    found = re.search(r"(\d+)\D*$", name)
    return int(found.group(1)) if found else -1


# BITS
# Every bit's scope holds exactly one tie-high and one tie-low cell, each with its own net that
# nothing else drives. One of the two nets carries the bit to the read logic and the other has
# no load.
scopes = {}
for inst in block.getInsts():
    if inst.getName().startswith(scope):
        scopes.setdefault(inst.getName().rsplit(".", 1)[0], []).append(inst)
if len(scopes) != bit_count:
    sys.exit(f"{len(scopes)} revision bits under {scope[:-1]}, expected {bit_count}")

bits = []
for name in sorted(scopes, key=number):
    cells = {inst.getMaster().getName(): inst for inst in scopes[name]}
    if sorted(cells) != sorted((high_cell, low_cell)) or len(scopes[name]) != 2:
        found = " ".join(f"{inst.getName()} ({inst.getMaster().getName()})" for inst in scopes[name])
        sys.exit(f"bit {name} holds {found}, not one {high_cell} and one {low_cell}")
    high, low = cells[high_cell], cells[low_cell]
    nets = []
    for tie, port in ((high, high_port), (low, low_port)):
        net = tie.findITerm(port).getNet()
        if net is None:
            sys.exit(f"{tie.getName()}/{port} has no net, and a metal fix moves the bit onto it")
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] + list(net.getBTerms())
        if len(drivers) != 1:
            sys.exit(f"net {net.getName()} of {tie.getName()} has {len(drivers)} drivers")
        nets.append(net)
    loads = {net.getName(): [iterm for iterm in net.getITerms() if iterm.isInputSignal()] for net in nets}
    used = [net for net in nets if loads[net.getName()]]
    if len(used) != 1:
        sys.exit(f"bit {name}: {len(used)} of its two nets reach the read logic, expected one")
    bits.append((name, low, high, nets, loads[used[0].getName()]))

# KEEP-OUTS
# Macros, blockages, fixed cells and the supply shapes on the layers that a late fix routes,
# together with their vias, so that no supply covers a tie's pin. Other placed cells are only
# avoided where a spot within reach allows it.
def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def on_fix_layers(box):
    if not box.isVia():
        return box.getTechLayer().getName() in fix_layers
    via = box.getTechVia() or box.getBlockVia()
    return via.getBottomLayer().getName() in fix_layers or via.getTopLayer().getName() in fix_layers


fixed = [corners(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock() or inst.isFixed()]
fixed += [corners(blockage.getBBox()) for blockage in block.getBlockages()]
for net in supplies.values():
    for special in net.getSWires():
        fixed += [corners(box) for box in special.getWires() if on_fix_layers(box)]
placed = [corners(inst.getBBox()) for inst in block.getInsts() if not inst.isFixed() and not inst.getName().startswith(scope)]


def near(boxes, x, y, margin):
    return [box for box in boxes if box[0] < x + margin and x - margin < box[2] and box[1] < y + margin and y - margin < box[3]]


def clear(box, boxes):
    return not any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3] for other in boxes)


# PLACEMENT
# The pair stands in one row, tie-low to the west, with its middle as near the bit's load pins as
# the keep-outs allow: the nearest spot clear of every cell, else the nearest clear of fixed
# objects, which the legalizer then makes room for.
rows = block.getRows()
site = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
lines = []
for name, low, high, nets, loads in bits:
    points = [iterm.getAvgXY()[1:] for iterm in loads]
    x = sum(point[0] for point in points) // len(points)
    y = sum(point[1] for point in points) // len(points)
    width = low.getMaster().getWidth() + high.getMaster().getWidth()
    hard = near(fixed, x, y, reach + width)
    soft = near(placed, x, y, reach + width)
    spots = []
    for row in rows:
        box = row.getBBox()
        if abs(box.yMin() + row_height // 2 - y) > reach:
            continue
        first = box.xMin() + round((x - width // 2 - box.xMin()) / site) * site
        for step in range(-reach // site, reach // site + 1):
            left = first + step * site
            if left < max(box.xMin(), core.xMin()) or left + width > min(box.xMax(), core.xMax()):
                continue
            spot = (left, box.yMin(), left + width, box.yMin() + row_height)
            distance = abs(left + width // 2 - x) + abs(box.yMin() + row_height // 2 - y)
            if distance <= reach and clear(spot, hard):
                spots.append((distance, spot, row))
    spots.sort(key=lambda entry: entry[0])
    open_spots = [entry for entry in spots if clear(entry[1], soft)]
    if not spots:
        sys.exit(f"bit {name}: no clear spot within {reach / dbu:.1f} um of its load")
    distance, spot, row = (open_spots or spots)[0]
    left = spot[0]
    for tie in (low, high):
        tie.setOrient(row.getOrient())
        tie.setLocation(left, spot[1])
        tie.setPlacementStatus("FIRM")
        left += tie.getMaster().getWidth()
    fixed.append(spot)

    # SUPPLIES AND DONT_TOUCH
    # global_connect passes over cells under dont_touch, so the ties take their supplies here. The
    # flags go on last, since a cell or net under dont_touch takes no new connection.
    for tie in (low, high):
        for iterm in tie.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind in ("POWER", "GROUND") and iterm.getNet() is None:
                iterm.connect(supplies[kind])
        tie.setDoNotTouch(True)
    for net in nets:
        net.setDoNotTouch(True)

    # RESULT
    lines.append(f"bit {name}: loads {' '.join(iterm.getName() for iterm in loads)}, pair middle "
                 f"{distance / dbu:.2f} um from them, {'clear of every cell' if open_spots else 'over placed cells'}")
    for tie, port in ((low, low_port), (high, high_port)):
        iterm = tie.findITerm(port)
        pin = iterm.getBBox()
        span = max(abs(pin.xCenter() - px) + abs(pin.yCenter() - py) for px, py in points)
        left, bottom = tie.getLocation()
        lines.append(f"  {tie.getName()} ({tie.getMaster().getName()}) at {left / dbu:.2f} {bottom / dbu:.2f} um "
                     f"{tie.getOrient()} on {iterm.getNet().getName()}, pin {span / dbu:.2f} um from the loads")

with open(report_file, "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
design.writeDb(target)
