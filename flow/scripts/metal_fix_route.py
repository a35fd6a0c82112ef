import os
import pathlib
import re
import sys

import odb
from openroad import Design, Tech

scratch_def, nets_file, edited, target, report_file = sys.argv[1:6]
folder = pathlib.Path(scratch_def).parent
bottom, top = os.environ["FIX_ROUTING_LAYERS"].split()
changed = pathlib.Path(nets_file).read_text().split()

# SCRATCH SESSION
# The router works on a copy read from the DEF. The sign-off command's notes on closing (section
# ECOs) report a crash when the same route is run from the routed database itself.
tech = Tech()
for lef in [os.environ["TECH_LEF"], *os.environ["CELL_LEF"].split(), *os.environ["MACRO_LEFS"].split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(scratch_def)
scratch = design.getBlock()
decoder = odb.dbWireDecoder()


def other_layer(via, layer):
    return via.getTopLayer() if via.getBottomLayer().getName() == layer.getName() else via.getBottomLayer()


# HELD NETS
# Every net but the changed ones becomes special, its wires, vias and patches turned into special
# shapes, so that the router keeps them as they are and routes only the changed nets around them
held = 0
for net in scratch.getNets():
    if net.isSpecial() or net.getName() in changed:
        continue
    net.setSpecial()
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, x, y, "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
    # Patches are not among the path shapes: each is four offsets from the point before it
    decoder.begin(wire)
    layer, point, places = None, None, {}
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        at = decoder.getJunctionId()
        if opcode == decoder.PATH:
            layer = decoder.getLayer()
        elif opcode in (decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = decoder.getLayer()
            point = places[decoder.getJunctionValue()]
        elif opcode == decoder.POINT:
            point = decoder.getPoint()
        elif opcode == decoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == decoder.TECH_VIA:
            layer = other_layer(decoder.getTechVia(), layer)
        elif opcode == decoder.VIA:
            layer = other_layer(decoder.getVia(), layer)
        elif opcode == decoder.RECT:
            left, low, right, high = (wire.getData(at + index) for index in range(4))
            odb.dbSBox_create(special, layer, point[0] + left, point[1] + low, point[0] + right, point[1] + high, "NONE")
        places[at] = point
    odb.dbWire_destroy(wire)
    held += 1
print(f"metal fix: {held} nets held as special wiring, {len(changed)} to route")

# ROUTES
# A Tcl error does not stop the Python session, so each command is caught and its message stops it
def run(command):
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        sys.exit(f"metal fix: {command.split()[0]} stopped: {design.evalTclString('set message')}")


run(f"set_routing_layers -signal {bottom}-{top}")
run(f"global_route -guide_file {folder}/route.guide -verbose")
run(f"detailed_route -output_drc {folder}/route_drc.rpt -droute_end_iter {os.environ['FIX_ROUTE_ITERATIONS']} -verbose 1")
markers = len(re.findall(r"violation type", (folder / "route_drc.rpt").read_text(), re.IGNORECASE))
if markers:
    sys.exit(f"metal fix: the router left {markers} violations, listed in {folder}/route_drc.rpt")

# SPLICE
# The changed nets' new wires are copied opcode by opcode into the edited database, whose other
# wires stay untouched
db = odb.dbDatabase.create()
odb.read_db(db, edited)
block = db.getChip().getBlock()
layers = db.getTech()
dbu = block.getDbUnitsPerMicron()
lengths = {}
lines = []
for name in changed:
    source = scratch.findNet(name)
    net = block.findNet(name)
    pins = net.getITermCount() + net.getBTermCount()
    if source.getWire() is None:
        if pins > 1:
            sys.exit(f"metal fix: the router left {name} unrouted")
        lines.append(f"{name}: {pins} pin, no wire")
        continue
    wire = source.getWire()
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(net))
    decoder.begin(wire)
    junctions = {}
    places = {}
    length = {}
    layer, point = None, None
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        at = decoder.getJunctionId()
        if opcode == decoder.PATH:
            layer = layers.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
            point = None
        elif opcode == decoder.JUNCTION:
            layer = layers.findLayer(decoder.getLayer().getName())
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
            point = places[decoder.getJunctionValue()]
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            here = decoder.getPoint() if opcode == decoder.POINT else decoder.getPoint_ext()
            junctions[at] = encoder.addPoint(*here)
            if point is not None:
                span = abs(here[0] - point[0]) + abs(here[1] - point[1])
                length[layer.getName()] = length.get(layer.getName(), 0) + span
            point = here[:2]
        elif opcode == decoder.TECH_VIA:
            via = layers.findVia(decoder.getTechVia().getName())
            junctions[at] = encoder.addTechVia(via)
            layer = other_layer(via, layer)
        elif opcode == decoder.RECT:
            encoder.addRect(*(wire.getData(at + index) for index in range(4)))
        elif opcode not in (decoder.ITERM, decoder.BTERM):
            sys.exit(f"metal fix: {name} holds wiring that the splice does not copy (opcode {opcode})")
        places[at] = point
    encoder.end()
    for layer_name, span in length.items():
        lengths[layer_name] = lengths.get(layer_name, 0) + span
    spans = ", ".join(f"{layer_name} {span / dbu:.1f}" for layer_name, span in sorted(length.items()))
    lines.append(f"{name}: {pins} pins, {sum(length.values()) / dbu:.1f} um ({spans})")
odb.write_db(db, target)

# REPORT
start = odb.dbDatabase.create()
odb.read_db(start, os.environ["FIX_START"])
before = {inst.getName() for inst in start.getChip().getBlock().getInsts()}
after = {inst.getName() for inst in block.getInsts()}
added = len(after - before)
removed = len(before - after)
with open(report_file, "w") as file:
    file.write(f"Start: {os.environ['FIX_START']}\n")
    file.write(f"Edits: {os.environ['FIX_EDITS']}\n")
    file.write(f"Cells added: {added}\n")
    file.write(f"Cells removed: {removed}\n")
    file.write(f"Router violations: {markers}\n")
    file.write(f"Nets rerouted: {len(changed)}\n")
    for line in lines:
        file.write(f"  {line}\n")
    file.write("Wire length of the rerouted nets, um:\n")
    for layer_name in sorted(lengths):
        file.write(f"  {layer_name} {lengths[layer_name] / dbu:.1f}\n")
    file.write(f"  total {sum(lengths.values()) / dbu:.1f}\n")
print(pathlib.Path(report_file).read_text())
if added or removed:
    sys.exit(f"metal fix: {added} cells added and {removed} removed")
