import json
import os
import sys

import odb

database = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

masters = dict(os.environ[setting].split() for setting in ("TIEHI_CELL_AND_PORT", "TIELO_CELL_AND_PORT"))
scope = os.environ["REVISION_SCOPE"] + "."
bit_count = int(os.environ["REVISION_BITS"])
# Metal1 holds the pins and their access, and the bit must reach its tie on the layers that a
# late fix routes
layers = {"Metal1", *os.environ["REVISION_ROUTING_LAYERS"].split()}
failures = []

# The revision that the layout must read, from the design file's define
design = json.load(open(os.environ["REVISION_DESIGN"]))
revision = int(design.get("defines", {}).get("MSA_METAL_REVISION", "-1"), 0)
if not 0 <= revision < 1 << bit_count:
    sys.exit(f"FAIL: {os.environ['REVISION_DESIGN']} gives no metal revision of {bit_count} bits")
high_master = os.environ["TIEHI_CELL_AND_PORT"].split()[0]


def check(passed, text, detail=""):
    if not passed:
        print(f"FAIL: {text}" + (f" ({detail})" if detail else ""))
        failures.append(text)


def wire_layers(net):
    found = set()
    if net.getWire() is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found |= {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                found.add(shape.getTechLayer().getName())
    return found


# CELLS
scopes = {}
for inst in block.getInsts():
    if inst.getName().startswith(scope):
        scopes.setdefault(inst.getName().rsplit(".", 1)[0], []).append(inst)
check(len(scopes) == bit_count, f"{bit_count} revision bits under {scope[:-1]}", f"{len(scopes)} found")

for name in sorted(scopes):
    cells = scopes[name]
    kinds = sorted(inst.getMaster().getName() for inst in cells)
    check(kinds == sorted(masters), f"bit {name} holds one cell of each tie", " ".join(kinds))
    check(all(inst.getPlacementStatus() == "FIRM" and inst.isDoNotTouch() for inst in cells),
          f"bit {name} cells fixed and dont_touch",
          " ".join(f"{inst.getPlacementStatus()}/{int(inst.isDoNotTouch())}" for inst in cells))

    # NETS
    # Each tie drives a net of its own with no other driver, and one of the two nets reaches the
    # read logic, routed on the allowed layers alone
    used = []
    for inst in cells:
        port = masters.get(inst.getMaster().getName())
        iterm = inst.findITerm(port) if port else None
        net = iterm.getNet() if iterm else None
        if net is None:
            check(False, f"{inst.getName()} drives a net")
            continue
        drivers = [other for other in net.getITerms() if other.isOutputSignal()] + list(net.getBTerms())
        check(len(drivers) == 1 and net.isDoNotTouch(), f"{net.getName()} driven by {inst.getName()} alone, dont_touch",
              f"{len(drivers)} drivers, dont_touch {int(net.isDoNotTouch())}")
        loads = [other for other in net.getITerms() if other.isInputSignal()]
        if loads:
            used.append(net)
            found = wire_layers(net)
            left, bottom = inst.getLocation()
            print(f"{inst.getName()} at {left / dbu:.2f} {bottom / dbu:.2f} um drives "
                  f"{' '.join(load.getInst().getName() + '/' + load.getMTerm().getName() for load in loads)} "
                  f"on {', '.join(sorted(found)) or 'no wire'}")
            check(bool(found) and found <= layers, f"{net.getName()} routed on {', '.join(sorted(layers))} alone",
                  ", ".join(sorted(found)) or "no wire")
    check(len(used) == 1, f"bit {name} read through exactly one of its ties", f"{len(used)} nets with loads")
    if len(used) == 1:
        bit = int(name.rsplit("[", 1)[1].split("]")[0].rstrip("\\"))
        driver = next(other.getInst() for other in used[0].getITerms() if other.isOutputSignal())
        value = int(driver.getMaster().getName() == high_master)
        expected = (revision >> bit) & 1
        check(value == expected, f"bit {name} reads {expected}, as MSA_METAL_REVISION {revision} gives", f"reads {value}")

print(f"{len(failures)} failed" if failures else f"revision code checks passed on {bit_count} bits")
sys.exit(1 if failures else 0)
