import pathlib
import re

RULE = ("a register takes the clock ports behind its clock pins, a cell feeding registers takes theirs, "
        "a cell feeding none takes those of the registers feeding it, and a cell with neither is judged "
        "against every island")


# LIBERTY CLOCK PINS
# Every cell with a pin marked as a clock counts as a register: flops, latches, clock gates and the
# macros with their own clock, such as the banks and the hardened station
def clock_pins(libraries):
    found = {}
    token = re.compile(r'\b(cell|pin)\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{|\bclock\s*:\s*"?true"?|[{}]')
    for name in libraries:
        text = pathlib.Path(name).read_text()
        depth = 0
        cell = pin = None
        cell_depth = pin_depth = -1
        for match in token.finditer(text):
            word = match.group(0)
            if match.group(1) == "cell":
                depth += 1
                cell, cell_depth = match.group(2), depth
            elif match.group(1) == "pin":
                depth += 1
                pin, pin_depth = match.group(2), depth
            elif word == "{":
                depth += 1
            elif word == "}":
                if depth == pin_depth:
                    pin, pin_depth = None, -1
                if depth == cell_depth:
                    cell, cell_depth = None, -1
                depth -= 1
            elif cell and pin:
                found.setdefault(cell, set()).add(pin)
    return found


# BUFFERS
# Cells with one input whose output repeats it: the buffers and delay cells that placement, repair,
# hold fixing and the clock tree add
def buffer_cells(libraries):
    found = set()
    for name in libraries:
        text = pathlib.Path(name).read_text()
        starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?([^"\s)]+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            inputs = re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?input"?', body)
            functions = re.findall(r'\bfunction\s*:\s*"\(?\s*(\w+)\s*\)?"', body)
            if len(inputs) == 1 and functions == inputs:
                found.add(match.group(1))
    return found


# LOGIC CELLS
# Standard cells with a function of their own: registers, gates and ties. Spares, physical cells,
# buffers and the clock network are left out, so the count is the same from placement to the final
# layout. The clock network is every cell but a register with an input on a clock net, one that
# reaches a clock pin, or is reached from a clock port, through buffers and inverters alone.
def logic_cells(block, clocks, buffers, clock_ports):
    def single_input(inst):
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        return inputs[0] if len(inputs) == 1 and inst.getMaster().getName() not in clocks else None

    clock_nets = set()
    pending = [iterm.getNet() for inst in block.getInsts() for iterm in inst.getITerms()
               if iterm.getNet() is not None and iterm.getMTerm().getName() in clocks.get(inst.getMaster().getName(), ())]
    while pending:
        net = pending.pop()
        if net.getId() in clock_nets:
            continue
        clock_nets.add(net.getId())
        for iterm in net.getITerms():
            source = single_input(iterm.getInst()) if iterm.isOutputSignal() else None
            if source is not None and source.getNet() is not None:
                pending.append(source.getNet())
    pending = [block.findBTerm(port).getNet() for port in clock_ports if block.findBTerm(port) is not None]
    reached = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in reached:
            continue
        reached.add(net.getId())
        clock_nets.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isInputSignal() and single_input(iterm.getInst()) is not None:
                pending += [pin.getNet() for pin in iterm.getInst().getITerms() if pin.isOutputSignal()]
    logic = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or master.isBlock() or inst.getName().startswith("spare_"):
            continue
        if master.getName() in clocks:
            logic.append(inst)
        elif master.getName() not in buffers and not any(
                iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getId() in clock_nets
                for iterm in inst.getITerms()):
            logic.append(inst)
    return logic


# DOMAINS
# The set of clock ports of every standard cell and register, spare flops included, by RULE; empty
# where the rule gives none. Other ports that the trace meets on the way back, such as test_mode at a
# clock multiplexer, are dropped.
def cell_domains(block, clocks, clock_ports):
    def is_clock(iterm):
        return iterm.getMTerm().getName() in clocks.get(iterm.getInst().getMaster().getName(), ())

    # The clock ports behind a net: back through the clock pin of a register (a clock gate) and
    # through every input of any other cell, up to an input port
    net_ports = {}

    def ports_of(net):
        if net is None:
            return frozenset()
        if net.getId() in net_ports:
            return net_ports[net.getId()]
        net_ports[net.getId()] = frozenset()
        found = {bterm.getName() for bterm in net.getBTerms() if bterm.getName() in clock_ports}
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                inputs = [pin for pin in iterm.getInst().getITerms() if pin.isInputSignal()]
                for pin in [pin for pin in inputs if is_clock(pin)] or inputs:
                    found |= ports_of(pin.getNet())
        net_ports[net.getId()] = frozenset(found)
        return net_ports[net.getId()]

    registers = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() in clocks:
            ports = set()
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and is_clock(iterm):
                    ports |= ports_of(iterm.getNet())
            registers[inst.getId()] = frozenset(ports)

    def neighbours(inst, forward):
        for iterm in inst.getITerms():
            if iterm.getNet() is None or not (iterm.isOutputSignal() if forward else iterm.isInputSignal()):
                continue
            for other in iterm.getNet().getITerms():
                if other.isInputSignal() if forward else other.isOutputSignal():
                    yield other.getInst()

    # Walked without recursion, since buffer chains run deeper than Python's stack
    def reach(start, forward, memo):
        stack = [(start, iter(neighbours(start, forward)))]
        memo[start.getId()] = set()
        while stack:
            inst, pending = stack[-1]
            other = next(pending, None)
            if other is None:
                stack.pop()
                memo[inst.getId()] = frozenset(memo[inst.getId()])
                if stack:
                    memo[stack[-1][0].getId()] |= memo[inst.getId()]
                continue
            key = other.getId()
            if key in registers:
                memo[inst.getId()] |= registers[key]
            elif key not in memo:
                memo[key] = set()
                stack.append((other, iter(neighbours(other, forward))))
            else:
                memo[inst.getId()] |= memo[key]
        return memo[start.getId()]

    fanout = {}
    fanin = {}
    domains = {}
    for inst in block.getInsts():
        key = inst.getId()
        if key in registers:
            domains[inst.getName()] = registers[key]
            continue
        if inst.getMaster().getType() != "CORE" or inst.getMaster().isBlock():
            continue
        found = fanout[key] if key in fanout else reach(inst, True, fanout)
        if not found:
            found = fanin[key] if key in fanin else reach(inst, False, fanin)
        domains[inst.getName()] = frozenset(found)
    return domains
