# Structural netlist reader and scan chain tracer

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH]")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z", "A_DOUT", "B_DOUT"}
BUFFERS = ("sg13g2_buf_", "sg13g2_dlygate4sd")
INVERTERS = ("sg13g2_inv_",)
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, text_name):
        self.cell = cell
        self.name = name
        self.text_name = text_name
        self.pins = {}

    def is_scan_cell(self):
        return "SCD" in self.pins and "SCE" in self.pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'", 1)
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in bits]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise NetlistError(f"expected '{expected}' but read '{token}' near: {context}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                modules[module.name] = module
            elif token.startswith("`"):
                continue
            else:
                raise NetlistError(f"unexpected '{token}' outside a module")
        return modules

    def module(self):
        module = Module(net_name(self.take()))
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        width = (None, None)
        if self.peek() == "[":
            width = self.range()
        while True:
            name = net_name(self.take())
            if kind != "wire":
                module.ports[name] = kind
            if width[0] is not None:
                module.widths[name] = width
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if CONSTANT.match(token):
            return constant_bits(token)
        name = net_name(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.widths:
            return module.port_bits(name)
        return [name]

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits in {module.name}")
        module.assigns += list(zip(left, right))

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"parameterized instance of {cell} is not expected in a netlist")
        text_name = self.take()
        instance = Instance(cell, net_name(text_name), text_name)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


class Connectivity:
    """Nets of one module, with assigns merged, and the pins on each net."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    pin_bit = self.pin_bit(instance, pin, index, len(bits))
                    net = self.find(bit)
                    if self.is_output(instance, pin_bit):
                        self.drivers.setdefault(net, []).append((instance, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        self.port_of = {}
        for port, direction in module.ports.items():
            for bit in module.port_bits(port):
                self.port_of.setdefault(self.find(bit), []).append((bit, direction))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first_root = self.find(first)
        second_root = self.find(second)
        if first_root != second_root:
            self.parent[first_root] = second_root

    def pin_bit(self, instance, pin, index, count):
        block = self.blocks.get(instance.cell)
        if block is None or count == 1:
            return pin if count == 1 else f"{pin}[{count - 1 - index}]"
        return block.port_bits(pin)[index]

    def is_output(self, instance, pin_bit):
        block = self.blocks.get(instance.cell)
        pin = pin_bit.split("[")[0]
        if block is not None:
            return block.ports.get(pin) == "output"
        return pin in OUTPUT_PINS

    def pin_net(self, instance, pin_bit):
        pin = pin_bit.split("[")[0]
        bits = instance.pins.get(pin, [])
        for index, bit in enumerate(bits):
            if self.pin_bit(instance, pin, index, len(bits)) == pin_bit:
                return self.find(bit)
        return None

    def input_port(self, net):
        for bit, direction in self.port_of.get(net, []):
            if direction == "input":
                return bit
        return None

    def clock_root(self, net):
        """Follow a clock net back through buffers, inverters and clock gates to a port."""
        for _ in range(256):
            if net is None:
                return None
            port = self.input_port(net)
            if port is not None:
                return port
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            instance, _ = drivers[0]
            if instance.cell.startswith(BUFFERS + INVERTERS):
                net = self.pin_net(instance, "A")
            elif instance.cell.startswith(CLOCK_GATES):
                net = self.pin_net(instance, "CLK")
            else:
                return None
        return None


class ChainStep:
    def __init__(self, kind, instance, pin_in, pin_out, length, inversions):
        self.kind = kind
        self.instance = instance
        self.pin_in = pin_in
        self.pin_out = pin_out
        self.length = length
        self.inversions = inversions


class Chain:
    def __init__(self, index):
        self.index = index
        self.steps = []
        self.length = 0
        self.inversions = 0
        self.clocks = set()
        self.error = None

    def describe_last(self):
        if not self.steps:
            return f"scan_in[{self.index}]"
        step = self.steps[-1]
        return f"{step.instance.name}/{step.pin_out}"


def scan_sinks(connectivity, net, segments):
    """Scan inputs reached from a net through buffers and inverters, with their inversions."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit, direction in connectivity.port_of.get(net, []):
            if direction == "output" and bit.startswith("scan_out["):
                found.append(("port", bit, inversions))
        for instance, pin in connectivity.loads.get(net, []):
            if pin == "SCD" and instance.is_scan_cell():
                found.append(("flop", instance, inversions))
            elif instance.cell in segments and pin.startswith("scan_in["):
                found.append(("segment", (instance, pin), inversions))
            elif instance.cell.startswith(BUFFERS) and pin == "A":
                pending.append((connectivity.pin_net(instance, "X"), inversions))
            elif instance.cell.startswith(INVERTERS) and pin == "A":
                pending.append((connectivity.pin_net(instance, "Y"), inversions + 1))
    return found


def describe_sink(sink):
    kind, target, _ = sink
    if kind == "port":
        return target
    if kind == "flop":
        return f"{target.name}/SCD"
    instance, pin = target
    return f"{instance.name}/{pin}"


def trace_chain(connectivity, index, segments):
    """Follow scan_in[index] through SCD and Q pins and block segments to scan_out[index].

    segments maps a block's cell name to {chain index: Chain} of that block.
    """
    chain = Chain(index)
    net = connectivity.find(f"scan_in[{index}]")
    if connectivity.input_port(net) is None:
        chain.error = f"scan_in[{index}] is not a port of {connectivity.module.name}"
        return chain
    visited = set()
    while True:
        sinks = scan_sinks(connectivity, net, segments)
        if not sinks:
            chain.error = f"broken after {chain.describe_last()}: it reaches no scan input and no scan_out"
            return chain
        if len(sinks) > 1:
            names = ", ".join(describe_sink(sink) for sink in sinks[:4])
            chain.error = f"forks after {chain.describe_last()} into {names}"
            return chain
        kind, target, inversions = sinks[0]
        chain.inversions += inversions
        if kind == "port":
            if target != f"scan_out[{index}]":
                chain.error = f"ends on {target} instead of scan_out[{index}]"
            return chain
        if kind == "flop":
            instance = target
            if instance.name in visited:
                chain.error = f"loops back to {instance.name}"
                return chain
            visited.add(instance.name)
            clock = connectivity.clock_root(connectivity.pin_net(instance, "CLK"))
            chain.clocks.add(clock or f"no port ({instance.name}/CLK)")
            chain.steps.append(ChainStep("flop", instance, "SCD", "Q", 1, inversions))
            chain.length += 1
            net = connectivity.pin_net(instance, "Q")
        else:
            instance, pin = target
            key = (instance.name, pin)
            if key in visited:
                chain.error = f"loops back to {instance.name}/{pin}"
                return chain
            visited.add(key)
            inner_index = int(pin[len("scan_in["):-1])
            inner = segments[instance.cell].get(inner_index)
            if inner is None or inner.error:
                chain.error = f"passes {instance.name} chain {inner_index}, which is broken"
                return chain
            for inner_clock in inner.clocks:
                clock = connectivity.clock_root(connectivity.pin_net(instance, inner_clock))
                chain.clocks.add(clock or f"no port ({instance.name}/{inner_clock})")
            out_pin = f"scan_out[{inner_index}]"
            chain.steps.append(ChainStep("segment", instance, pin, out_pin, inner.length, inversions))
            chain.length += inner.length
            chain.inversions += inner.inversions
            net = connectivity.pin_net(instance, out_pin)
        if net is None:
            chain.error = f"broken after {chain.describe_last()}: the pin is not connected"
            return chain


def trace_module(module, blocks, block_chains, count):
    """Trace chains 0 to count - 1 of a module and count the scan cells that no chain reaches."""
    connectivity = Connectivity(module, blocks)
    chains = [trace_chain(connectivity, index, block_chains) for index in range(count)]
    chained = set()
    for chain in chains:
        for step in chain.steps:
            chained.add((step.instance.name, step.pin_in))
    unchained = [instance.name for instance in module.instances
                 if instance.is_scan_cell() and (instance.name, "SCD") not in chained]
    unused = []
    for instance in module.instances:
        if instance.cell in block_chains:
            for inner_index in block_chains[instance.cell]:
                if (instance.name, f"scan_in[{inner_index}]") not in chained:
                    unused.append(f"{instance.name} chain {inner_index}")
    return connectivity, chains, unchained, unused


def write_simulation_copy(source, destination):
    """Copy a netlist for Icarus, renaming every instance that shares its name with a net.

    Returns the number of renamed instances.
    """
    with open(source) as handle:
        text = handle.read()
    modules = Parser(text).modules()
    clashes = set()
    for module in modules.values():
        nets = set(module.ports) | set(module.widths)
        for left, right in module.assigns:
            nets.add(left.split("[")[0])
        for instance in module.instances:
            for bits in instance.pins.values():
                nets.update(bit.split("[")[0] if not bit.startswith("1'b") else bit for bit in bits)
        nets.update(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?\\?(\S+?)\s*;", text, flags=re.M))
        clashes.update(instance.text_name for instance in module.instances
                       if net_name(instance.text_name) in nets)

    def rename(match):
        name = match.group(2)
        if name not in clashes:
            return match.group(0)
        return f"{match.group(1)}{name}_cell{match.group(3)}"

    text = re.sub(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", rename, text, flags=re.M)
    with open(destination, "w") as handle:
        handle.write(text)
    return len(clashes)
