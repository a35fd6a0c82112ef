# Routes the nets that an ECO step changed, around every other wire as it stands, and writes the
# routed database (route_held.py). Usage: eco_route.py SCRATCH_DEF NETS EDITED_DB TARGET_DB
#
# A new cell can land with its pin under a kept wire, which the router then cannot reach: a diode
# of the station's first antenna repair left one short against a kept Metal2 wire after 20 passes
# (run r21 trial). When the router leaves violations against kept nets, those nets are routed again
# as well, from a new scratch session, up to ECO_ROUTE_ATTEMPTS times.
#
# Such a pin stays blocked through every pass, and the router's later passes are slow at the top:
# in r29's round 0 the first attempt spent 2,000 s in passes 4 to 10 and ended with 19 violations,
# each within a track of a pin of a routed net. So the first attempt stops after
# ECO_ROUTE_CHECK_ITERATIONS passes, and the kept nets of its violations that lie at a pin are
# routed again in the next, which runs the full ECO_ROUTE_ITERATIONS as every later one does. Two
# other forms failed on r29's top (run r30): taking in every kept net met after two passes drew
# in 52 kept nets and clock leaves over five attempts, and stopping every attempt but the last
# after two passes took in one more net each time and left the last attempt two violations.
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
iterations = os.environ["ECO_ROUTE_ITERATIONS"]
check = os.environ["ECO_ROUTE_CHECK_ITERATIONS"]
MARKER = re.compile(r"violation type: .*\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) "
                    r"on Layer (\S+)")


def kept_nets(scratch, sources):
    """The kept signal nets that a marker names as its sources (net:NAME, inst:NAME or obs)"""
    return {name for name in re.findall(r"net:(\S+)", sources)
            if name not in changed and scratch.findNet(name) is not None
            and scratch.findNet(name).getSigType() not in ("POWER", "GROUND")}


def pin_blockers(scratch, markers):
    """The kept nets of the markers that lie within a track of the marker's layer from a pin of a
    routed net. A clock net stays as the tree was built: the router then looks for another way into
    the pin, and only the full passes can take the net in."""
    tech = scratch.getDataBase().getTech()
    dbu = scratch.getDbUnitsPerMicron()
    pins = [rect for name in changed for iterm in scratch.findNet(name).getITerms()
            for layer, rect in iterm.getGeometries()]
    found = set()
    for sources, *corners, layer_name in markers:
        left, low, right, high = (round(float(value) * dbu) for value in corners)
        reach = tech.findLayer(layer_name).getPitch()
        if any(rect.xMin() <= right + reach and rect.xMax() >= left - reach and rect.yMin() <= high + reach
               and rect.yMax() >= low - reach for rect in pins):
            found |= {name for name in kept_nets(scratch, sources) if scratch.findNet(name).getSigType() != "CLOCK"}
    return sorted(found)


# Each attempt routes in a scratch session cropped to the changed nets' guides, which reads a
# fraction of the design in each pass of the router. A route that strays from the cropped area is
# made again on the whole scratch design.
cropped = True
for attempt in range(attempts + 1):
    last = attempt >= attempts - 1
    passes = check if attempt == 0 and not last else iterations
    design = route_held.scratch_design(scratch_def)
    scratch = design.getBlock()
    held = route_held.hold_nets(scratch, changed)
    print(f"eco route: attempt {attempt}, {held} nets held as special wiring, {len(changed)} to route, "
          f"{passes} passes at most{'' if cropped else ', not cropped'}", flush=True)
    count = route_held.route(design, folder, os.environ["MIN_ROUTING_LAYER"], os.environ["MAX_ROUTING_LAYER"],
                             passes, "eco route", changed if cropped else None)
    if count is None:
        cropped = False
        continue
    if not count:
        break
    report = (folder / "route_drc.rpt").read_text()
    (folder / f"route_drc_{attempt}.rpt").write_text(report)
    markers = MARKER.findall(report)
    if len(markers) != count:
        sys.exit(f"eco route: {folder}/route_drc.rpt gives {len(markers)} of its {count} violations in a form "
                 f"that this script reads")
    if last:
        sys.exit(f"eco route: the router left {count} violations, listed in {folder}/route_drc.rpt")
    if passes == iterations:
        blockers = sorted(set().union(*(kept_nets(scratch, sources) for sources, *rest in markers)))
        if not blockers:
            sys.exit(f"eco route: the router left {count} violations, listed in {folder}/route_drc.rpt")
        print(f"eco route: {count} violations, routed again with their kept nets: {' '.join(blockers)}", flush=True)
    else:
        blockers = pin_blockers(scratch, markers)
        if not blockers:
            print(f"eco route: {count} violations after {check} passes, none at a pin beside a kept wire; "
                  f"routed again with {iterations} passes", flush=True)
            continue
        print(f"eco route: {count} violations after {check} passes, routed again with the kept nets at pins: "
              f"{' '.join(blockers)}", flush=True)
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
