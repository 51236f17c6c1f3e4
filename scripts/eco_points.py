#!/usr/bin/env python3
"""A netlist change as a rectification of the base release's routed netlist.

We simulate both netlists bit-parallel over one block, cut at registers,
ports and macro outputs, and list what differs. The patch is a small template
written from the change (a Python file given with --template), over nets of
the old netlist that are found by their simulated signature, and it must make
the old netlist match the new one on every pattern.
"""

import argparse
import gzip
import importlib.util
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import read_settings
from gate_netlist import Connectivity, NetlistError, expand, read_netlist

PATTERNS = 65536
MASK = (1 << PATTERNS) - 1
SEED = 1400
CHUNK = 1024

# Spare gate types and their pins, output last
GATE_PINS = {
    "BUF": ("A", "Y"),
    "INV": ("A", "Y"),
    "NAND2": ("A", "B", "Y"),
    "NOR2": ("A", "B", "Y"),
    "AOI21": ("A1", "A2", "B", "Y"),
    "AOI22": ("A1", "A2", "B1", "B2", "Y"),
    "OAI21": ("A1", "A2", "B", "Y"),
    "OAI22": ("A1", "A2", "B1", "B2", "Y"),
    "XOR2": ("A", "B", "Y"),
    "XNOR2": ("A", "B", "Y"),
    "DFFQN": ("D", "QN"),
}


def gate_value(function, values):
    inverse = lambda value: value ^ MASK
    if function == "BUF":
        return values["A"]
    if function == "INV":
        return inverse(values["A"])
    if function == "NAND2":
        return inverse(values["A"] & values["B"])
    if function == "NOR2":
        return inverse(values["A"] | values["B"])
    if function == "AOI21":
        return inverse(values["A1"] & values["A2"] | values["B"])
    if function == "AOI22":
        return inverse(values["A1"] & values["A2"] | values["B1"] & values["B2"])
    if function == "OAI21":
        return inverse((values["A1"] | values["A2"]) & values["B"])
    if function == "OAI22":
        return inverse((values["A1"] | values["A2"]) & (values["B1"] | values["B2"]))
    if function == "XOR2":
        return values["A"] ^ values["B"]
    if function == "XNOR2":
        return inverse(values["A"] ^ values["B"])
    raise ValueError(f"no combinational function {function}")


def fail(message):
    sys.exit(f"eco_points: {message}")


# Liberty functions

class Expression:
    """A Liberty boolean function, parsed once and evaluated on bit vectors."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.text = text
        self.words = []
        position = 0
        while position < len(text.rstrip()):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read function {text!r}")
            self.words.append(match.group(1))
            position = match.end()
        self.index = 0
        self.tree = self.union()
        if self.index != len(self.words):
            raise ValueError(f"cannot read function {text!r}")

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def union(self):
        tree = self.product()
        while self.peek() in ("+", "|"):
            self.index += 1
            tree = ("or", tree, self.product())
        return tree

    def product(self):
        tree = self.exclusive()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.index += 1
            tree = ("and", tree, self.exclusive())
        return tree

    def exclusive(self):
        tree = self.factor()
        while self.peek() == "^":
            self.index += 1
            tree = ("xor", tree, self.factor())
        return tree

    def factor(self):
        word = self.peek()
        if word is None:
            raise ValueError(f"function {self.text!r} ends early")
        self.index += 1
        if word == "!":
            tree = ("not", self.factor())
        elif word == "(":
            tree = self.union()
            if self.peek() != ")":
                raise ValueError(f"unbalanced function {self.text!r}")
            self.index += 1
        elif word in ("0", "1"):
            tree = ("constant", int(word))
        else:
            tree = ("pin", word)
        while self.peek() == "'":
            self.index += 1
            tree = ("not", tree)
        return tree

    def pins(self, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == "pin":
            return {tree[1]}
        if tree[0] == "constant":
            return set()
        return set().union(*(self.pins(branch) for branch in tree[1:]))

    def value(self, values, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "constant":
            return MASK if tree[1] else 0
        if kind == "not":
            return self.value(values, tree[1]) ^ MASK
        first, second = self.value(values, tree[1]), self.value(values, tree[2])
        if kind == "and":
            return first & second
        if kind == "or":
            return first | second
        return first ^ second


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clock_gate = False
        self.gate_roles = {}

    @property
    def flop(self):
        return self.state is not None

    def inputs(self):
        return sorted(pin for pin, direction in self.directions.items() if direction == "input")


LIBERTY_LINE = re.compile(
    r"^\s*(?:(cell|pin|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?|"
    r"(direction|function|next_state|clock_gating_integrated_cell|"
    r"clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin|clock_gate_clock_pin)\s*:\s*\"?([^\";]*)\"?\s*;)")


def read_liberty(paths):
    """Directions, functions and state of every cell, from the kit's Liberty."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        depth = pin_depth = 0
        with opener(path, "rt") as handle:
            for line in handle:
                match = LIBERTY_LINE.match(line)
                if match:
                    group, name, attribute, value = match.groups()
                    if group == "cell":
                        cell = cells.setdefault(name.strip(), LibertyCell(name.strip()))
                        depth = 0
                    elif group == "pin" and cell is not None:
                        pin, pin_depth = name.strip(), depth
                    elif group == "ff" and cell is not None:
                        cell.state = [word.strip() for word in name.split(",")]
                    elif group in ("latch", "statetable") and cell is not None and not cell.clock_gate:
                        cell.state = ["latch"]
                    elif attribute == "clock_gating_integrated_cell" and cell is not None:
                        cell.clock_gate = True
                        cell.state = None
                    elif attribute == "direction" and pin is not None:
                        cell.directions[pin] = value.strip()
                    elif attribute == "function" and pin is not None:
                        cell.functions[pin] = Expression(value)
                    elif attribute == "next_state" and cell is not None:
                        cell.next_state = Expression(value)
                    elif attribute and attribute.startswith("clock_gate_") and pin is not None and value.strip() == "true":
                        cell.gate_roles[attribute] = pin
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
    for cell in cells.values():
        if cell.clock_gate:
            cell.state = None
            cell.directions.pop("IQ", None)
    return cells


# Netlists

def register_key(instance_name):
    """The RTL name of a register instance, without the escape and the $ suffix."""
    return instance_name.lstrip("\\").split("$")[0]


class Design:
    """One flat netlist with its cells' functions."""

    def __init__(self, path, cells, block, block_ports):
        self.path = path
        self.cells = cells
        self.block = block
        self.block_ports_named = block_ports
        try:
            modules = read_netlist(path)
        except (OSError, NetlistError) as error:
            fail(str(error))
        used = {instance.cell for module in modules.values() for instance in module.instances}
        tops = [module for name, module in modules.items() if name not in used]
        if len(tops) != 1:
            fail(f"{path}: {len(tops)} top modules")
        self.module = top = tops[0]

        # Macros have no Liberty here, so their pins are taken as loads and a
        # net that only a macro pin can drive becomes a free input.
        directions = {}
        for name, cell in cells.items():
            directions[name] = {pin: (direction, [pin]) for pin, direction in cell.directions.items()}
        self.macros = set()
        for instance in top.instances:
            if instance.cell in cells or not instance.pins:
                continue
            self.macros.add(instance.name)
            pins = directions.setdefault(instance.cell, {})
            for pin, terms in instance.pins.items():
                width = len(expand(top, terms))
                pins.setdefault(pin, ("inout", [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)] if width > 1 else [pin]))
        try:
            self.connectivity = Connectivity(top, directions)
        except NetlistError as error:
            fail(f"{path}: {error}")
        self.instances = {instance.name: instance for instance in top.instances}

        self.macro_outputs = {}
        for net, loads in self.connectivity.loads.items():
            for instance, pin in loads:
                if instance != "port" and instance.name in self.macros:
                    self.macro_outputs.setdefault(net, f"{instance.name.lstrip(chr(92))}/{pin}")

        self.registers = {}
        for instance in top.instances:
            cell = cells.get(instance.cell)
            if cell is not None and cell.flop:
                if cell.state == ["latch"]:
                    continue
                key = register_key(instance.name)
                if key in self.registers:
                    fail(f"{path}: two registers named {key}")
                self.registers[key] = instance

    def cell(self, instance):
        return self.cells[instance.cell]

    def pin_net(self, instance, pin):
        return self.connectivity.pin_nets[instance.name].get(pin)

    def driver(self, net):
        return self.connectivity.driver.get(net)

    def loads(self, net):
        return self.connectivity.loads.get(net, [])

    def port_net(self, bit):
        return self.connectivity.net(bit)

    def block_registers(self):
        return sorted(key for key in self.registers if key.startswith(self.block))

    def block_ports(self):
        return [bit for port in self.block_ports_named for bit in self.module.bits(port)]

    # A register's clock is traced back through buffers, inverters and clock
    # gates to a port. The register holds while any gate on the way is off.
    def clock_gates(self, instance):
        gates = []
        net = self.pin_net(instance, "CLK")
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.driver(net)
            if source is None:
                fail(f"{self.path}: clock of {instance.name} has no driver at {net}")
            if source[0] == "port":
                return gates
            driver = source[0]
            cell = self.cell(driver)
            if cell.clock_gate:
                gates.append(driver)
                net = self.pin_net(driver, cell.gate_roles["clock_gate_clock_pin"])
                continue
            inputs = cell.inputs()
            function = cell.functions.get(source[1])
            if len(inputs) == 1 and function is not None and function.pins() == set(inputs):
                net = self.pin_net(driver, inputs[0])
                continue
            fail(f"{self.path}: clock of {instance.name} passes through {driver.name} ({driver.cell})")
        fail(f"{self.path}: clock of {instance.name} runs in a loop")


def flop_inversion(cell):
    """True where the flop's state variable holds the complement of its D."""
    values = {pin: 0 for pin in cell.next_state.pins()}
    values["D"] = MASK
    return cell.next_state.value(values) == 0


class Patch:
    """Gates and moved load pins laid over a design."""

    def __init__(self):
        self.gates = {}
        self.outputs = {}
        self.moves = {}
        self.count = Counter()

    def gate(self, function, name=None, **pins):
        prefix = "eco_" + function.lower()
        self.count[prefix] += 1
        name = name or f"{prefix}_{self.count[prefix]}"
        output = GATE_PINS[function][-1]
        pins[output] = pins.get(output) or f"{name}_{output.lower()}"
        wanted = set(GATE_PINS[function]) - ({"B2"} if function == "OAI21" else set())
        if set(pins) != wanted:
            raise ValueError(f"{function} {name} wired on {sorted(pins)}")
        self.gates[name] = (function, pins)
        self.outputs[pins[output]] = name
        return pins[output]

    def move(self, instance, pin, net):
        self.moves[instance, pin] = net

    def cells(self):
        return Counter(function for function, _ in self.gates.values())


class Simulation:
    """Values of the nets of a design (and a patch) on the shared patterns."""

    def __init__(self, design, variables, template, patch=None):
        self.design = design
        self.variables = variables
        self.template = template
        self.patch = patch or Patch()
        self.values = {}
        self.depth = {}

    def variable(self, name):
        if name not in self.variables:
            self.variables[name] = random_word(name, self.template.block, self.template.seed)
        return self.variables[name]

    def input_net(self, instance, pin):
        return self.patch.moves.get((instance.name, pin), self.design.pin_net(instance, pin))

    def net(self, net):
        if net in self.values:
            return self.values[net]
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            inputs = self.fanin(current)
            missing = [name for name in inputs.values() if name not in self.values]
            if missing:
                if len(pending) > 100000:
                    fail(f"combinational loop at {current}")
                pending += missing
                continue
            pending.pop()
            self.values[current], self.depth[current] = self.evaluate(current, inputs)
        return self.values[net]

    def fanin(self, net):
        """Nets that the value of a net needs first, by pin."""
        if net in ("1'b0", "1'b1") or net in self.variables:
            return {}
        if net in self.patch.outputs:
            function, pins = self.patch.gates[self.patch.outputs[net]]
            if function == "DFFQN":
                return {}
            return {pin: pins[pin] for pin in GATE_PINS[function][:-1] if pin in pins}
        source = self.design.driver(net)
        if source is None or source[0] == "port":
            return {}
        instance, pin = source
        cell = self.design.cell(instance)
        if cell.flop or cell.clock_gate:
            return {}
        function = cell.functions.get(pin)
        if function is None:
            fail(f"{self.design.path}: {instance.cell} has no function on {pin}")
        nets = {}
        for name in function.pins():
            nets[name] = self.input_net(instance, name)
            if nets[name] is None:
                fail(f"{self.design.path}: {instance.name}/{name} is unconnected")
        return nets

    def evaluate(self, net, inputs):
        values = {pin: self.values[name] for pin, name in inputs.items()}
        depth = 1 + max((self.depth[name] for name in inputs.values()), default=-1)
        if net == "1'b0":
            return 0, 0
        if net == "1'b1":
            return MASK, 0
        if net in self.patch.outputs:
            name = self.patch.outputs[net]
            function, _ = self.patch.gates[name]
            if function == "DFFQN":
                return self.variable(self.template.new_registers[name]) ^ MASK, 0
            return gate_value(function, values), depth
        source = self.design.driver(net)
        if source is None:
            macro = self.design.macro_outputs.get(net)
            if macro is None:
                fail(f"{self.design.path}: net {net} has no driver")
            return self.variable(macro), 0
        if source[0] == "port":
            if source[1] in self.template.constants:
                return (MASK if self.template.constants[source[1]] else 0), 0
            return self.variable(source[1]), 0
        instance, pin = source
        cell = self.design.cell(instance)
        if cell.clock_gate:
            fail(f"{self.design.path}: gated clock {net} of {instance.name} reaches logic")
        if cell.flop:
            state = self.variable(register_key(instance.name)) ^ (MASK if flop_inversion(cell) else 0)
            values = {cell.state[0]: state, cell.state[1]: state ^ MASK}
            return cell.functions[pin].value(values), 0
        if not values and cell.functions[pin].pins():
            fail(f"{self.design.path}: {instance.name} has no inputs")
        return cell.functions[pin].value(values), depth

    def next_state(self, key):
        """The register's next value: its D function, or hold while a clock gate is off."""
        if key not in self.design.registers:
            for name, (function, pins) in self.patch.gates.items():
                if function == "DFFQN" and self.template.new_registers.get(name) == key:
                    return self.net(pins["D"])
            return None
        instance = self.design.registers[key]
        cell = self.design.cell(instance)
        values = {pin: self.net(self.input_net(instance, pin)) for pin in cell.next_state.pins()}
        data = cell.next_state.value(values) ^ (MASK if flop_inversion(cell) else 0)
        enable = MASK
        for gate in self.design.clock_gates(instance):
            gate_cell = self.design.cell(gate)
            on = self.net(self.input_net(gate, gate_cell.gate_roles["clock_gate_enable_pin"]))
            test = gate_cell.gate_roles.get("clock_gate_test_pin")
            if test:
                on |= self.net(self.input_net(gate, test))
            enable &= on
        hold = self.variable(key)
        return (data & enable) | (hold & (enable ^ MASK))

    def port(self, bit):
        return self.net(self.design.port_net(bit))

    def outcomes(self, registers, ports):
        found = {}
        for key in registers:
            value = self.next_state(key)
            if value is not None:
                found[f"register {key}"] = value
        for bit in ports:
            found[f"port {bit}"] = self.port(bit)
        return found


# Patterns: in each chunk the bits of one bus share a strong bias, and so do
# the single-bit ports and the single-bit registers, so that a wide compare (an
# address equal to zero, say) or a whole bus write comes true often enough. A
# bias is made by an AND or an OR of several fair words (AND of five gives 1/32).
BIASES = (("and", 5), ("and", 3), ("and", 1), ("or", 3), ("or", 5))


def random_word(name, block, seed):
    if "[" in name:
        bus = name.split("[")[0]
    else:
        bus = "registers" if name.startswith(block) else "ports"
    word = 0
    for chunk in range(PATTERNS // CHUNK):
        kind, count = random.Random(f"{seed}:{bus}:{chunk}").choice(BIASES)
        generator = random.Random(f"{seed}:{name}:{chunk}")
        bits = generator.getrandbits(CHUNK)
        for _ in range(count - 1):
            bits = bits & generator.getrandbits(CHUNK) if kind == "and" else bits | generator.getrandbits(CHUNK)
        word |= bits << (chunk * CHUNK)
    return word


def fanout_nets(design, start):
    """Nets that a net reaches through logic, up to registers."""
    if start is None:
        return set()
    seen = {start}
    pending = [start]
    while pending:
        net = pending.pop()
        for instance, pin in design.loads(net):
            if instance == "port" or instance.name in design.macros:
                continue
            cell = design.cell(instance)
            if cell.flop or cell.clock_gate:
                continue
            for output in cell.functions:
                following = design.pin_net(instance, output)
                if following and following not in seen:
                    seen.add(following)
                    pending.append(following)
    return seen


# Spare masters for each patch function. OAI21 is an OAI22 with B2 on the
# group's low tie, because the groups hold no OAI21.
SPARE_MASTERS = {
    "BUF": "BUFx3_ASAP7_75t_R",
    "INV": "INVx1_ASAP7_75t_R",
    "NAND2": "NAND2x1_ASAP7_75t_R",
    "NOR2": "NOR2x1_ASAP7_75t_R",
    "AOI21": "AOI21x1_ASAP7_75t_R",
    "AOI22": "AOI22x1_ASAP7_75t_R",
    "OAI21": "OAI22x1_ASAP7_75t_R",
    "OAI22": "OAI22x1_ASAP7_75t_R",
    "XOR2": "XOR2x2_ASAP7_75t_R",
    "XNOR2": "XNOR2x2_ASAP7_75t_R",
    "DFFQN": "SDFHx1_ASAP7_75t_R",
}


def buffer_pins(cell):
    """Input and output pin of a plain buffer, or None."""
    inputs = cell.inputs()
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        function = cell.functions.get(outputs[0])
        if function is not None and function.tree == ("pin", inputs[0]):
            return inputs[0], outputs[0]
    return None


def input_buffer(design, port):
    """The net behind an input port's own buffer."""
    loads = design.loads(design.port_net(port))
    if len(loads) != 1 or loads[0][0] == "port" or buffer_pins(design.cell(loads[0][0])) is None:
        fail(f"{design.path}: {port} does not drive exactly one buffer")
    instance = loads[0][0]
    return design.pin_net(instance, buffer_pins(design.cell(instance))[1])


def output_buffer(design, port):
    """The load pin and net in front of an output port's own buffer."""
    source = design.driver(design.port_net(port))
    if source is None or source[0] == "port" or buffer_pins(design.cell(source[0])) is None:
        fail(f"{design.path}: {port} is not driven by a buffer")
    pin = buffer_pins(design.cell(source[0]))[0]
    return (source[0].name, pin), design.pin_net(source[0], pin)


class Points:
    """Nets of the old netlist found by their signature, in either polarity.

    A net that the moved loads reach changes with the patch, so it is taken
    only as an anchor, which the template names because it is meant to change.
    A symbol that no single net carries is taken as the AND of a few nets
    that each hold it, picked greedily.
    """

    def __init__(self, simulation, moved_net, anchors, symbols):
        self.simulation = simulation
        self.downstream = fanout_nets(simulation.design, moved_net)
        self.clean = defaultdict(list)
        self.every = defaultdict(list)
        # A port keeps its own buffer, so a port net is never a point.
        design = simulation.design
        for net in sorted(simulation.values, key=lambda net: (simulation.depth[net], net)):
            source = design.driver(net)
            if net.startswith("1'b") or source is None or source[0] == "port":
                continue
            self.every[simulation.values[net]].append(net)
            if net not in self.downstream:
                self.clean[simulation.values[net]].append(net)
        self.targets = {symbol: function(simulation.variable) for symbol, function in symbols.items()}
        self.anchors = dict(anchors)
        self.targets.update({symbol: simulation.values[net] for symbol, net in anchors.items()})
        self.factors = {symbol: self.cover(symbol) for symbol in self.targets}

    def candidates(self, symbol, polarity):
        target = self.targets[symbol] ^ (0 if polarity else MASK)
        if symbol in self.anchors:
            return [self.anchors[symbol]] if polarity else self.every.get(target, [])
        return self.clean.get(target, [])

    def term(self, value):
        return (self.clean[value][0] if self.clean.get(value) else None,
                self.clean[value ^ MASK][0] if self.clean.get(value ^ MASK) else None)

    def cover(self, symbol, most=4):
        """Terms (true net, complement net) whose AND is the symbol."""
        if self.candidates(symbol, True) or self.candidates(symbol, False):
            true, complement = self.candidates(symbol, True), self.candidates(symbol, False)
            return [(true[0] if true else None, complement[0] if complement else None)]
        target = self.targets[symbol]
        covers = sorted({function for value, nets in self.clean.items() if nets for function in (value, value ^ MASK)
                         if target & (function ^ MASK) == 0 and function != MASK},
                        key=lambda function: (self.depth(function), function))
        chosen, current = [], MASK
        while current != target and len(chosen) < most:
            best = min(covers, key=lambda function: (current & function).bit_count(), default=None)
            if best is None or current & best == current:
                return []
            chosen.append(best)
            current &= best
        return [self.term(function) for function in chosen] if current == target else []

    def depth(self, function):
        nets = self.clean.get(function) or self.clean.get(function ^ MASK)
        return self.simulation.depth[nets[0]]


class Builder:
    """Nets for the template. A term is a pair of nets (true, complement),
    either of which may be missing and is then made with an inverter."""

    def __init__(self, points, prefer_nor):
        self.points = points
        self.prefer_nor = prefer_nor
        self.patch = Patch()
        self.inverters = {}
        self.used = {}
        self.missing = []

    def terms(self, symbol):
        found = self.points.factors[symbol]
        if not found:
            self.missing.append(symbol)
            return [(f"missing_{symbol}", None)]
        self.used[symbol] = found
        return found

    def literal(self, term, polarity):
        true, complement = term
        wanted, other = (true, complement) if polarity else (complement, true)
        if wanted:
            return wanted
        if other not in self.inverters:
            self.inverters[other] = self.patch.gate("INV", A=other)
        return self.inverters[other]

    def missing_count(self, term, polarity):
        wanted, other = term if polarity else term[::-1]
        return 0 if wanted or other in self.inverters else 1

    def conjunction(self, terms, polarity):
        """AND of the terms (polarity true) or its complement."""
        if len(terms) == 1:
            return self.literal(terms[0], polarity)
        if len(terms) > 2:
            half = (len(terms) + 1) // 2
            terms = [(self.conjunction(terms[:half], True), None), (self.conjunction(terms[half:], True), None)]
        first, second = terms
        nand = 1 + self.missing_count(first, True) + self.missing_count(second, True) + polarity
        nor = 1 + self.missing_count(first, False) + self.missing_count(second, False) + (not polarity)
        if (nor, not self.prefer_nor) < (nand, self.prefer_nor):
            output = self.patch.gate("NOR2", A=self.literal(first, False), B=self.literal(second, False))
            return output if polarity else self.patch.gate("INV", A=output)
        output = self.patch.gate("NAND2", A=self.literal(first, True), B=self.literal(second, True))
        return self.patch.gate("INV", A=output) if polarity else output

    def net(self, symbol, polarity=True):
        return self.conjunction(self.terms(symbol), polarity)



def differences(first, second, names):
    return [name for name in names if first.get(name) != second.get(name)]


class Template:
    """The change's own part: the block, its ports, the symbols, and the
    function that writes the patch from the points.

    A template file sets BLOCK (the prefix of the block's registers), PORTS
    and the functions prepare(design, simulation) and build(builder, context,
    form). It may set CONSTANTS (port: 0 or 1), NEW_REGISTERS (patch flop:
    register of the new netlist), SYMBOLS (name: function of the cut
    variables), FORMS and SEED. input_buffer, output_buffer, fail and MASK are
    there for it to use.
    """

    def __init__(self, path):
        spec = importlib.util.spec_from_file_location("eco_template", path)
        if spec is None or not Path(path).is_file():
            fail(f"missing template {path}")
        module = importlib.util.module_from_spec(spec)
        module.input_buffer, module.output_buffer, module.fail, module.MASK = input_buffer, output_buffer, fail, MASK
        try:
            spec.loader.exec_module(module)
        except Exception as error:
            fail(f"{path}: {type(error).__name__}: {error}")
        missing = [name for name in ("BLOCK", "PORTS", "prepare", "build") if not hasattr(module, name)]
        if missing:
            fail(f"{path} lacks {' '.join(missing)}")
        self.path = path
        self.block = module.BLOCK
        self.ports = tuple(module.PORTS)
        self.constants = dict(getattr(module, "CONSTANTS", {}))
        self.new_registers = dict(getattr(module, "NEW_REGISTERS", {}))
        self.symbols = dict(getattr(module, "SYMBOLS", {}))
        self.forms = tuple(getattr(module, "FORMS", (None,)))
        self.seed = getattr(module, "SEED", SEED)
        self.prepare = module.prepare
        self.write = module.build

    def build(self, points, context, form, prefer_nor):
        builder = Builder(points, prefer_nor)
        self.write(builder, context, form)
        return builder


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="routed netlist of the release in silicon")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--template", required=True, help="the change's template (Python)")
    parser.add_argument("--lib", nargs="+", required=True, help="the kit's Liberty files")
    parser.add_argument("--settings", required=True, help="the level's flow settings, for the spare groups")
    parser.add_argument("--groups", nargs="+", type=int, required=True,
                        help="numbers of the spare groups that may hold the patch")
    parser.add_argument("--out", required=True, help="patch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path in [args.old, args.new, args.settings, *args.lib]:
        if not Path(path).is_file():
            fail(f"missing {path}")
    template = Template(args.template)
    try:
        cells = read_liberty(args.lib)
    except (OSError, ValueError) as error:
        fail(str(error))
    old = Design(args.old, cells, template.block, template.ports)
    new = Design(args.new, cells, template.block, template.ports)
    lines = []

    def say(text=""):
        lines.append(text)
        print(text)

    # a. both netlists on the same patterns
    variables = {}
    old_run, new_run = Simulation(old, variables, template), Simulation(new, variables, template)
    ports = old.block_ports()
    if ports != new.block_ports() or not ports:
        fail("the block's ports differ between the netlists")
    registers = sorted(set(old.block_registers()) | set(new.block_registers()))
    before = old_run.outcomes([key for key in registers if key in old.registers], ports)
    after = new_run.outcomes([key for key in registers if key in new.registers], ports)
    say(f"old: {args.old}")
    say(f"new: {args.new}")
    say(f"template: {args.template}")
    say(f"{len(old.block_registers())} old and {len(new.block_registers())} new registers of the block, "
        f"{len(ports)} port bits, {len(variables)} free inputs, {PATTERNS} patterns")

    # b. what the change touches
    names = sorted(set(before) | set(after))
    changed = differences(before, after, names)
    say()
    say(f"changed ({len(changed)}):")
    for name in changed:
        where = "" if name in before and name in after else (" (new only)" if name in after else " (old only)")
        say(f"  {name}{where}")
    for register in template.new_registers.values():
        if register not in new.registers:
            fail(f"{args.new} has no register {register}")

    # c. anchors and points in the old netlist
    context = template.prepare(old, old_run)
    points = Points(old_run, context.get("moved"), context.get("anchors", {}), template.symbols)

    # d. the cheapest form of the template that the groups can hold
    held = Counter()
    for master in read_settings(args.settings).get("SPARE_GROUP", "").split():
        held[master] += len(args.groups)
    if not held:
        fail(f"{args.settings} has no SPARE_GROUP")
    options = []
    for form in template.forms:
        for prefer_nor in (False, True):
            build = template.build(points, context, form, prefer_nor)
            if build.missing:
                continue
            needed = Counter()
            for function, count in build.patch.cells().items():
                needed[SPARE_MASTERS[function]] += count
            fits = all(count <= held[master] for master, count in needed.items())
            options.append((not fits, sum(needed.values()), len(options), form, prefer_nor, needed, build))
    if not options:
        build = template.build(points, context, template.forms[0], False)
        fail(f"points not found in {args.old}: {', '.join(build.missing)}")
    options.sort(key=lambda option: option[:3])
    short, total, _, form, prefer_nor, needed, build = options[0]
    patch = build.patch

    patched_run = Simulation(old, variables, template, patch)
    patched = patched_run.outcomes(registers, ports)
    wrong = differences(patched, after, names)
    disturbed = differences(patched, before, [name for name in names if name not in changed])

    say()
    for note in context.get("notes", []):
        say(note)
    say()
    say("points (symbol: nets of each factor, true / complement, and candidates of the whole):")
    for symbol in list(template.symbols) + list(points.anchors):
        counted = f"{len(points.candidates(symbol, True))} / {len(points.candidates(symbol, False))} candidates"
        factors = points.factors[symbol]
        shown = " & ".join(f"({true or '-'} / {complement or '-'})" for true, complement in factors) or "not found"
        say(f"  {symbol:13} {counted:20} {shown}{'' if symbol in build.used else ' (not used)'}")
    say()
    say("forms tried (cells, fits the groups): " + ", ".join(
        f"{option[3]}/{'NOR2' if option[4] else 'NAND2'} {option[1]} {'no' if option[0] else 'yes'}" for option in options))
    say(f"taken: form {form}, {'NOR2' if prefer_nor else 'NAND2'} first for decodes")

    say()
    say("cells needed against groups " + ", ".join(str(group) for group in args.groups) + ":")
    say(f"  {'master':22} {'needed':>6} {'held':>5}")
    for master in sorted(set(needed) | set(held)):
        say(f"  {master:22} {needed[master]:6} {held[master]:5}")
    say(f"  {'total':22} {sum(needed.values()):6} {sum(held.values()):5}")
    say("  by function: " + ", ".join(f"{function} {count}" for function, count in sorted(patch.cells().items())))
    if short:
        say("  the groups cannot hold this patch")

    say()
    say(f"patched old against new: {len(names)} items, {len(wrong)} differ")
    for name in wrong:
        say(f"  differs: {name}")
    say(f"patched old against old, items outside the change: {len(names) - len(changed)}, {len(disturbed)} differ")
    for name in disturbed:
        say(f"  disturbed: {name}")

    with open(args.out, "w") as handle:
        for name, (function, pins) in patch.gates.items():
            output = GATE_PINS[function][-1]
            wired = [f"{output}={pins[output]}"] + [f"{pin}={pins[pin]}" for pin in GATE_PINS[function][:-1] if pin in pins]
            handle.write(f"gate {name} {function} {' '.join(wired)}\n")
        for (instance, pin), net in sorted(patch.moves.items()):
            handle.write(f"move {instance} {pin} {net}\n")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    if wrong or disturbed:
        fail(f"the patch leaves {len(wrong)} items unlike the new netlist and disturbs {len(disturbed)}")
    if not changed:
        fail("the netlists do not differ in the block")
    print(f"eco_points: {len(patch.gates)} gates, {len(patch.moves)} moves, matches the new netlist on all {PATTERNS} patterns")


if __name__ == "__main__":
    main()
