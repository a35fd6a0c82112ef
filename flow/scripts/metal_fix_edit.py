import os
import re
import sys

import odb

source, edits, target, scratch_def, nets_file = sys.argv[1:6]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tie_masters = {os.environ["TIEHI_CELL_AND_PORT"].split()[0], os.environ["TIELO_CELL_AND_PORT"].split()[0]}
errors = []


def fail(line, text):
    errors.append(f"{edits}:{line}: {text}")


# Names are taken as the database writes them, or with their brackets unescaped
def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def find_net(name):
    return block.findNet(name) or block.findNet(escaped(name))


def find_inst(name):
    return block.findInst(name) or block.findInst(escaped(name))


def find_iterm(line, name):
    if "/" not in name:
        fail(line, f"'{name}' is no INSTANCE/PIN")
        return None
    inst_name, pin = name.rsplit("/", 1)
    inst = find_inst(inst_name)
    if inst is None:
        fail(line, f"no instance {inst_name}")
        return None
    iterm = inst.findITerm(pin)
    if iterm is None:
        fail(line, f"{inst.getName()} ({inst.getMaster().getName()}) has no pin {pin}")
        return None
    if iterm.getSigType() in ("POWER", "GROUND"):
        fail(line, f"{name} is a supply pin")
        return None
    return iterm


def is_tie_net(net):
    return net is not None and any(
        iterm.getInst().getMaster().getName() in tie_masters and iterm.isOutputSignal() for iterm in net.getITerms()
    )


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] + [
        bterm for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")
    ]


# SNAPSHOT
# Every instance with its cell, place and status, to prove afterwards that none was added, removed,
# moved or resized
def snapshot():
    return {
        inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), inst.getPlacementStatus())
        for inst in block.getInsts()
    }


before = snapshot()
terminals = {}
for net in block.getNets():
    terminals[net.getName()] = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}

# EDITS
# A dont_touch instance or net refuses new connections in OpenDB, so the flag is lifted for each edit
# and set again at once. With no net the pin is disconnected.
def rewire(iterm, net):
    inst = iterm.getInst()
    target = net or iterm.getNet()
    held = inst.isDoNotTouch(), target.isDoNotTouch()
    inst.setDoNotTouch(False)
    target.setDoNotTouch(False)
    if net is None:
        iterm.disconnect()
    else:
        iterm.connect(net)
    inst.setDoNotTouch(held[0])
    target.setDoNotTouch(held[1])


used = set()
opened = {}
new_nets = set()
count = 0
for number, text in enumerate(open(edits), 1):
    words = text.split("#", 1)[0].split()
    if not words:
        continue
    count += 1
    command, arguments = words[0], words[1:]
    if command == "use" and arguments:
        inst = find_inst(arguments[0])
        if inst is None:
            fail(number, f"no instance {arguments[0]}")
            continue
        name = inst.getName()
        if not name.startswith("spare_") or inst.getMaster().getName() in tie_masters:
            fail(number, f"{name} ({inst.getMaster().getName()}) is not a spare gate or flop")
            continue
        if name in used:
            fail(number, f"{name} is used twice")
            continue
        # Named pins leave their ties alone, so that a spare flop keeps its scan pins tied; with no
        # pin named, every tied input is freed
        tied = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and is_tie_net(iterm.getNet())]
        if not tied:
            fail(number, f"{name} has no input on a tie net, so it is in use already")
            continue
        pins = arguments[1:]
        strays = [pin for pin in pins if pin not in {iterm.getMTerm().getName() for iterm in tied}]
        if strays:
            fail(number, f"{name} has no tied input {' '.join(strays)}")
            continue
        if pins:
            tied = [iterm for iterm in tied if iterm.getMTerm().getName() in pins]
        for iterm in tied:
            rewire(iterm, None)
            opened[(name, iterm.getMTerm().getName())] = number
        used.add(name)
    elif command == "disconnect" and len(arguments) == 1:
        iterm = find_iterm(number, arguments[0])
        if iterm is None:
            continue
        if iterm.getNet() is None:
            fail(number, f"{arguments[0]} is not connected")
            continue
        rewire(iterm, None)
        opened[(iterm.getInst().getName(), iterm.getMTerm().getName())] = number
    elif command == "connect" and len(arguments) == 2:
        iterm = find_iterm(number, arguments[0])
        # A net can also be named by a pin on it, such as a register's Q, whose name outlives the
        # net names that synthesis makes up
        net = find_net(arguments[1])
        if net is None and "/" in arguments[1]:
            pin = find_iterm(number, arguments[1])
            if pin is None:
                continue
            net = pin.getNet()
            if net is None:
                fail(number, f"{arguments[1]} is not connected")
                continue
        if net is None:
            fail(number, f"no net {arguments[1]}")
            continue
        if iterm is None:
            continue
        if iterm.getNet() is not None:
            fail(number, f"{arguments[0]} is connected already, to {iterm.getNet().getName()}")
            continue
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            fail(number, f"{net.getName()} is a supply net")
            continue
        if iterm.isOutputSignal() and drivers(net):
            fail(number, f"{net.getName()} has a driver already")
            continue
        rewire(iterm, net)
        opened.pop((iterm.getInst().getName(), iterm.getMTerm().getName()), None)
    elif command == "new_net" and len(arguments) == 1:
        if find_net(arguments[0]) is not None:
            fail(number, f"net {arguments[0]} exists already")
            continue
        odb.dbNet_create(block, arguments[0])
        new_nets.add(arguments[0])
        terminals[arguments[0]] = set()
    else:
        fail(number, f"cannot read '{text.strip()}': the edits are use SPARE [PIN ...], "
             "disconnect INSTANCE/PIN, connect INSTANCE/PIN NET|INSTANCE/PIN and new_net NAME")
if count == 0:
    errors.append(f"{edits} holds no edit")

# CHECKS
# An input left open, a net with loads and no driver and a new net left empty are all refused
for (inst_name, pin), number in opened.items():
    iterm = block.findInst(inst_name).findITerm(pin)
    if iterm.isInputSignal():
        fail(number, f"{inst_name}/{pin} is an input left open")
for name in sorted(new_nets):
    if not block.findNet(name).getITerms():
        errors.append(f"{edits}: new net {name} has no pin")
changed = []
for net in block.getNets():
    now = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms()}
    if now == terminals.get(net.getName()):
        continue
    changed.append(net)
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads and not drivers(net):
        errors.append(f"{edits}: net {net.getName()} has loads and no driver")
    # The splice copies plain routes only, and a clock net's wider rule would be lost on the way
    if net.getNonDefaultRule() is not None:
        errors.append(f"{edits}: net {net.getName()} has the non-default rule {net.getNonDefaultRule().getName()}, "
                      "which a metal fix does not route")
if snapshot() != before:
    errors.append("the edits added, removed, moved or resized an instance")
if errors:
    sys.exit("metal fix refused:\n" + "\n".join(errors))

# CLEARED WIRES
# Each changed net is routed again from nothing, since a wire that kept a branch to a pin that left
# the net would short to it
for net in changed:
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.clearGuides()

odb.write_db(db, target)
odb.write_def(block, scratch_def)
with open(nets_file, "w") as file:
    for net in changed:
        file.write(net.getName() + "\n")
print(f"metal fix: {count} edits, {len(used)} spares used, {len(changed)} nets to route")
for net in changed:
    print(f"  {net.getName()}: {net.getITermCount()} pins")
