#!/usr/bin/env python3
"""Places the gates of an ECO patch on a level's spare cells and writes the router's edits."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import read_settings
from eco_points import GATE_PINS, SPARE_MASTERS
from layout_data import DefNets, lef_macros, lef_pins

SPARE = re.compile(r"^spare_g(\d{3})_(\d{2})_([a-z0-9]+)$")
TURNED = ("W", "E", "FW", "FE")

# Pin of the spare master for each patch pin, where they differ. An OAI21 is
# an OAI22 whose B2 stays on the low tie.
SPARE_PINS = {"OAI21": {"B": "B1"}}


def fail(message):
    sys.exit(f"eco_map: {message}")


def def_name(name):
    """A netlist name as the DEF writes it: no escape, brackets escaped."""
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


def read_patch(path):
    gates, moves = {}, []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "gate" and len(words) >= 4 and words[2] in GATE_PINS:
            pins = dict(word.split("=", 1) for word in words[3:] if "=" in word)
            if len(pins) != len(words) - 3 or not set(pins) <= set(GATE_PINS[words[2]]) or words[1] in gates:
                fail(f"{path}:{number}: unreadable gate: {line}")
            gates[words[1]] = (words[2], pins)
        elif words[0] == "move" and len(words) == 4:
            moves.append(tuple(words[1:]))
        else:
            fail(f"{path}:{number}: unreadable line: {line}")
    if not gates:
        fail(f"{path}: no gates")
    return gates, moves


def pin_places(path, units):
    """Port positions in um, from the PINS section."""
    places = {}
    name = None
    with open(path) as handle:
        inside = False
        for line in handle:
            text = line.strip()
            if text.startswith("PINS "):
                inside = True
                continue
            if not inside:
                continue
            if text == "END PINS":
                return places
            if text.startswith("- "):
                name = text.split()[1]
            place = re.search(r"\+ (?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if place and name:
                places[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    fail(f"{path}: no PINS section")


class Floor:
    """Places and connections of the routed layout."""

    def __init__(self, def_path, lefs):
        try:
            self.layout = DefNets(def_path)
        except (OSError, ValueError) as error:
            fail(str(error))
        self.units = self.layout.units
        self.macros = lef_macros(lefs)
        self.pins = lef_pins(lefs)
        self.ports = pin_places(def_path, self.units)
        self.net_of = {}
        for net, connections in self.layout.nets.items():
            for instance, pin in connections:
                self.net_of[instance, pin] = net

    def centre(self, instance):
        if instance == "PIN":
            raise ValueError("a port has no centre")
        component = self.layout.components[instance]
        width, height = self.macros.get(component.cell, ("", 0.0, 0.0))[1:]
        if component.orient in TURNED:
            width, height = height, width
        return component.x / self.units + width / 2, component.y / self.units + height / 2

    def place(self, instance, pin):
        if instance == "PIN":
            if pin not in self.ports:
                fail(f"port {pin} has no position")
            return self.ports[pin]
        return self.centre(instance)

    def driver(self, net):
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                if self.layout.ports.get(pin) == "INPUT":
                    return instance, pin
            elif self.pins.get(self.layout.components[instance].cell, {}).get(pin, ("",))[0] == "OUTPUT":
                return instance, pin
        return None

    def clock_source(self, instance):
        """The port that a clock pin traces back to through buffers and inverters, with the inversions."""
        net = self.net_of.get((instance, "CLK"))
        inversions = 0
        for _ in range(64):
            source = self.driver(net) if net else None
            if source is None:
                return None, inversions
            if source[0] == "PIN":
                return source[1], inversions
            cell = self.layout.components[source[0]].cell
            inputs = [pin for pin, (direction, use) in self.pins[cell].items()
                      if direction == "INPUT" and use not in ("POWER", "GROUND")]
            if not cell.startswith(("BUF", "INV", "CKINV", "HB")) or len(inputs) != 1:
                return None, inversions
            inversions += cell.startswith(("INV", "CKINV"))
            net = self.net_of.get((source[0], inputs[0]))
        return None, inversions


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF of the base")
    parser.add_argument("--settings", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", default=os.environ.get("LEF_FILES", "").split(),
                        help="the kit's LEFs (default: $LEF_FILES)")
    parser.add_argument("--out-assignment", required=True)
    parser.add_argument("--out-rewire", required=True)
    parser.add_argument("--reach", type=float, default=30.0, help="um from a gate's connections")
    parser.add_argument("--port-buffers", nargs="*", default=[],
                        help="input ports that a patch BUF buffers as the port's own buffer, placed nearest the pin")
    parser.add_argument("--flop-clock", help="the port whose clock a spare flop must take, needed for a patch flop")
    args = parser.parse_args()

    if not args.lef:
        fail("no LEF given and LEF_FILES is not set")
    for path in [args.patch, args.def_file, args.settings, *args.lef]:
        if not Path(path).is_file():
            fail(f"missing {path}")
    settings = read_settings(args.settings)
    if "SPARE_TIE_LOW" not in settings or "SPARE_GROUP" not in settings:
        fail(f"{args.settings} lacks SPARE_GROUP or SPARE_TIE_LOW")
    gates, moves = read_patch(args.patch)
    if any(function == "DFFQN" for function, _ in gates.values()) and not args.flop_clock:
        fail(f"{args.patch} has a flop, and no --flop-clock is given")
    floor = Floor(args.def_file, args.lef)
    components = floor.layout.components

    # patch names onto the layout
    patch_nets = {pins[pin] for _, pins in gates.values() for pin in pins if pins[pin].startswith("eco_")}
    patch_nets |= {net for _, _, net in moves if net.startswith("eco_")}
    existing = {pins[pin] for _, pins in gates.values() for pin in pins} | {net for _, _, net in moves}
    unknown = sorted(net for net in existing - patch_nets if def_name(net) not in floor.layout.nets)
    unknown += sorted(instance for instance, _, _ in moves if def_name(instance) not in components)
    if unknown:
        fail(f"{args.def_file} lacks {' '.join(unknown)}")
    moved = {(def_name(instance), pin): net for instance, pin, net in moves}
    for (instance, pin) in moved:
        if (instance, pin) not in floor.net_of:
            fail(f"{instance}/{pin} is on no net in {args.def_file}")

    # free spares by master; a spare gate is free while its output is open,
    # a spare flop while its D is on the group's low tie
    free = defaultdict(list)
    group_of = {}
    for name in sorted(components):
        match = SPARE.match(name)
        if not match:
            continue
        cell = components[name].cell
        group_of[name] = int(match.group(1))
        low = f"spare_g{match.group(1)}_low"
        if cell.startswith("SDF"):
            if floor.net_of.get((name, "D")) != low:
                continue
            source, inversions = floor.clock_source(name)
            if source != args.flop_clock or inversions % 2:
                continue
        elif cell.startswith("TIE"):
            continue
        else:
            outputs = [pin for pin, (direction, _) in floor.pins[cell].items() if direction == "OUTPUT"]
            if any((name, pin) in floor.net_of for pin in outputs):
                continue
        free[cell].append(name)
    total_free = {cell: len(names) for cell, names in free.items()}

    # points of every net: existing pins in place, patch pins once assigned
    spare_of = {}

    def points(net, gate):
        known, waiting = [], 0
        if net not in patch_nets:
            for instance, pin in floor.layout.nets[def_name(net)]:
                if (instance, pin) not in moved:
                    known.append(floor.place(instance, pin))
        for instance, pin in moved:
            if moved[instance, pin] == net:
                known.append(floor.centre(instance))
        for other, (_, pins) in gates.items():
            if other != gate and net in pins.values():
                if other in spare_of:
                    known.append(floor.centre(spare_of[other]))
                else:
                    waiting += 1
        return known, waiting

    # An existing net already spans its pins, so a spare need only reach its
    # nearest one. A patch net is new wire to every pin.
    def distance(spare, gate):
        place = floor.centre(spare)
        worst = 0.0
        for net in gates[gate][1].values():
            known, _ = points(net, gate)
            if not known:
                continue
            spans = [manhattan(place, point) for point in known]
            worst = max(worst, max(spans) if net in patch_nets else min(spans))
        return worst

    def master(gate):
        function = gates[gate][0]
        if function not in SPARE_MASTERS:
            fail(f"no spare master for {function}")
        return SPARE_MASTERS[function]

    def take(gate, choices):
        if not choices:
            fail(f"no free {master(gate)} left for {gate}")
        spare = min(choices)[1]
        free[master(gate)].remove(spare)
        spare_of[gate] = spare
        return min(choices)[0]

    assignment = {}

    # A port buffer is the port's own input buffer, so it takes the free
    # buffer nearest the pin, whatever its loads.
    for port in args.port_buffers:
        buffers = [gate for gate, (function, pins) in gates.items() if function == "BUF" and pins.get("A") == port]
        pin = floor.ports.get(def_name(port))
        if pin is None:
            fail(f"{args.def_file} has no pin {port}")
        if not buffers:
            fail(f"{args.patch} has no BUF on {port}")
        for gate in buffers:
            assignment[gate] = take(gate, [(manhattan(pin, floor.centre(spare)), spare) for spare in free[master(gate)]])

    # the rest, those with most fixed connections first
    order = list(gates)
    while len(assignment) < len(gates):
        def readiness(gate):
            nets = gates[gate][1].values()
            known = sum(bool(points(net, gate)[0]) for net in nets)
            waiting = sum(points(net, gate)[1] for net in nets)
            return (-known, waiting, order.index(gate))
        gate = min((gate for gate in gates if gate not in assignment), key=readiness)
        assignment[gate] = take(gate, [(distance(spare, gate), spare) for spare in free[master(gate)]])

    # the flop's output stays on its scan chain net, which the patch loads join
    rename = {}
    for gate, (function, pins) in gates.items():
        if function == "DFFQN":
            chain = floor.net_of.get((spare_of[gate], "QN"))
            if chain:
                rename[pins["QN"]] = chain

    def layout_net(net):
        return rename.get(net) or (net if net in patch_nets else def_name(net))

    beyond = []
    rows = ["gate\tfunction\tspare\tmaster\tgroup\tx_um\ty_um\tdistance_um\tpins"]
    edits = [f"net {net}" for net in sorted(patch_nets - set(rename))]
    for gate in order:
        function, pins = gates[gate]
        spare = spare_of[gate]
        x, y = floor.centre(spare)
        wired = []
        for pin in GATE_PINS[function]:
            if pin not in pins:
                continue
            spare_pin = SPARE_PINS.get(function, {}).get(pin, pin)
            net = layout_net(pins[pin])
            wired.append(f"{spare_pin}={net}")
            current = floor.net_of.get((spare, spare_pin))
            if current == net:
                continue
            if current:
                edits.append(f"disconnect {spare} {spare_pin}")
            edits.append(f"connect {spare} {spare_pin} {net}")
        if assignment[gate] > args.reach:
            beyond.append(f"{gate} {assignment[gate]:.1f} um")
        rows.append(f"{gate}\t{function}\t{spare}\t{components[spare].cell}\t{group_of[spare]}\t{x:.3f}\t{y:.3f}\t"
                    f"{assignment[gate]:.1f}\t{' '.join(wired)}")
    for (instance, pin), net in sorted(moved.items()):
        edits.append(f"disconnect {instance} {pin}")
        edits.append(f"connect {instance} {pin} {layout_net(net)}")

    Path(args.out_assignment).write_text("\n".join(rows) + "\n")
    Path(args.out_rewire).write_text("\n".join(edits) + "\n")

    print(f"{len(gates)} gates on spares, {len(moved)} pins moved, {len(edits)} edits")
    print(f"distance: for an existing net the nearest of its pins, for a patch net the farthest, "
          f"largest over the gate's nets (Manhattan, cell centres)"
          + "".join(f"; {port} buffer to the pin" for port in args.port_buffers))
    for line in rows:
        print("  " + line.replace("\t", "  "))
    if beyond:
        print(f"beyond {args.reach:g} um: {', '.join(beyond)}")
    used = Counter((group_of[spare], components[spare].cell) for spare in spare_of.values())
    print("spares used by group and master:")
    for (group, cell), count in sorted(used.items()):
        print(f"  g{group:03d}  {cell:22} {count}")
    print("spares free before and after, all groups:")
    for cell in sorted(total_free):
        print(f"  {cell:22} {total_free[cell]:4} {len(free[cell]):4}")


if __name__ == "__main__":
    main()
