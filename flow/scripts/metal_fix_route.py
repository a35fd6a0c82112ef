import os
import pathlib
import re
import sys

import odb
import route_held

scratch_def, nets_file, edited, target, report_file = sys.argv[1:6]
folder = pathlib.Path(scratch_def).parent
changed = pathlib.Path(nets_file).read_text().split()

# DIAGNOSIS
def covered_pins(scratch, report):
    """Lines naming each pin of a changed net where the router's violation lies against a held net.
    Such a pin lies under a kept wire, which no choice of layers above lets the router pass."""
    text = pathlib.Path(report).read_text()
    dbu = scratch.getDbUnitsPerMicron()
    lines = []
    for entry in re.split(r"(?=violation type)", text):
        nets = re.findall(r"net:(\S+)", entry)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", entry)
        if not box or not nets:
            continue
        left, low, right, high = (round(float(value) * dbu) for value in box.groups()[:4])
        ours = [name for name in nets if name in changed]
        kept = [name for name in nets if name not in changed]
        for name in ours:
            for iterm in scratch.findNet(name).getITerms():
                pin = iterm.getBBox()
                if pin.xMin() <= right and left <= pin.xMax() and pin.yMin() <= high and low <= pin.yMax():
                    lines.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} on {name} lies "
                                 f"under kept net {', '.join(kept) or 'none'} ({box.group(5)})"
                                 + free_spares(scratch, iterm.getInst()))
    return sorted(set(lines))


def free_spares(scratch, inst):
    """The three nearest spares of the cell's type whose pins are all open or tied, for a spare cell"""
    if not inst.getName().startswith("spare_"):
        return ""
    x, y = inst.getLocation()
    free = []
    for other in scratch.getInsts():
        if other.getMaster() != inst.getMaster() or not other.getName().startswith("spare_") or other == inst:
            continue
        if any(iterm.getNet() is not None and not iterm.getNet().getName().startswith("spare_")
               for iterm in other.getITerms() if iterm.getSigType() == "SIGNAL" and iterm.getMTerm().getName() != "CLK"):
            continue
        ox, oy = other.getLocation()
        free.append((abs(ox - x) + abs(oy - y), other.getName()))
    names = [name for _, name in sorted(free)[:3]]
    return f"; nearest free {inst.getMaster().getName()} spares: {', '.join(names)}" if names else ""


# SCRATCH SESSION
# The changed nets are routed in a scratch session from the DEF, every other net held as special
# wiring, and their new wires copied into the edited database (route_held.py)
#
# ATTEMPTS
# Each attempt names the layers that the new routes may use, and the first whose route leaves no
# router violation and no antenna violation on the changed nets is taken. A net whose pins change
# is routed again from nothing, and a long run on one layer that reaches a gate only through a hop
# to the layer above carries no driver's diffusion while it is etched: run r21's top trial met that
# on bit 3 of the live lag (a 767 um Metal3 run joined to its driver through Metal4, cumulative
# ratio 250 against 200). Without the upper layer, each run joins its driver at or below its own
# layer. The global router's antenna repair by jumpers found nothing on that net (its route joined
# the run to the driver on Metal3), so the check is made on the detailed routes.
attempts = [span.split("-") for span in os.environ["FIX_ROUTING_ATTEMPTS"].split()]
design = scratch = None
markers = antennas = None
for number, (bottom, top) in enumerate(attempts, 1):
    prefix = f"metal fix, attempt {number} ({bottom} to {top})"
    design = route_held.scratch_design(scratch_def)
    scratch = design.getBlock()
    held = route_held.hold_nets(scratch, changed)
    print(f"{prefix}: {held} nets held as special wiring, {len(changed)} to route", flush=True)
    markers = route_held.route(design, folder, bottom, top, os.environ["FIX_ROUTE_ITERATIONS"], prefix)
    if markers:
        print(f"{prefix}: the router left {markers} violations, listed in {folder}/route_drc.rpt", flush=True)
        covered = covered_pins(scratch, f"{folder}/route_drc.rpt")
        for line in covered:
            print(f"{prefix}: {line}", flush=True)
        if covered:
            sys.exit("metal fix: a pin that the fix connects lies under a kept wire, which the stage does not "
                     "move: take another spare or load (integration notes, Spare cells and late fixes)")
        continue
    # Held nets are special wiring here, so the check reads the changed nets alone
    antennas = 0
    for name in changed:
        if scratch.findNet(name).getWire() is not None:
            antennas += int(design.evalTclString(f"check_antennas -net {{{name}}}"))
    print(f"{prefix}: {antennas} antenna violations on the changed nets", flush=True)
    if not antennas:
        break
else:
    sys.exit(f"metal fix: no attempt routed the changed nets clean (last: {markers} router violations, "
             f"{antennas} antenna violations)")
layers = f"{bottom} to {top}"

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
    file.write(f"Routing layers: {layers} (attempt {number} of {len(attempts)})\n")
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
