#!/usr/bin/env python3
"""Functional patch of a routed node, derived from two synthesized netlists.

Both netlists come from the same synthesis script, whose register policy
keeps every register under its RTL name, so registers, ports and macro pins
pair by name while gate and net names do not. The two netlists are simulated
on the same random values at every register output, input port and macro
output, and every register's next state (its D input, under its clock
gate's enable), every output port and every macro input is compared. What
differs, and every register that only the new netlist has, is taken from
the new netlist with its whole combinational fan-in cone, down to registers,
ports, macro outputs and ties. The patch is written as a Tcl script of
calls (patch_leaf_*, patch_cell, patch_clock, patch_output) that the ECO's
layout script defines and applies to the routed database by query.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1
CLOCK_PORTS = ("clk", "pclk")
PREFIX = "eco_"


# Liberty functions
def read_liberty(paths, wanted):
    """Output pin functions of the cells named in wanted, as Python expressions."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = block_at(text, match.end() - 1)
            pins = {}
            inputs = []
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_at(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    pins[pin.group(1)] = function.group(1) if function else None
            cells[name] = {"inputs": inputs, "outputs": pins}
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise SystemExit(f"functional_patch: no Liberty cell for {missing[:5]}")
    return cells


def block_at(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise SystemExit("functional_patch: unbalanced Liberty group")


def compile_function(function, cell, pin):
    """A Liberty function as a Python expression over v[PIN], on WIDTH-bit vectors."""
    tokens = re.findall(r"\w+|[!'()*+^&|]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise SystemExit(f"functional_patch: unreadable function of {cell}/{pin}: {function}")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "M" if token == "1" else "0"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            result = f"v['{token}']"
        else:
            raise SystemExit(f"functional_patch: unreadable function of {cell}/{pin}: {function}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def conjunction():
        result = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            result = f"{result} & {primary()}"
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result}) ^ ({conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result}) | ({exclusive()})"
        return result

    expression = disjunction()
    if position != len(tokens):
        raise SystemExit(f"functional_patch: unreadable function of {cell}/{pin}: {function}")
    return eval(f"lambda v, M: {expression}")


# LEF pin directions of macros and hardened blocks
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            directions[macro.group(1)] = pins
    return directions


# netlist
class Netlist:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            raise SystemExit(f"functional_patch: no module in {path}")
        self.top = module.group(1)
        body = module.group(3)
        self.inputs, self.outputs = [], []
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in [item.strip() for item in names.split(",")]:
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        if re.search(r"^\s*assign\b", body, re.M):
            raise SystemExit(f"functional_patch: {path} has assign statements, which this reader does not take")
        self.cells = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
        for master, name, pins in pattern.findall(body):
            if master in ("input", "output", "wire", "module"):
                continue
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        bit = bit[1:] if bit.startswith("\\") else bit
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    continue
                if net.startswith("\\"):
                    net = net[1:]
                if net:
                    connections[pin] = net
            self.cells[name] = (master, connections)
        if not self.cells:
            raise SystemExit(f"functional_patch: no cells in {path}")


def kind_of(master):
    if master.startswith("DFFHQN"):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    return "logic"


class Model:
    """Directions, drivers and loads of one netlist."""

    def __init__(self, netlist, liberty, blocks):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (master, connections) in netlist.cells.items():
            for pin, net in connections.items():
                if master in blocks:
                    direction = blocks[master].get(pin)
                    if direction is None:
                        raise SystemExit(f"functional_patch: {master} has no pin {pin}")
                    output = direction == "OUTPUT"
                else:
                    output = pin in liberty[master]["outputs"]
                if output:
                    if net in self.driver:
                        raise SystemExit(f"functional_patch: {net} has two drivers in {netlist.path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def is_constant(net):
    return re.fullmatch(r"\d+'[bh][01]", net) is not None


def simulate(model, liberty, blocks, leaf_values):
    """Values of every net, from random leaf values shared by name."""
    netlist = model.netlist
    values = {}

    def leaf(key):
        if key not in leaf_values:
            leaf_values[key] = random.getrandbits(WIDTH)
        return leaf_values[key]

    for port in netlist.inputs:
        values[port] = leaf(("port", port))
    for name, (master, connections) in netlist.cells.items():
        kind = kind_of(master)
        if master in blocks:
            for pin, net in connections.items():
                if blocks[master][pin] == "OUTPUT":
                    values[net] = leaf(("pin", name, pin))
        elif kind == "flop":
            if "QN" in connections:
                values[connections["QN"]] = MASK ^ leaf(("register", name))
        elif kind == "gate" and "GCLK" in connections:
            values[connections["GCLK"]] = 0

    order = topological(model, liberty, blocks)
    for name in order:
        master, connections = netlist.cells[name]
        inputs = {}
        for pin in liberty[master]["inputs"]:
            net = connections.get(pin)
            if net is None:
                raise SystemExit(f"functional_patch: {name}/{pin} is not connected")
            inputs[pin] = net_value(values, net)
        for pin, function in liberty[master]["outputs"].items():
            if pin in connections:
                values[connections[pin]] = FUNCTIONS[(master, pin)](inputs, MASK) & MASK
    return values


def net_value(values, net):
    if is_constant(net):
        return MASK if net.endswith("1") else 0
    if net not in values:
        raise SystemExit(f"functional_patch: net {net} has no driver")
    return values[net]


FUNCTIONS = {}


def topological(model, liberty, blocks):
    netlist = model.netlist
    logic = [name for name, (master, _) in netlist.cells.items()
             if master not in blocks and kind_of(master) == "logic"]
    waiting = {}
    users = defaultdict(list)
    for name in logic:
        master, connections = netlist.cells[name]
        count = 0
        for pin in liberty[master]["inputs"]:
            net = connections.get(pin)
            source = model.driver.get(net)
            if source and source[0] in netlist.cells and netlist.cells[source[0]][0] not in blocks \
                    and kind_of(netlist.cells[source[0]][0]) == "logic":
                count += 1
                users[source[0]].append(name)
        waiting[name] = count
    ready = [name for name in logic if waiting[name] == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(logic):
        raise SystemExit(f"functional_patch: combinational loop in {netlist.path}")
    return order


def clock_root(model, net):
    """The clock port behind a register's clock pin, and the gate on the way."""
    gates = []
    while True:
        source = model.driver.get(net)
        if source is None:
            raise SystemExit(f"functional_patch: clock net {net} has no driver")
        if source[0] == "port":
            return source[1], gates
        master, connections = model.netlist.cells[source[0]]
        if kind_of(master) != "gate" and not master.startswith(("BUF", "INV")):
            raise SystemExit(f"functional_patch: clock net {net} is driven by {master}")
        if master.startswith("INV"):
            raise SystemExit(f"functional_patch: inverted clock at {source[0]}")
        if kind_of(master) == "gate":
            gates.append(source[0])
            net = connections["CLK"]
        else:
            net = connections["A"]


def next_states(model, values, leaf_values):
    """Next state of every register, per register name."""
    states = {}
    for name, (master, connections) in model.netlist.cells.items():
        if kind_of(master) != "flop":
            continue
        port, gates = clock_root(model, connections["CLK"])
        enable = MASK
        for gate in gates:
            enable &= net_value(values, model.netlist.cells[gate][1]["ENA"])
        held = leaf_values[("register", name)]
        states[name] = (port, (enable & net_value(values, connections["D"])) | ((MASK ^ enable) & held))
    return states


def block_inputs(model, values, blocks):
    pins = {}
    for name, (master, connections) in model.netlist.cells.items():
        if master not in blocks:
            continue
        for pin, net in connections.items():
            if blocks[master][pin] != "OUTPUT" and not is_constant(net):
                pins[(name, pin)] = net_value(values, net)
    return pins


# patch cone
def cone(model, blocks, roots, new_registers):
    """Cells of the new netlist behind the root nets, and the cone's leaves."""
    netlist = model.netlist
    cells, leaves = [], {}
    seen = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        if net in seen or is_constant(net):
            continue
        seen.add(net)
        source = model.driver.get(net)
        if source is None:
            raise SystemExit(f"functional_patch: net {net} has no driver")
        if source[0] == "port":
            leaves[net] = ("port", source[1])
            continue
        name, pin = source
        master, connections = netlist.cells[name]
        if master in blocks:
            leaves[net] = ("pin", name, pin)
            continue
        kind = kind_of(master)
        if kind == "flop":
            if name not in new_registers:
                leaves[net] = ("register", name)
            continue
        if kind == "gate":
            raise SystemExit(f"functional_patch: gated clock {net} inside a data cone")
        if name not in cells:
            cells.append(name)
        pending.extend(net for pin, net in connections.items() if (master, pin) not in FUNCTIONS)
    return cells, leaves


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="release netlist, synthesized")
    parser.add_argument("--new", required=True, help="patched netlist, synthesized")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the macros and hardened blocks")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=4, help="simulation rounds of 2,048 values")
    parser.add_argument("--out", required=True, help="the patch script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    random.seed(args.seed)
    old, new = Netlist(args.old), Netlist(args.new)
    if old.top != new.top or old.inputs != new.inputs or old.outputs != new.outputs:
        raise SystemExit("functional_patch: the two netlists differ in their top or ports")
    blocks = read_lef_directions(args.lef)
    masters = {master for netlist in (old, new) for master, _ in netlist.cells.values()} - set(blocks)
    liberty = read_liberty(args.lib, masters)
    for master in masters:
        for pin, function in liberty[master]["outputs"].items():
            if kind_of(master) == "logic":
                if function is None:
                    raise SystemExit(f"functional_patch: {master}/{pin} has no function")
                FUNCTIONS[(master, pin)] = compile_function(function, master, pin)
            else:
                FUNCTIONS[(master, pin)] = None
    old_model, new_model = Model(old, liberty, blocks), Model(new, liberty, blocks)

    old_registers = {name for name, (master, _) in old.cells.items() if kind_of(master) == "flop"}
    new_registers = {name for name, (master, _) in new.cells.items() if kind_of(master) == "flop"}
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    common = old_registers & new_registers

    # compare next states, ports and macro inputs on shared random values
    changed_registers, changed_ports, changed_pins, domains = set(), set(), set(), {}
    for _ in range(args.rounds):
        leaf_values = {}
        old_values = simulate(old_model, liberty, blocks, leaf_values)
        new_values = simulate(new_model, liberty, blocks, leaf_values)
        old_states = next_states(old_model, old_values, leaf_values)
        new_states = next_states(new_model, new_values, leaf_values)
        for name in common:
            if old_states[name] != new_states[name]:
                changed_registers.add(name)
        for name in new_registers:
            domains[name] = new_states[name][0]
        for port in new.outputs:
            if net_value(old_values, port) != net_value(new_values, port):
                changed_ports.add(port)
        old_pins = block_inputs(old_model, old_values, blocks)
        new_pins = block_inputs(new_model, new_values, blocks)
        if set(old_pins) != set(new_pins):
            raise SystemExit("functional_patch: the macros' input pins differ between the netlists")
        changed_pins |= {pin for pin in old_pins if old_pins[pin] != new_pins[pin]}
    if changed_pins:
        raise SystemExit(f"functional_patch: macro inputs changed, which this patch does not take: {sorted(changed_pins)[:5]}")

    # the new netlist's cones of what changed
    patched = sorted(set(added) | changed_registers)
    roots = []
    gates = {}
    for name in patched:
        master, connections = new.cells[name]
        roots.append(connections["D"])
        port, on_path = clock_root(new_model, connections["CLK"])
        for gate in on_path:
            gates[gate] = port
            roots.append(new.cells[gate][1]["ENA"])
    port_roots = {port: port for port in sorted(changed_ports)}
    roots.extend(port_roots.values())
    cells, leaves = cone(new_model, blocks, roots, set(added) | changed_registers)

    # Each cell is placed in the clock domain of the registers or ports that
    # its cone feeds. A port's cone counts as the domain of most of its leaf
    # registers, so a read path sits beside the registers it reads.
    patch_registers = set(added) | changed_registers
    cell_domains = {}
    for name in patched:
        master, connections = new.cells[name]
        port, on_path = clock_root(new_model, connections["CLK"])
        root_nets = [connections["D"]] + [new.cells[gate][1]["ENA"] for gate in on_path]
        for cell in cone(new_model, blocks, root_nets, patch_registers)[0]:
            cell_domains.setdefault(cell, port)
    for port in sorted(changed_ports):
        port_cells, port_leaves = cone(new_model, blocks, [port], patch_registers)
        votes = defaultdict(int)
        for leaf in port_leaves.values():
            if leaf[0] == "register":
                votes[clock_root(new_model, new.cells[leaf[1]][1]["CLK"])[0]] += 1
        domain = max(votes, key=votes.get) if votes else "clk"
        for cell in port_cells:
            cell_domains.setdefault(cell, domain)

    # nets of the patch
    net_names = {}

    def patch_net(net):
        if is_constant(net):
            return "tie1" if net.endswith("1") else "tie0"
        if net not in net_names:
            net_names[net] = f"{PREFIX}n{len(net_names) + 1}"
        return net_names[net]

    lines = [
        "# Functional patch of release 1.2, generated by scripts/functional_patch.py from",
        f"# {args.old} (release 1.1) and {args.new} (patched); do not edit.",
        f"# registers added {len(added)}, changed {len(changed_registers)}, removed {len(removed)};"
        f" output ports changed {len(changed_ports)}; cells {len(cells) + len(patched) + len(gates)}",
        "",
        "# leaves in the routed database",
    ]
    for net, leaf in sorted(leaves.items(), key=lambda item: (item[1][0], str(item[1][1:]))):
        if leaf[0] == "register":
            lines.append(f"patch_leaf_register {patch_net(net)} {tcl_name(leaf[1])}")
        elif leaf[0] == "port":
            lines.append(f"patch_leaf_port {patch_net(net)} {tcl_name(leaf[1])}")
        else:
            lines.append(f"patch_leaf_pin {patch_net(net)} {tcl_name(leaf[1])} {leaf[2]}")

    def cell_line(name, new_name):
        master, connections = new.cells[name]
        pins = []
        for pin, net in sorted(connections.items()):
            if kind_of(master) in ("flop", "gate") and pin == "CLK":
                continue
            if kind_of(master) == "gate" and pin == "SE":
                continue
            pins.append(f"{pin} {patch_net(net)}")
        return f"patch_cell {tcl_name(new_name)} {master} {{{' '.join(pins)}}}"

    lines += ["", "# registers"]
    for name in patched:
        lines.append(cell_line(name, name))
    lines += ["", "# clock gates"]
    for gate in sorted(gates):
        lines.append(cell_line(gate, PREFIX + gate))
    lines += ["", "# logic"]
    for name in sorted(cells):
        lines.append(cell_line(name, PREFIX + name))
    lines += ["", "# clocks: a register or gate, and the clock port its tree starts at"]
    for name in patched:
        master, connections = new.cells[name]
        source = new_model.driver[connections["CLK"]]
        if source[0] == "port":
            lines.append(f"patch_clock {tcl_name(name)} {source[1]}")
        else:
            lines.append(f"patch_gated {tcl_name(name)} {tcl_name(PREFIX + source[0])}")
    for gate, port in sorted(gates.items()):
        lines.append(f"patch_clock {tcl_name(PREFIX + gate)} {port}")
    lines += ["", "# placement domains of the logic"]
    for name in sorted(cells):
        lines.append(f"patch_domain {tcl_name(PREFIX + name)} {cell_domains[name]}")
    lines += ["", "# output ports"]
    for port in sorted(changed_ports):
        lines.append(f"patch_output {tcl_name(port)} {patch_net(port)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # report
    usage = defaultdict(int)
    for name in list(cells) + patched + list(gates):
        usage[new.cells[name][0]] += 1
    report = [
        f"old netlist {args.old}: {len(old.cells)} cells, {len(old_registers)} registers",
        f"new netlist {args.new}: {len(new.cells)} cells, {len(new_registers)} registers",
        f"compared on {args.rounds * WIDTH} random values a point: {len(common)} registers,"
        f" {len(new.outputs)} output ports, macro inputs of {sum(1 for _, (m, _) in old.cells.items() if m in blocks)} instances",
        f"registers added {len(added)}",
    ]
    report += [f"  {name} ({domains[name]})" for name in added]
    report.append(f"registers changed {len(changed_registers)}")
    report += [f"  {name}" for name in sorted(changed_registers)]
    report.append(f"registers removed {len(removed)}")
    report += [f"  {name}" for name in removed]
    report.append(f"output ports changed {len(changed_ports)}: {' '.join(sorted(changed_ports))}")
    report.append("macro inputs changed 0")
    report.append(f"patch cells {len(cells) + len(patched) + len(gates)}: registers {len(patched)},"
                  f" clock gates {len(gates)}, logic {len(cells)}")
    report += [f"  {master} {count}" for master, count in sorted(usage.items())]
    report.append(f"leaves {len(leaves)}: registers {sum(1 for leaf in leaves.values() if leaf[0] == 'register')},"
                  f" ports {sum(1 for leaf in leaves.values() if leaf[0] == 'port')},"
                  f" macro pins {sum(1 for leaf in leaves.values() if leaf[0] == 'pin')}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(line for line in report if not line.startswith("  ")))


if __name__ == "__main__":
    main()
