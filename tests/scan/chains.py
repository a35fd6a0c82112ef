import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="Trace the scan chains of a structural netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
parser.add_argument("--cells", action="append", required=True, help="cell model files, for pin directions")
parser.add_argument("--clocks", nargs="+", required=True, help="ports driven by the shift clock")
parser.add_argument("--header", required=True, help="chain lengths, written for the testbench")
parser.add_argument("--wrapper", required=True, help="scan_dut module around the top, written")
parser.add_argument("--used-spares", help="a late fix's edit list, whose used spare flops are design flops")
arguments = parser.parse_args()

FLOP = "sg13g2_*df*"
# Unused spare flops stand outside every chain
SPARE = "spare_*"
LATCH = "sg13g2_dl*"
BUFFER = ("sg13g2_buf_*", "sg13g2_dlygate*")
INVERTER = "sg13g2_inv_*"
TEST_INPUTS = ("test_mode", "scan_en")
RESETS = ("core_rst_n", "fab_rst_n")


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


# PARSING
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[{}(),.;\[\]:]|\d+")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, [bit names, msb first])
        self.port_order = []
        self.instances = {}      # name -> (cell, {pin bit: net})
        self.loads = {}          # net -> [(instance, pin bit)]


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def declarations(module, body):
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if name in module.ports:
                continue
            high = int(msb) if msb else None
            low = int(lsb) if lsb else None
            module.ports[name] = (direction, bits(name, high, low))
            module.port_order.append(name)


def read_modules(path, keep_instances):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.S | re.M):
        module = Module(match.group(1))
        body = match.group(2)
        declarations(module, body)
        if keep_instances:
            read_instances(module, body)
        modules[module.name] = module
    return modules


def connection_bits(tokens, position, expand):
    """Reads the expression of one pin from tokens[position], returning its bits msb first."""
    found = []
    depth = 0
    while True:
        token = tokens[position]
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
        elif token == ")" and depth == 0:
            return found, position
        elif token != ",":
            found.extend(expand(token))
        position += 1


def read_instances(module, body):
    statements = body.split(";")
    for statement in statements:
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3 or tokens[0] in ("input", "output", "inout", "wire", "assign", "reg"):
            if tokens and tokens[0] == "assign":
                fail(f"{module.name} has an assign statement, which the tracer does not follow")
            continue
        if tokens[2] != "(":
            continue
        cell, instance = tokens[0], tokens[1].rstrip()
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            assert tokens[position + 2] == "("
            nets, position = connection_bits(tokens, position + 3, lambda token: expand_net(module, token))
            pins[pin] = nets
            position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        module.instances[instance] = (cell, pins)


def expand_net(module, token):
    if re.fullmatch(r"\d+'[bhd].*", token):
        return [f"constant {token}"]
    if token in module.ports:
        return module.ports[token][1]
    return [token]


# DESIGN
cells = {}
for path in arguments.cells:
    cells.update(read_modules(path, keep_instances=False))
design = {}
for path in arguments.netlist:
    design.update(read_modules(path, keep_instances=True))
if arguments.top not in design:
    fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")


def definition(cell):
    return design.get(cell) or cells.get(cell)


# Pin bits of an instance against its cell's port bits, and each net's driver
def bind(module):
    module.bit_pins = {}
    module.drivers = {}
    for name, (cell, pins) in module.instances.items():
        master = definition(cell)
        if master is None:
            fail(f"no model for cell {cell} of {name}")
        bound = {}
        for pin, nets in pins.items():
            if pin not in master.ports:
                fail(f"{cell} has no pin {pin}")
            direction, port_bits = master.ports[pin]
            if len(nets) != len(port_bits):
                fail(f"{name}.{pin} connects {len(nets)} bits to a {len(port_bits)}-bit pin")
            for port_bit, net in zip(port_bits, nets):
                bound[port_bit] = net
                if direction == "output":
                    if net in module.drivers:
                        fail(f"net {net} in {module.name} has two drivers")
                    module.drivers[net] = (name, port_bit)
        module.bit_pins[name] = bound
    module.inputs = {bit for direction, port_bits in module.ports.values() if direction == "input" for bit in port_bits}


for module in design.values():
    bind(module)


# TRACING
# Walks back from a net through buffers and inverters to the cell or port that drives it
def source(module, net):
    inverted = False
    while True:
        if net in module.inputs:
            return None, net, inverted
        if net not in module.drivers:
            return None, None, inverted
        instance, pin = module.drivers[net]
        cell = module.instances[instance][0]
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in BUFFER):
            net = module.bit_pins[instance]["A"]
        elif fnmatch.fnmatchcase(cell, INVERTER):
            net = module.bit_pins[instance]["A"]
            inverted = not inverted
        else:
            return instance, pin, inverted


def expect_port(module, instance, pin, port):
    driver, found, inverted = source(module, module.bit_pins[instance][pin])
    if driver is not None or found != port or inverted:
        fail(f"{module.name}: {instance}.{pin} is not driven by port {port}")


def trace(module, path, out_port):
    """Follows a chain back from an output port bit; returns its flops, latches, inversion and input port bit."""
    flops = []
    latches = []
    inverted = False
    net = out_port
    while True:
        driver, pin, flipped = source(module, net)
        inverted ^= flipped
        if driver is None:
            if pin is None:
                fail(f"{path}{out_port} breaks at net {net}, which nothing drives")
            return flops, latches, inverted, pin
        cell = module.instances[driver][0]
        if cell in design:
            inner_flops, inner_latches, inner_inverted, inner_in = trace(design[cell], f"{path}{driver}/", pin)
            flops += inner_flops
            latches += inner_latches
            inverted ^= inner_inverted
            net = module.bit_pins[driver][inner_in]
        elif fnmatch.fnmatchcase(cell, FLOP) and pin in ("Q", "Q_N"):
            if "SCD" not in module.bit_pins[driver]:
                fail(f"{path}{driver} ({cell}) is a flop without scan input on the chain of {out_port}")
            expect_port(module, driver, "SCE", "scan_en")
            flops.append(path + driver)
            inverted ^= pin == "Q_N"
            net = module.bit_pins[driver]["SCD"]
        elif fnmatch.fnmatchcase(cell, LATCH) and pin == "Q":
            latches.append(path + driver)
            net = module.bit_pins[driver]["D"]
        else:
            fail(f"{path}{out_port} breaks at {path}{driver} ({cell}) pin {pin}")
        if len(flops) > 1_000_000:
            fail(f"{path}{out_port} loops")


def all_flops(module, path):
    found = []
    for name, (cell, _) in module.instances.items():
        if cell in design:
            found += all_flops(design[cell], f"{path}{name}/")
        elif fnmatch.fnmatchcase(cell, FLOP):
            found.append(path + name)
    return found


top = design[arguments.top]
for name, (cell, _) in top.instances.items():
    if cell in design:
        expect_port(top, name, "scan_en", "scan_en")
        expect_port(top, name, "test_mode", "test_mode")

chains = []
for index, out_port in enumerate(top.ports["scan_out"][1][::-1]):
    flops, latches, inverted, in_port = trace(top, "", out_port)
    if in_port != f"scan_in[{index}]":
        fail(f"chain {index} runs from {in_port} to {out_port}")
    if not flops:
        fail(f"chain {index} has no flops")
    chains.append((flops, latches, inverted))
    print(f"chain {index}: {len(flops)} flops, {len(latches)} lockup latches"
          f"{', inverted' if inverted else ''}, {flops[-1]} to {flops[0]}")

# COVERAGE
# A spare flop that a late fix uses is a design flop, and must lie on a chain like any other
used = set()
if arguments.used_spares:
    for line in open(arguments.used_spares):
        words = line.split("#", 1)[0].split()
        if len(words) >= 2 and words[0] == "use":
            used.add(words[1])
# The edit list names the top's own instances, so a used name stands for the top-level flop alone
found = all_flops(top, "")
unknown = sorted(name for name in used if "_flop_" in name and name not in found)
if unknown:
    fail(f"{len(unknown)} used spare flops are not in the netlist, {unknown[0]} first")
spares = [flop for flop in found if fnmatch.fnmatchcase(flop.split("/")[-1], SPARE) and flop not in used]
every_flop = [flop for flop in found if flop not in spares]
on_chains = [flop for flops, _, _ in chains for flop in flops]
if len(set(on_chains)) != len(on_chains):
    fail("a flop lies on two chains")
chained_spares = sorted(set(spares) & set(on_chains))
if chained_spares:
    fail(f"{len(chained_spares)} spare flops lie on a chain, {chained_spares[0]} first")
missing = sorted(set(every_flop) - set(on_chains))
if missing:
    fail(f"{len(missing)} of {len(every_flop)} flops are on no chain, {missing[0]} first")
used_flops = len(set(every_flop) & used)
print(f"{len(on_chains)} flops on {len(chains)} chains, every flop of {arguments.top} but its "
      f"{len(spares)} unused spare flops, which lie on none ({used_flops} used spare flops on chains)")

# TESTBENCH FILES
# Icarus takes no unpacked array parameters, so the lengths come as case functions
lengths = [len(flops) for flops, _, _ in chains]
with open(arguments.header, "w") as header:
    header.write(f"localparam int CHAINS = {len(chains)};\n")
    header.write(f"localparam int LONGEST = {max(lengths)};\n")
    header.write(f"localparam int SHORTEST = {min(lengths)};\n\n")
    header.write("function automatic int chain_length(int chain);\n  case (chain)\n")
    for index, length in enumerate(lengths):
        header.write(f"    {index}: return {length};\n")
    header.write("    default: return 0;\n  endcase\nendfunction\n\n")
    header.write("function automatic bit chain_inverted(int chain);\n  case (chain)\n")
    for index, (_, _, inverted) in enumerate(chains):
        header.write(f"    {index}: return {int(inverted)};\n")
    header.write("    default: return 0;\n  endcase\nendfunction\n")

connections = []
for name in top.port_order:
    direction, port_bits = top.ports[name]
    if name in arguments.clocks:
        value = "shift_clk"
    elif name in RESETS or name in TEST_INPUTS:
        value = "1'b1"
    elif name in ("scan_in", "scan_out"):
        value = name
    elif direction == "input":
        value = "'0"
    else:
        value = ""
    connections.append(f"    .{name}({value})")
with open(arguments.wrapper, "w") as wrapper:
    wrapper.write(f"// Shift mode around {arguments.top}: clocks joined, resets released, other inputs low.\n")
    wrapper.write(f"module scan_dut (\n  input  logic shift_clk,\n"
                  f"  input  logic [{len(chains) - 1}:0] scan_in,\n"
                  f"  output logic [{len(chains) - 1}:0] scan_out\n);\n\n")
    wrapper.write(f"  {arguments.top} dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
