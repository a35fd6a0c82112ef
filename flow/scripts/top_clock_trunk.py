import math
import os
import re
import sys

import odb
from openroad import Design, Tech


def signal_terms(master):
    inputs = [term for term in master.getMTerms() if term.getSigType() == "SIGNAL" and term.getIoType() == "INPUT"]
    outputs = [term for term in master.getMTerms() if term.getSigType() == "SIGNAL" and term.getIoType() == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        sys.exit(f"{master.getName()} is not a buffer")
    return inputs[0].getName(), outputs[0].getName()


def centre(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = tech.getDB()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
site_width = rows[0].getSite().getWidth()

master = db.findMaster(os.environ["TRUNK_BUFFER"])
if master is None:
    sys.exit(f"no cell {os.environ['TRUNK_BUFFER']}")
buffer_in, buffer_out = signal_terms(master)
gate_master = os.environ["CLOCK_GATE_CELL"]
bank_master = os.environ["SRAM"]

# STATION CLOCK PINS
clock_name = os.environ["CLOCK_PORT"]
port = block.findBTerm(clock_name)
if port is None or port.getNet() is None:
    sys.exit(f"no connected port {clock_name}")
clock_net = port.getNet()
stations = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == os.environ["STATION"]),
                  key=lambda inst: inst.getBBox().xMin())
if len(stations) != 4:
    sys.exit(f"{len(stations)} stations, where the trunk serves four")
station_pins = []
for station in stations:
    pin = station.findITerm(clock_name)
    if pin is None or pin.getNet() is None or pin.getNet().getId() != clock_net.getId():
        sys.exit(f"{station.getName()}/{clock_name} is not on {clock_net.getName()}")
    station_pins.append(pin)
pin_x = [centre(pin.getBBox())[0] for pin in station_pins]

# BUFFER ROWS
# Every trunk buffer stands in the strip's top row, just below the band that the trunk's Metal5
# wires use, and the taps stand in the rows under it
station_bottom = min(station.getBBox().yMin() for station in stations)
levels = sorted({row.getBBox().yMin() for row in rows if row.getBBox().yMax() <= station_bottom})
print(f"buffer row y {levels[-1] / dbu:.2f} um, band up to {station_bottom / dbu:.2f} um")

# The keep-out over the bank block's top rows held the placer's logic out of the rows the trunk uses
for blockage in list(block.getBlockages()):
    box = blockage.getBBox()
    if not blockage.isSoft() and box.yMax() <= station_bottom:
        odb.dbBlockage_destroy(blockage)
        print(f"keep-out from y {box.yMin() / dbu:.2f} to {box.yMax() / dbu:.2f} um removed")


# The row segment at height y that holds a buffer centred at x
def row_at(x, y):
    for row in rows:
        box = row.getBBox()
        if box.yMin() == y and box.xMin() <= x - master.getWidth() and x + master.getWidth() <= box.xMax():
            return row
    sys.exit(f"no row at y {y / dbu:.2f} um holds a buffer at x {x / dbu:.2f} um")


# H NODES
# The pair points lie midway between the clock pins of each pair and the centre midway between the
# pair points. Equal wire on every branch needs the pairs mirrored about the centre.
pair_x = [(pin_x[0] + pin_x[1]) // 2, (pin_x[2] + pin_x[3]) // 2]
centre_x = (pair_x[0] + pair_x[1]) // 2
if abs((pin_x[1] - pin_x[0]) - (pin_x[3] - pin_x[2])) > 2 * site_width:
    sys.exit("the station clock pins are not mirrored about the strip's centre")
print(f"station clock pins x {' '.join(f'{x / dbu:.2f}' for x in pin_x)} um")
print(f"pair points x {pair_x[0] / dbu:.2f} and {pair_x[1] / dbu:.2f} um, centre x {centre_x / dbu:.2f} um")

buffers = []


# A buffer whose input pin, or output pin, stands at x. One on a run to the west is mirrored, so
# that the west half of the H is the mirror image of the east half.
def add_buffer(name, x, y, source_net, anchor="input", westward=False):
    row = row_at(x, y)
    orient = row.getOrient()
    if westward:
        orient = {"R0": "MY", "MX": "R180"}[orient]
    inst = odb.dbInst.create(block, master, name)
    inst.setOrient(orient)
    inst.setLocation(core.xMin(), y)
    pin = inst.findITerm(buffer_in if anchor == "input" else buffer_out)
    offset = centre(pin.getBBox())[0] - inst.getBBox().xMin()
    inst.setLocation(core.xMin() + round((x - offset - core.xMin()) / site_width) * site_width, y)
    inst.setPlacementStatus("LOCKED")
    inst.findITerm(buffer_in).connect(source_net)
    # A net named as its driver reads in a SPEF as that cell's pin, and its parasitics are dropped
    net = odb.dbNet.create(block, f"{name}_wire")
    net.setSigType("CLOCK")
    inst.findITerm(buffer_out).connect(net)
    buffers.append(inst)
    return net


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# Buffers evenly spaced from x_from to x_to in the top row, the last one driving from x_to
def add_run(prefix, last_name, x_from, x_to, source_net):
    count = max(1, math.ceil(abs(x_to - x_from) / (float(os.environ["TRUNK_BUFFER_DISTANCE"]) * dbu)))
    net = source_net
    for index in range(1, count + 1):
        last = index == count
        net = add_buffer(last_name if last else f"{prefix}_{index}", x_from + (x_to - x_from) * index / count,
                         levels[-1], net, "output" if last else "input", x_to < x_from)
    return net


# ROOT AND VERTICAL RUN
# The root buffer stands at the clock port, the first trunk buffer straight above it in the top row
station_ids = {station.getId() for station in stations}
sinks = [iterm for iterm in clock_net.getITerms() if iterm.getInst().getId() not in station_ids]
for iterm in list(clock_net.getITerms()):
    iterm.disconnect()
clock_net.setSigType("CLOCK")
port_x = centre(port.getBBox())[0]
root_net = add_buffer("trunk_root", port_x, levels[0], clock_net)
corner_net = add_buffer("trunk_run_0", port_x, levels[-1], root_net)

# RUN EAST
centre_net = add_run("trunk_run", "trunk_centre", port_x, centre_x, corner_net)

# ARMS AND BRANCHES
pair_nets = {
    "west": add_run("trunk_arm_west", "trunk_pair_west", centre_x, pair_x[0], centre_net),
    "east": add_run("trunk_arm_east", "trunk_pair_east", centre_x, pair_x[1], centre_net),
}
for index, pin in enumerate(station_pins):
    side = "west" if index < 2 else "east"
    name = f"trunk_station{index}"
    pin.connect(add_run(name, name, pair_x[index // 2], pin_x[index], pair_nets[side]))

# RUN CLEARANCE
# The run from the port shares the top row with the west arm and its branches. A run buffer that
# lands on one of theirs moves west until it is clear, which only shifts the run's own stages.
run = [inst for inst in buffers if re.fullmatch(r"trunk_run_[1-9][0-9]*", inst.getName())]
others = [inst for inst in buffers if not re.fullmatch(r"trunk_run_[1-9][0-9]*", inst.getName())]
for inst in run:
    box = inst.getBBox()
    while any(other.getBBox().yMin() == box.yMin() and other.getBBox().xMin() < box.xMax() + site_width
              and box.xMin() < other.getBBox().xMax() + site_width for other in others):
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x - master.getWidth(), y)
        inst.setPlacementStatus("LOCKED")
        box = inst.getBBox()
    others.append(inst)

# GATE GROUPS
# A clock gate whose registers lie far apart gets one copy for each group of them, beside the
# group, with the gate's clock and enable. The top banks' data gate clocked registers beside all
# four banks, 5.7 mm apart, from one tree of 2.1 ns at the slow corner; every other group was
# padded up to it, which took the insertion across both levels to 5.81 ns against 5.1 (run r14).
# A gate whose registers span more than GATE_GROUP_SPAN um along the strip is split: its registers,
# sorted by x, start a new group after a gap over GATE_GROUP_GAP um or where the group would span
# more than GATE_GROUP_SPAN um.
gap = float(os.environ["GATE_GROUP_GAP"]) * dbu
span = float(os.environ["GATE_GROUP_SPAN"]) * dbu
gate_output = os.environ["CLOCK_GATE_OUTPUT"]
gate_clock = os.environ["CLOCK_GATE_CLOCK"]
gate_cell = db.findMaster(gate_master)
for iterm in list(sinks):
    gate = iterm.getInst()
    if gate.getMaster().getName() != gate_master:
        continue
    loads = [load for load in gate.findITerm(gate_output).getNet().getITerms() if load.isInputSignal()]
    loads.sort(key=lambda load: centre(load.getInst().getBBox())[0])
    if len(loads) < 2 or centre(loads[-1].getInst().getBBox())[0] - centre(loads[0].getInst().getBBox())[0] <= span:
        continue
    groups_of_gate = []
    for load in loads:
        x = centre(load.getInst().getBBox())[0]
        if groups_of_gate and x - groups_of_gate[-1][-1][0] <= gap and x - groups_of_gate[-1][0][0] <= span:
            groups_of_gate[-1].append((x, load))
        else:
            groups_of_gate.append([(x, load)])
    if len(groups_of_gate) < 2:
        continue
    for index, group in enumerate(groups_of_gate):
        xs = [x for x, _ in group]
        ys = [centre(load.getInst().getBBox())[1] for _, load in group]
        if index == 0:
            copy = gate
        else:
            name = f"{gate.getName()}_group{index}"
            copy = odb.dbInst.create(block, gate_cell, name)
            for pin in gate.getITerms():
                if pin.isInputSignal() and pin.getNet() is not None and pin.getMTerm().getName() != gate_clock:
                    copy.findITerm(pin.getMTerm().getName()).connect(pin.getNet())
            net = odb.dbNet.create(block, f"{name}_clock")
            net.setSigType("CLOCK")
            copy.findITerm(gate_output).connect(net)
            for _, load in group:
                load.disconnect()
                load.connect(net)
            sinks.append(copy.findITerm(gate_clock))
        copy.setLocation(sum(xs) // len(xs), sum(ys) // len(ys))
        copy.setPlacementStatus("PLACED")
        print(f"{copy.getName()}: {len(group)} registers from x {min(xs) / dbu:.0f} to {max(xs) / dbu:.0f} um")

# TAPS
# The top's own sinks hang from the centre and the two pair points, each from the nearest. Clock
# gates, banks and registers get taps of their own, so that each kind can be delayed apart when
# the tree is balanced.
points = {"centre": (centre_x, centre_net), "west": (pair_x[0], pair_nets["west"]),
          "east": (pair_x[1], pair_nets["east"])}
groups = {}
for iterm in sinks:
    x, _ = centre(iterm.getInst().getBBox())
    point = min(points, key=lambda name: abs(points[name][0] - x))
    kind = {gate_master: "gates", bank_master: "banks"}.get(iterm.getInst().getMaster().getName(), "registers")
    groups.setdefault((point, kind), []).append(iterm)
for point, (x, node_net) in points.items():
    for depth, kind in enumerate(("registers", "gates", "banks"), start=1):
        loads = groups.get((point, kind))
        if not loads:
            continue
        name = f"trunk_tap_{point}" if kind == "registers" else f"trunk_tap_{point}_{kind}"
        tap_net = add_buffer(name, x, levels[-1 - depth], node_net)
        for iterm in loads:
            iterm.connect(tap_net)
        print(f"{name}: {len(loads)} {kind}")

# WIRE PLAN
# Manhattan length from pin to pin along the path from the root buffer to each station pin
paths = []
for pin in station_pins:
    load = pin
    length = 0
    while load.getNet().getId() != clock_net.getId():
        inst = driver_of(load.getNet())
        x, y = centre(inst.findITerm(buffer_out).getBBox())
        load_x, load_y = centre(load.getBBox())
        length += abs(load_x - x) + abs(load_y - y)
        load = inst.findITerm(buffer_in)
    paths.append(length)
for station, pin, length in zip(stations, station_pins, paths):
    print(f"{station.getName()}/{clock_name}: {length / dbu:.2f} um of trunk from the root buffer")
if max(paths) - min(paths) > 2 * site_width:
    sys.exit("the branches to the station pins differ in length")
print(f"{len(buffers)} trunk buffers of {master.getName()}")

design.writeDb(target)
