# Routes the nets that an ECO step changed, around every other wire as it stands, and writes the
# routed database (route_held.py). Usage: eco_route.py SCRATCH_DEF NETS EDITED_DB TARGET_DB
#
# A new cell can land with its pin under a kept wire, which the router then cannot reach: a diode
# of the station's first antenna repair left one short against a kept Metal2 wire after 20 passes
# (run r21 trial). When the router leaves violations against kept nets, those nets are routed again
# as well, from a new scratch session, up to ECO_ROUTE_ATTEMPTS times.
import os
import pathlib
import re
import sys

import odb
import route_held

scratch_def, nets_file, edited, target = sys.argv[1:5]
folder = pathlib.Path(scratch_def).parent
changed = pathlib.Path(nets_file).read_text().split()
if not changed:
    sys.exit("eco route: no net to route")
attempts = int(os.environ["ECO_ROUTE_ATTEMPTS"])

# Each attempt routes in a scratch session cropped to the changed nets' guides, which reads a
# fraction of the design in each pass of the router. A route that strays from the cropped area is
# made again on the whole scratch design.
cropped = True
for attempt in range(attempts + 1):
    design = route_held.scratch_design(scratch_def)
    scratch = design.getBlock()
    held = route_held.hold_nets(scratch, changed)
    print(f"eco route: attempt {attempt}, {held} nets held as special wiring, {len(changed)} to route"
          f"{'' if cropped else ', not cropped'}", flush=True)
    markers = route_held.route(design, folder, os.environ["MIN_ROUTING_LAYER"], os.environ["MAX_ROUTING_LAYER"],
                               os.environ["ECO_ROUTE_ITERATIONS"], "eco route", changed if cropped else None)
    if markers is None:
        cropped = False
        continue
    if not markers:
        break
    report = (folder / "route_drc.rpt").read_text()
    # Each marker names its sources as net:NAME, inst:NAME or obs; a kept signal net among them is
    # routed again in the next attempt
    sources = set(re.findall(r"net:(\S+)", report))
    blockers = sorted(name for name in sources
                      if name not in changed and scratch.findNet(name) is not None
                      and scratch.findNet(name).getSigType() not in ("POWER", "GROUND"))
    (folder / f"route_drc_{attempt}.rpt").write_text(report)
    if not blockers or attempt >= attempts - 1:
        sys.exit(f"eco route: the router left {markers} violations, listed in {folder}/route_drc.rpt")
    print(f"eco route: {markers} violations against kept nets, routed again with them: {' '.join(blockers)}",
          flush=True)
    changed += blockers
else:
    sys.exit("eco route: no attempt left")

db = odb.dbDatabase.create()
odb.read_db(db, edited)
block = db.getChip().getBlock()
for name in changed:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
lines, lengths = route_held.splice(scratch, block, changed, "eco route")
odb.write_db(db, target)
dbu = block.getDbUnitsPerMicron()
print(f"eco route: {len(changed)} nets routed, {sum(lengths.values()) / dbu:.1f} um")
for layer_name in sorted(lengths):
    print(f"  {layer_name} {lengths[layer_name] / dbu:.1f} um")
