import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
site = block.getRows()[0].getSite()
row_height = site.getHeight()
site_width = site.getWidth()
channel = round(float(os.environ["BANK_CHANNEL"]) * dbu)
clearance = round(float(os.environ["BANK_PIN_CLEARANCE"]) * dbu)
buffers = os.environ["BUFFER_PATTERN"]
flops = os.environ["FLOP_PATTERN"]
register_buses = os.environ["BANK_REGISTER_BUSES"].split()


def is_buffer(inst):
    return fnmatch.fnmatchcase(inst.getMaster().getName(), buffers)


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        return None
    inst = drivers[0].getInst()
    if is_buffer(inst):
        return driver(inst.findITerm("A").getNet())
    return inst


def data_loads(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            found += data_loads(inst.findITerm("X").getNet())
        elif iterm.getMTerm().getName() == "D":
            found.append(inst)
    return found


def bit(iterm):
    return int(re.search(r"\[(\d+)\]", iterm.getMTerm().getName()).group(1))


orientations = {row.getOrigin()[1]: row.getOrient() for row in block.getRows()}
banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == os.environ["SRAM"]),
               key=lambda inst: natural_key(inst.getName()))
claimed = {}

for index, bank in enumerate(banks):
    box = bank.getBBox()

    # BANK REGISTERS
    # The write register drives the bank's data inputs and the data register takes its outputs.
    # Each bit is one flop of this bank alone.
    rows = {bus: 2 * index for index, bus in enumerate(register_buses)}
    placed = []
    for bus, first_row in rows.items():
        pins = sorted((iterm for iterm in bank.getITerms() if iterm.getMTerm().getName().startswith(bus + "[")),
                      key=bit)
        unread = 0
        for iterm in pins:
            found = [driver(iterm.getNet())] if bus == "A_DIN" else data_loads(iterm.getNet())
            # Synthesis drops the register of an output bit that nothing reads
            if bus == "A_DOUT" and not found and len(iterm.getNet().getITerms()) == 1:
                unread += 1
                continue
            if len(found) != 1 or found[0] is None or not fnmatch.fnmatchcase(found[0].getMaster().getName(), flops):
                sys.exit(f"{bank.getName()}/{iterm.getMTerm().getName()} has no flop of its own")
            flop = found[0]
            if flop.getName() in claimed:
                sys.exit(f"{flop.getName()} serves both {claimed[flop.getName()]} and {bank.getName()}")
            claimed[flop.getName()] = bank.getName()
            placed.append((first_row + bit(iterm) % 2, iterm.getBBox().xCenter(), flop))
        if unread:
            print(f"{bank.getName()}: {unread} {bus} bits are read by nothing")

    # REGISTER ROWS
    # Every flop stands beside its own pin, the data register in the two rows nearest the bank and
    # the write register in the two beyond, even bits nearer than odd ones. A flop is wider than the
    # pin pitch but narrower than two, so each row holds every second bit. The pins face south in
    # R0 and north in MX.
    facing_north = bank.getOrient() == "MX"
    origins = sorted(orientations)
    if facing_north:
        nearest = min((y for y in origins if y >= box.yMax() + clearance), default=None)
    else:
        nearest = max((y for y in origins if y + row_height <= box.yMin() - clearance), default=None)
    for row in sorted({row for row, _, _ in placed}):
        if nearest is None:
            sys.exit(f"{bank.getName()} has no room for its register rows")
        y = nearest + row * row_height if facing_north else nearest - row * row_height
        if y not in orientations:
            sys.exit(f"{bank.getName()} has no room for its register rows")
        right = core.xMin()
        for _, pin_x, flop in sorted((entry for entry in placed if entry[0] == row), key=lambda entry: entry[1]):
            width = flop.getMaster().getWidth()
            x = core.xMin() + round((pin_x - width / 2 - core.xMin()) / site_width) * site_width
            last = core.xMin() + (box.xMax() - width - core.xMin()) // site_width * site_width
            x = min(max(x, right), last)
            if x < right:
                sys.exit(f"{flop.getName()} overlaps its neighbour in row {row} under {bank.getName()}")
            flop.setOrient(orientations[y])
            flop.setLocation(x, y)
            flop.setPlacementStatus("FIRM")
            right = x + width

    # CHANNEL KEEP-OUT
    # A soft blockage over the channel keeps the global placer's other logic out. The legalizer
    # ignores it, so ties, repair buffers and the clock tree can still join the registers there.
    if facing_north:
        bottom, top = box.yMax(), min(core.yMax(), box.yMax() + channel)
    else:
        bottom, top = max(core.yMin(), box.yMin() - channel), box.yMin()
    blockage = odb.dbBlockage_create(block, box.xMin(), bottom, box.xMax(), top)
    blockage.setSoft()
    print(f"{bank.getName()}: {len(placed)} register flops beside its pins, channel from "
          f"{bottom / dbu:.2f} to {top / dbu:.2f} um")

design.writeDb(target)
