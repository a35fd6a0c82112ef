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
core = block.getCoreArea()


def library_fanout(cell):
    for name in os.environ["SLOW_LIBS"].split():
        text = pathlib.Path(name).read_text()
        if re.search(rf"\bcell\s*\(\s*\"?{cell}\"?\s*\)", text):
            found = re.search(r"default_max_fanout\s*:\s*([0-9.]+)", text)
            if found is None:
                sys.exit(f"no default_max_fanout in {name}")
            return int(float(found.group(1)))
    sys.exit(f"no library defines {cell}")


def location(load):
    if isinstance(load, odb.dbBTerm):
        box = load.getBBox()
        return box.xCenter(), box.yCenter()
    _, x, y = load.getAvgXY()
    return x, y


# Loads on either side of an empty stretch this wide, such as the pin rows of two banks, never
# share a tie, even where that costs a tie more
gap = round(20 * dbu)


def widest_gap(loads, axis):
    loads = sorted(loads, key=lambda load: (load[axis], load[1 - axis]))
    widths = [loads[index][axis] - loads[index - 1][axis] for index in range(1, len(loads))]
    cut = max(range(1, len(loads)), key=lambda index: widths[index - 1])
    return widths[cut - 1], cut, loads


# Splits the loads at their widest empty stretch, or else into equal counts along their longer side,
# until every group fits one tie
def split(loads, fanout):
    if len(loads) <= fanout:
        return [loads]
    width, cut, loads = max(widest_gap(loads, 0), widest_gap(loads, 1), key=lambda found: found[0])
    if width < gap:
        xs = [x for x, _, _ in loads]
        ys = [y for _, y, _ in loads]
        axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
        loads = sorted(loads, key=lambda load: (load[axis], load[1 - axis]))
        groups = math.ceil(len(loads) / fanout)
        first = groups // 2
        cut = round(len(loads) * first / groups)
        cut = min(fanout * first, max(len(loads) - fanout * (groups - first), cut))
    return split(loads[:cut], fanout) + split(loads[cut:], fanout)


def free_name(prefix):
    index = 0
    while block.findInst(f"{prefix}_{index}") or block.findNet(f"{prefix}_{index}"):
        index += 1
    return f"{prefix}_{index}"


# A tie never takes its net's name: Verilog readers refuse a cell and a net of one name, and
# parasitics then miss the net. Nor does it take a port's name, whose brackets the parasitics
# writer and the power analysis spell differently.
def place_tie(master, port, x, y, net, name):
    tie = odb.dbInst.create(block, master, name)
    x = min(max(x - master.getWidth() // 2, core.xMin()), core.xMax() - master.getWidth())
    y = min(max(y - master.getHeight() // 2, core.yMin()), core.yMax() - master.getHeight())
    tie.setLocation(x, y)
    tie.setPlacementStatus("PLACED")
    tie.findITerm(port).connect(net)
    return tie


for setting, prefix in (("TIEHI_CELL_AND_PORT", "tie_high"), ("TIELO_CELL_AND_PORT", "tie_low")):
    cell, port = os.environ[setting].split()
    master = db.findMaster(cell)
    if master is None:
        sys.exit(f"no cell {cell} in the libraries")
    fanout = library_fanout(cell)

    # LOADS
    # Every net that a tie of this kind drives, whatever placed the tie. A tie under dont_touch, such
    # as one of the revision code's, keeps its place and its net, which a metal fix moves between
    # the two ties of a pair.
    kept = [inst for inst in block.getInsts() if inst.getMaster().getName() == cell and inst.isDoNotTouch()]
    ties = [inst for inst in block.getInsts() if inst.getMaster().getName() == cell and not inst.isDoNotTouch()]
    nets = {net.getId(): net for net in (inst.findITerm(port).getNet() for inst in ties) if net}.values()
    loads = [iterm for net in nets for iterm in net.getITerms() if iterm.isInputSignal()]
    ports = [term for net in nets for term in net.getBTerms()]
    if len(loads) + len(ports) <= 1:
        print(f"{cell}: {len(loads) + len(ports)} load, left as it is")
        continue

    points = [(*location(iterm), iterm) for iterm in loads]
    port_points = [(*location(term), term) for term in ports]
    for iterm in loads:
        iterm.disconnect()
    for term in ports:
        term.disconnect()
    for inst in ties:
        odb.dbInst.destroy(inst)
    for net in nets:
        odb.dbNet.destroy(net)

    # PORTS
    # Removing the synthesis buffers leaves every tied output port on the tie's own net. Each port
    # gets back a net of its own under its name, with its own tie, before scan takes some of them.
    for x, y, term in port_points:
        net = odb.dbNet_create(block, term.getName())
        term.connect(net)
        place_tie(master, port, x, y, net, free_name(f"{prefix}_port"))

    # CLUSTERS
    groups = split(points, fanout) if points else []
    farthest = 0
    for group in groups:
        x = sum(point[0] for point in group) // len(group)
        y = sum(point[1] for point in group) // len(group)
        net = odb.dbNet_create(block, free_name(prefix))
        place_tie(master, port, x, y, net, f"{net.getName()}_tie")
        for load_x, load_y, iterm in group:
            iterm.connect(net)
            farthest = max(farthest, abs(load_x - x) + abs(load_y - y))

    # RESULT
    unconnected = [iterm.getName() for _, _, iterm in points if iterm.getNet() is None]
    if unconnected:
        sys.exit(f"{cell}: loads left without a tie: {' '.join(unconnected[:5])}")
    largest = max((len(group) for group in groups), default=0)
    if largest > fanout:
        sys.exit(f"{cell}: a tie drives {largest} loads, limit {fanout}")
    print(f"{cell}: {len(loads)} pins and {len(ports)} ports on {len(ties)} ties, now {len(groups)} ties "
          f"of at most {largest} pins and {len(ports)} port ties, farthest pin {farthest / dbu:.1f} um; "
          f"{len(kept)} under dont_touch left as they are")

design.writeDb(target)
