"""Reader for the router's flat gate netlists, bit by bit."""

import gzip
import re
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)

CONSTANT_BITS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz", "?": "1'bz"}


class NetlistError(Exception):
    pass


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def tokens(text):
    text = COMMENTS.sub(" ", text)
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"cannot read {gap.strip()[:40]!r}")
        found.append(match.group())
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"cannot read {text[position:].strip()[:40]!r}")
    return found


def constant_bits(token):
    size, _, value = token.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "s":
        base, digits = digits[0], digits[1:]
    if base == "b":
        bits = [CONSTANT_BITS[digit] for digit in digits]
    elif base == "h":
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [CONSTANT_BITS[digit]] * 4
            else:
                bits += [CONSTANT_BITS[bit] for bit in f"{int(digit, 16):04b}"]
    elif base == "d":
        bits = [CONSTANT_BITS[bit] for bit in bin(int(digits))[2:]]
    else:
        raise NetlistError(f"constant {token} is not supported")
    width = int(size) if size else len(bits)
    bits = [CONSTANT_BITS["0"]] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        return [bit for port in self.ports if direction in (None, self.directions[port])
                for bit in self.bits(port)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, words):
        self.words = words
        self.index = 0

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and word != expected:
            raise NetlistError(f"expected {expected!r}, found {word!r}")
        self.index += 1
        return word

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if bounds:
                module.ranges[name] = bounds
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"parameters on an instance of {cell} are not supported")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def expression(self):
        """A connection as a list of terms: (name, None), (name, index), (name, (high, low)) or a constant."""
        word = self.take()
        if word == "{":
            terms = []
            while True:
                terms += self.expression()
                if self.take() == "}":
                    return terms
        if "'" in word:
            return [("constant", bit) for bit in constant_bits(word)]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                return [(word, (high, low))]
            self.take("]")
            return [(word, high)]
        return [(word, None)]


def expand(module, terms):
    bits = []
    for name, select in terms:
        if name == "constant":
            bits.append(select)
        elif select is None:
            bits += module.bits(name)
        elif isinstance(select, tuple):
            high, low = select
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(f"{name}[{select}]")
    return bits


def read_netlist(path):
    try:
        return Parser(tokens(read_text(path))).modules()
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}") from None


CELL_PORTS = re.compile(r"^\s*module\s+(\S+)\s*\(.*?\);(.*?)^\s*endmodule", re.DOTALL | re.MULTILINE)
DIRECTION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.MULTILINE)


def cell_directions(paths):
    """Pin directions of the cell models, by cell name."""
    cells = {}
    for path in paths:
        for match in CELL_PORTS.finditer(COMMENTS.sub(" ", read_text(path))):
            pins = {}
            for direction, names in DIRECTION.findall(match.group(2)):
                bounds = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", names)
                names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", names)
                for name in names.replace(",", " ").split():
                    module = Module(name)
                    if bounds:
                        module.ranges[name] = (int(bounds.group(1)), int(bounds.group(2)))
                    pins[name] = (direction, module.bits(name))
            cells[match.group(1)] = pins
    return cells


def threshold_twin(cell):
    """The RVT cell of an LVT or SLVT one, because the kit models RVT cells only."""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


class Connectivity:
    """Drivers and loads of every bit of one module, with assigns merged."""

    def __init__(self, module, directions):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            left_bits, right_bits = expand(module, left), expand(module, right)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                self.join(target, source)

        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_nets = defaultdict(dict)
        for bit in module.port_bits("input"):
            self.driver[self.net(bit)] = ("port", bit)
        for bit in module.port_bits("output"):
            self.loads[self.net(bit)].append(("port", bit))

        for instance in module.instances:
            pins = directions.get(instance.cell) or directions.get(threshold_twin(instance.cell))
            if pins is None and not instance.pins:
                continue
            if pins is None:
                raise NetlistError(f"no model for cell {instance.cell}")
            for pin, terms in instance.pins.items():
                bits = expand(module, terms)
                if not bits:
                    continue
                if pin not in pins:
                    raise NetlistError(f"{instance.cell} has no pin {pin}")
                direction, pin_bits = pins[pin]
                if len(bits) != len(pin_bits):
                    raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits for a port of {len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.net(bit)
                    self.pin_nets[instance.name][pin_bit] = net
                    if direction == "output":
                        if net in self.driver and not net.startswith("1'b"):
                            raise NetlistError(f"net {net} has two drivers")
                        self.driver[net] = (instance, pin_bit)
                    else:
                        self.loads[net].append((instance, pin_bit))

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.alias[first] = second

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit


def module_pins(module):
    """Pin directions and widths of a netlist module, for its instances in a parent."""
    return {port: (module.directions[port], module.bits(port)) for port in module.ports}


def port_declaration(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        return f"[{high}:{low}] {port}"
    return port


def bench_instance(module, drives, name="dut"):
    """A netlist module in a testbench, with the inputs not in drives tied low."""
    lines = []
    for port in module.ports:
        if module.directions[port] == "input" and port in drives:
            lines.append(f"  logic {port_declaration(module, port)};")
        elif module.directions[port] != "input":
            lines.append(f"  wire {port_declaration(module, port)};")
    connections = []
    for port in module.ports:
        if module.directions[port] == "input" and port not in drives:
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}({port})")
    lines.append(f"  {module.name} {name} (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines)
