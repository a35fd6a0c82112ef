import fnmatch
import os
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


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"no cell {name} in the libraries")
    return found


def port_net(name):
    term = block.findBTerm(name)
    if term is None:
        sys.exit(f"no port {name}")
    if term.getNet() is None:
        term.connect(odb.dbNet_create(block, name))
    return term.getNet()


chain_count = int(os.environ["SCAN_CHAINS"])
band = round(float(os.environ["SCAN_BAND"]) * dbu)
avoid_last = os.environ["SCAN_NOT_LAST"].split()
latch_master = master(os.environ["SCAN_LOCKUP_CELL"])
tie_cell, tie_port = os.environ["TIEHI_CELL_AND_PORT"].split()

flops = [inst for inst in block.getInsts()
         if fnmatch.fnmatchcase(inst.getMaster().getName(), os.environ["SCAN_FLOP_PATTERN"])]
if len(flops) < chain_count:
    sys.exit(f"{len(flops)} scan flops for {chain_count} chains")

# ORDER
# A serpentine over horizontal bands, so each chain is a run of neighbouring flops
def serpentine(inst):
    x, y = inst.getLocation()
    level = y // band
    return level, x if level % 2 == 0 else -x


flops.sort(key=serpentine)
chains = [flops[index * len(flops) // chain_count:(index + 1) * len(flops) // chain_count]
          for index in range(chain_count)]

# FIRST FLOPS
# A band can lie a millimetre from the scan pins, and the port's path then took hold padding and
# that wire within one period (-0.42 ns). Each chain starts instead at the free flop nearest its
# scan_in pin, taken from whichever chain held it.
first = set()
for index, chain in enumerate(chains):
    pin = block.findBTerm(f"scan_in[{index}]").getBBox()

    def distance(inst):
        x, y = inst.getLocation()
        return abs(x - pin.xCenter()) + abs(y - pin.yCenter())

    nearest = min((inst for inst in flops if inst.getName() not in first), key=distance)
    first.add(nearest.getName())
    for other in chains:
        if nearest in other:
            other.remove(nearest)
    chain.insert(0, nearest)

scan_enable = port_net("scan_en")

for index, chain in enumerate(chains):

    # A synchroniser's first stage never ends a chain
    for position in range(len(chain) - 1, 0, -1):
        if not any(fnmatch.fnmatchcase(chain[position].getName(), pattern) for pattern in avoid_last):
            chain.append(chain.pop(position))
            break

    # STITCH
    previous = port_net(f"scan_in[{index}]")
    for flop in chain:
        flop.findITerm("SCE").connect(scan_enable)
        flop.findITerm("SCD").connect(previous)
        previous = flop.findITerm("Q").getNet()

    # LOCKUP LATCH
    # Transparent while the clock is low, so the next chain's first flop sees the data half a cycle late.
    # It stands at its scan_out pin: the last flop has a full period to reach it, the port only the
    # half period after the latch opens.
    last = chain[-1]
    pin = block.findBTerm(f"scan_out[{index}]").getBBox()
    x = min(max(pin.xMin(), core.xMin()), core.xMax() - latch_master.getWidth())
    y = min(max(pin.yMin(), core.yMin()), core.yMax() - latch_master.getHeight())
    latch = odb.dbInst.create(block, latch_master, f"scan_lockup_{index}")
    latch.setLocation(x, y)
    latch.setPlacementStatus("PLACED")
    tie = odb.dbInst.create(block, master(tie_cell), f"scan_lockup_{index}_tie")
    tie.setLocation(x, y)
    tie.setPlacementStatus("PLACED")
    release = odb.dbNet_create(block, f"scan_lockup_{index}_release")
    tie.findITerm(tie_port).connect(release)
    latch.findITerm("RESET_B").connect(release)
    latch.findITerm("D").connect(previous)
    latch.findITerm("GATE_N").connect(last.findITerm("CLK").getNet())

    # The RTL ties scan_out low; that driver gives way to the latch
    output = port_net(f"scan_out[{index}]")
    for iterm in list(output.getITerms()):
        if iterm.isOutputSignal():
            driver = iterm.getInst()
            iterm.disconnect()
            if all(other.getNet() is None for other in driver.getITerms() if other.isOutputSignal()):
                odb.dbInst.destroy(driver)
    latch.findITerm("Q").connect(output)
    print(f"chain {index}: {len(chain)} flops, {chain[0].getName()} to {last.getName()}")

design.writeDb(target)
