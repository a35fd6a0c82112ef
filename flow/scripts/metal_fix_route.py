import os
import pathlib
import sys

import odb
import route_held

scratch_def, nets_file, edited, target, report_file = sys.argv[1:6]
folder = pathlib.Path(scratch_def).parent
bottom, top = os.environ["FIX_ROUTING_LAYERS"].split()
changed = pathlib.Path(nets_file).read_text().split()

# SCRATCH SESSION
# The changed nets are routed in a scratch session from the DEF, every other net held as special
# wiring, and their new wires copied into the edited database (route_held.py)
design = route_held.scratch_design(scratch_def)
scratch = design.getBlock()
held = route_held.hold_nets(scratch, changed)
print(f"metal fix: {held} nets held as special wiring, {len(changed)} to route")

# ROUTES
markers = route_held.route(design, folder, bottom, top, os.environ["FIX_ROUTE_ITERATIONS"], "metal fix")
if markers:
    sys.exit(f"metal fix: the router left {markers} violations, listed in {folder}/route_drc.rpt")

# SPLICE
db = odb.dbDatabase.create()
odb.read_db(db, edited)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
lines, lengths = route_held.splice(scratch, block, changed, "metal fix")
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
