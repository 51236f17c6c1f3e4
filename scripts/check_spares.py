#!/usr/bin/env python3
"""Holds the spare cell groups of a tile or node layout to the plan in the level's flow settings."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import read_settings
from layout_data import DefNets, kind, lef_macros, lef_pins

SPARE = re.compile(r"^spare_g(\d{3})_(\d{2})_([a-z0-9]+)$")
TURNED = ("W", "E", "FW", "FE")

# A group lands on the free slot nearest its planned point, so a tap or a
# macro edge in the way can shift it by about its own width.
PLACE_TOLERANCE = 5.0

# The flow picks the pclk groups from the planned points and the placement
# before legalization. Where a register is this close to being as near to a
# second group, either group may hold its flops.
NEAREST_MARGIN = 2.0

TILE_SETTINGS = ["SPARE_GROUP", "SPARE_TIE_HIGH", "SPARE_TIE_LOW", "SPARE_PITCH", "SPARE_REACH",
                 "SPARE_SHARE_MIN", "SPARE_SHARE_MAX", "SCAN_ENABLE"]
NODE_SETTINGS = TILE_SETTINGS + ["SPARE_SPACING", "MACRO_HALO", "SRAM_HOLD_STRIP"]

NOT_CHECKED = [
    "dont_touch on the spare cells and their tie nets, which a DEF does not hold",
    "supply connections of the spare cells, which sign-off's LVS covers",
    "the domain of a chain neighbour that is a port, which is taken as either",
    "timing and clock skew at the spare flops",
]

ASSIGNMENT_COLUMNS = ["gate", "function", "spare", "master", "group", "x_um", "y_um", "distance_um", "pins"]
ASSIGNMENT_NOT_CHECKED = [
    "the logic that the spares in use compute, which is left to the equivalence check",
    "the assignment's gate, function, x_um, y_um and distance_um columns",
]


def fail(message):
    sys.exit(f"check_spares: {message}")


class Report:
    def __init__(self):
        self.failures = 0
        self.lines = []

    def line(self, text):
        self.lines.append(text)
        print(text)

    def check(self, passed, what, detail):
        self.failures += not passed
        self.line(f"{'PASS' if passed else 'FAIL'}  {what}: {detail}")


def shown(values):
    return ", ".join(str(value) for value in values[:3]) + (", ..." if len(values) > 3 else "")


class Layout:
    """Geometry in um and connectivity of one DEF."""

    def __init__(self, layout, macros, pins):
        self.layout = layout
        self.macros = macros
        self.pins = pins
        self.units = layout.units
        self.components = layout.components
        for component in self.components.values():
            if component.cell not in macros or component.cell not in pins:
                fail(f"{layout.path}: {component.name} is a {component.cell}, which no LEF has")
            if component.x is None:
                fail(f"{layout.path}: {component.name} is not placed")

        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                self.net_of[inst, pin] = net
                direction = self.direction(inst, pin, net)
                if (inst == "PIN" and direction == "INPUT") or (inst != "PIN" and direction == "OUTPUT"):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

        rows = layout.rows
        heights = sorted({row[3] for row in rows})
        step = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
        self.row_at = {row[3]: row for row in rows}

        # The rows stop at a macro's halo, so the core is taken as the box
        # of the rows and the macros together.
        boxes = [self.box(name) for name in self.components if self.kind(name) == "macro"]
        boxes.append((min(row[2] for row in rows) / self.units, heights[0] / self.units,
                      max(row[2] + row[5] * row[6] for row in rows) / self.units, (heights[-1] + step) / self.units))
        self.core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                     max(box[2] for box in boxes), max(box[3] for box in boxes))

    def direction(self, inst, pin, net):
        if inst == "PIN":
            if pin not in self.layout.ports:
                fail(f"{self.layout.path}: net {net} names an unknown port {pin}")
            return self.layout.ports[pin]
        if inst not in self.components:
            fail(f"{self.layout.path}: net {net} names an unknown instance {inst}")
        cell_pins = self.pins[self.components[inst].cell]
        if pin not in cell_pins:
            fail(f"{self.layout.path}: net {net} names {inst}/{pin}, which its cell lacks")
        return cell_pins[pin][0]

    def cell(self, inst):
        return self.components[inst].cell

    def kind(self, inst):
        return kind(self.cell(inst), self.macros)

    def box(self, inst):
        component = self.components[inst]
        width, height = self.macros[component.cell][1:]
        if component.orient in TURNED:
            width, height = height, width
        x, y = component.x / self.units, component.y / self.units
        return x, y, x + width, y + height

    def centre(self, inst):
        x0, y0, x1, y1 = self.box(inst)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def repeater(self, inst):
        return self.kind(inst) == "buffer" or self.cell(inst).startswith("CKINV")

    def input_pin(self, inst):
        inputs = [pin for pin, (direction, use) in self.pins[self.cell(inst)].items()
                  if direction == "INPUT" and use not in ("POWER", "GROUND")]
        return inputs[0] if len(inputs) == 1 else None

    # Back from a net through buffers and inverters, and for a register's
    # domain through clock gates, to the first other driver. Gives that
    # driver, the inverters and the cells passed on the way.
    def trace_back(self, net, clock_gates=False):
        inversions = stages = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "PIN":
                return source, inversions, stages
            inst = source[0]
            if self.repeater(inst) and self.input_pin(inst):
                inversions += self.cell(inst).startswith(("INV", "CKINV"))
                net = self.net_of.get((inst, self.input_pin(inst)))
            elif clock_gates and self.kind(inst) == "clock gate":
                net = self.net_of.get((inst, "CLK"))
            else:
                return source, inversions, stages
            stages += 1
        return None, inversions, stages

    def trace_forward(self, net):
        ends, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                if inst != "PIN" and self.repeater(inst):
                    pending += [self.net_of[inst, output] for output, (direction, _) in self.pins[self.cell(inst)].items()
                                if direction == "OUTPUT" and (inst, output) in self.net_of]
                else:
                    ends.append((inst, pin))
        return ends


class Assignment:
    """Spares that a metal-only ECO wires, one row each with the pins it
    rewires. Raises ValueError on a row it cannot read."""

    def __init__(self, path):
        self.path = path
        self.rows = []
        lines = Path(path).read_text().splitlines()
        header = lines[0].split("\t") if lines else []
        missing = [column for column in ASSIGNMENT_COLUMNS if column not in header]
        if missing:
            raise ValueError(f"{path}: header lacks {' '.join(missing)}")
        for number, line in enumerate(lines[1:], 2):
            if not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} columns, the header has {len(header)}")
            row = dict(zip(header, fields))
            group = re.fullmatch(r"g?(\d+)", row["group"].strip())
            if not group:
                raise ValueError(f"{path}:{number}: unreadable group {row['group']}")
            pins = {}
            for item in row["pins"].split():
                pin, equals, net = item.partition("=")
                if not equals or not pin or not net or pin in pins:
                    raise ValueError(f"{path}:{number}: unreadable or repeated pin {item}")
                pins[pin] = net
            if not pins:
                raise ValueError(f"{path}:{number}: {row['spare']} has no pins")
            self.rows.append((row["spare"].strip(), row["master"].strip(), int(group.group(1)), pins))


class Spares:
    def __init__(self, design, settings):
        self.design = design
        self.plan = settings["SPARE_GROUP"].split() + [settings["SPARE_TIE_HIGH"], settings["SPARE_TIE_LOW"]]
        self.tie_high = settings["SPARE_TIE_HIGH"]
        self.tie_low = settings["SPARE_TIE_LOW"]
        self.groups = defaultdict(dict)
        self.misnamed = []
        for name in design.components:
            if not name.startswith("spare_g"):
                continue
            match = SPARE.match(name)
            if not match or int(match.group(2)) in self.groups.get(int(match.group(1)), {}):
                self.misnamed.append(name)
                continue
            self.groups[int(match.group(1))][int(match.group(2))] = name
        self.names = {name for members in self.groups.values() for name in members.values()}
        self.used = {}

    def box(self, group):
        boxes = [self.design.box(name) for name in self.groups[group].values()]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def centre(self, group):
        x0, y0, x1, y1 = self.box(group)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def role(self, name):
        cell = self.design.cell(name)
        if self.design.kind(name) == "flop":
            return "flop"
        if cell in (self.tie_high, self.tie_low):
            return "tie"
        return "gate"


# plan: group centres on an even grid over each box, as the placement lays them out
def grid(box, pitch):
    left, bottom, right, top = box
    columns = max(1, math.ceil((right - left) / pitch))
    rows = max(1, math.ceil((top - bottom) / pitch))
    return [(left + (column + 0.5) * (right - left) / columns, bottom + (row + 0.5) * (top - bottom) / rows)
            for row in range(rows) for column in range(columns)]


def array_box(design):
    tiles = [name for name in design.components if re.fullmatch(r"u_tile_\d+", name)]
    if not tiles:
        fail(f"{design.layout.path}: no tile instance u_tile_N")
    boxes = [design.box(name) for name in tiles]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)), len(tiles)


def node_strips(design, settings, array):
    core_left, core_bottom, core_right, core_top = design.core
    array_left, array_bottom, array_right, array_top = array
    srams = [name for name, component in design.components.items()
             if design.kind(name) == "macro" and not name.startswith("u_tile_")]
    sram_right = max([design.box(name)[2] for name in srams] + [core_left])
    west_left = sram_right + float(settings["MACRO_HALO"]) + float(settings["SRAM_HOLD_STRIP"])
    return {
        "west": (west_left, core_bottom, array_left, core_top),
        "east": (array_right, core_bottom, core_right, core_top),
        "north": (array_left, array_top, array_right, core_top),
        "south": (array_left, core_bottom, array_right, array_bottom),
    }


def check_composition(spares, settings, report):
    design = spares.design
    numbers = sorted(spares.groups)
    report.check(bool(numbers) and numbers == list(range(len(numbers))) and not spares.misnamed, "groups",
                 f"{len(numbers)} groups, {len(spares.names)} cells"
                 + (f", numbers {numbers[0]} to {numbers[-1]}" if numbers else "")
                 + (", not contiguous" if numbers and numbers != list(range(len(numbers))) else "")
                 + (f", unreadable or repeated names {shown(spares.misnamed)}" if spares.misnamed else ""))

    wanted = Counter(spares.plan)
    wrong = []
    for group in numbers:
        members = spares.groups[group]
        cells = Counter(design.cell(name) for name in members.values())
        named = all(SPARE.match(name).group(3) == re.sub(r"_ASAP7_75t_\w+$", "", design.cell(name)).lower()
                    for name in members.values())
        if cells != wanted or sorted(members) != list(range(len(spares.plan))) or not named:
            missing = wanted - cells
            extra = cells - wanted
            wrong.append(f"g{group:03d}" + (f" lacks {shown(list(missing.elements()))}" if missing else "")
                         + (f" has extra {shown(list(extra.elements()))}" if extra else "")
                         + ("" if named else " misnamed"))
    report.check(bool(numbers) and not wrong, "group composition",
                 f"{len(spares.plan)} cells a group ({' '.join(spares.plan)})"
                 + (f"; {len(wrong)} groups differ: {shown(wrong)}" if wrong else ""))

    plan_flops = {cell for cell in spares.plan if kind(cell, design.macros) == "flop"}
    flops = Counter(component.cell for name, component in design.components.items()
                    if name not in spares.names and design.kind(name) == "flop")
    common = flops.most_common(2)
    report.check(bool(common) and plan_flops == {common[0][0]}, "spare flop master",
                 f"group {', '.join(sorted(plan_flops)) or 'has no flop'}; most used: "
                 + ", ".join(f"{cell} {count}" for cell, count in common))

    cells = [name for name in design.components if design.kind(name) not in ("physical", "macro")]
    share = 100 * len(spares.names) / len(cells) if cells else 0.0
    low, high = float(settings["SPARE_SHARE_MIN"]), float(settings["SPARE_SHARE_MAX"])
    report.check(low <= share <= high, "spare share",
                 f"{len(spares.names)} of {len(cells)} standard cells ({share:.2f}%), taps and fill excluded, "
                 f"bounds {low:g}% to {high:g}%")


def check_places(spares, placed, plan, report):
    design = spares.design
    loose = [name for name in sorted(spares.names) if design.components[name].status != "FIXED"]
    report.check(bool(spares.names) and not loose, "spare cells FIXED",
                 f"{len(spares.names) - len(loose)} of {len(spares.names)}"
                 + (f"; not FIXED: {shown(loose)}" if loose else ""))

    if placed is not None:
        moved = []
        for name in sorted(spares.names):
            before = placed.components.get(name)
            now = design.components[name]
            if before is None or (before.x, before.y, before.orient) != (now.x, now.y, now.orient):
                moved.append(name)
        report.check(not moved, "spare cells where placement put them",
                     f"{len(spares.names) - len(moved)} of {len(spares.names)} unmoved since {placed.path}"
                     + (f"; moved or missing: {shown(moved)}" if moved else ""))

    broken = []
    for group, members in sorted(spares.groups.items()):
        order = [members[index] for index in sorted(members)]
        components = [design.components[name] for name in order]
        row = design.row_at.get(components[0].y)
        if row is None or any(component.y != components[0].y or component.orient != row[4] for component in components):
            broken.append(f"g{group:03d} not in one row")
            continue
        x = components[0].x
        for component in components:
            on_grid = (component.x - row[2]) % row[6] == 0
            if component.x != x or not on_grid:
                broken.append(f"g{group:03d} not abutted on the site grid at {component.name}")
                break
            x += round(design.macros[component.cell][1] * design.units)
    report.check(bool(spares.groups) and not broken, "each group side by side in one row",
                 f"{len(spares.groups) - len(broken)} of {len(spares.groups)}"
                 + (f"; {shown(broken)}" if broken else ""))

    offsets = []
    for group in sorted(spares.groups):
        if group < len(plan):
            x, y = spares.centre(group)
            offsets.append((math.hypot(x - plan[group][0], y - plan[group][1]), group))
    worst = max(offsets, default=(0.0, None))
    far = [f"g{group:03d} {offset:.1f} um" for offset, group in sorted(offsets, reverse=True) if offset > PLACE_TOLERANCE]
    report.check(len(spares.groups) == len(plan) and not far, "groups at the planned points",
                 f"{len(spares.groups)} groups for {len(plan)} points, farthest "
                 + (f"g{worst[1]:03d} {worst[0]:.2f} um off" if worst[1] is not None else "none")
                 + f", tolerance {PLACE_TOLERANCE:g} um" + (f"; off: {shown(far)}" if far else ""))


def nearest(point, centres):
    return min((math.hypot(point[0] - x, point[1] - y), group) for group, (x, y) in centres.items())


def check_reach(spares, cells, reach, what, report, note=""):
    centres = {group: spares.centre(group) for group in spares.groups}
    worst = (0.0, None)
    beyond = []
    for name in cells:
        distance, _ = nearest(spares.design.centre(name), centres)
        worst = max(worst, (distance, name))
        if distance > reach:
            beyond.append(name)
    report.check(bool(centres) and bool(cells) and not beyond, what,
                 f"{len(cells)} cells{note}, farthest {worst[0]:.1f} um from a group centre"
                 + (f" ({worst[1]})" if worst[1] else "") + f", limit {reach:g} um"
                 + (f"; {len(beyond)} beyond: {shown(beyond)}" if beyond else ""))


def check_tile_spread(spares, settings, report):
    design = spares.design
    cells = [name for name in design.components
             if name not in spares.names and design.kind(name) not in ("physical", "macro")]
    check_reach(spares, cells, float(settings["SPARE_REACH"]), "every cell within reach of a group", report)


def check_node_spread(spares, settings, array, strips, report):
    design = spares.design
    left, bottom, right, top = array

    def in_array(point):
        return left < point[0] < right and bottom < point[1] < top

    cells, channel = [], 0
    for name in design.components:
        if name in spares.names or design.kind(name) in ("physical", "macro"):
            continue
        if in_array(design.centre(name)):
            channel += 1
        else:
            cells.append(name)
    check_reach(spares, cells, float(settings["SPARE_REACH"]), "every top cell outside the channels within reach of a group",
                report, f" ({channel} in the channels left out)")

    inside, lost = [], []
    members = defaultdict(list)
    for group in sorted(spares.groups):
        x0, y0, x1, y1 = spares.box(group)
        if x0 < right and x1 > left and y0 < top and y1 > bottom:
            inside.append(f"g{group:03d}")
            continue
        home = [strip for strip, (sx0, sy0, sx1, sy1) in strips.items()
                if x0 >= sx0 - 1e-3 and x1 <= sx1 + 1e-3 and y0 >= sy0 - 1e-3 and y1 <= sy1 + 1e-3]
        if home:
            members[home[0]].append(group)
        else:
            lost.append(f"g{group:03d}")
    report.check(bool(spares.groups) and not inside and not lost, "groups in the strips around the array, none in a channel",
                 f"array {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} um; "
                 + ", ".join(f"{strip} {len(members[strip])}" for strip in strips)
                 + (f"; over the array: {shown(inside)}" if inside else "")
                 + (f"; outside every strip: {shown(lost)}" if lost else ""))

    spacing = float(settings["SPARE_SPACING"])
    for strip, (sx0, sy0, sx1, sy1) in strips.items():
        along = 1 if sy1 - sy0 > sx1 - sx0 else 0
        groups = sorted(members[strip], key=lambda group: spares.centre(group)[along])
        gaps = [(math.dist(spares.centre(a), spares.centre(b)), a, b) for a, b in zip(groups, groups[1:])]
        widest = max(gaps, default=(0.0, None, None))
        report.check(bool(groups) and widest[0] <= spacing, f"spacing along the {strip} strip",
                     f"{len(groups)} groups, largest gap {widest[0]:.1f} um"
                     + (f" (g{widest[1]:03d} to g{widest[2]:03d})" if widest[1] is not None else "")
                     + f", limit {spacing:g} um")


def check_assignment(spares, assignment, report):
    design = spares.design
    wrong = []
    for spare, master, group, pins in assignment.rows:
        if spare not in spares.names:
            wrong.append(f"{spare} is no spare cell")
            continue
        if spare in spares.used:
            wrong.append(f"{spare} listed twice")
            continue
        spares.used[spare] = pins
        cell = design.cell(spare)
        if cell != master:
            wrong.append(f"{spare} is a {cell}, not {master}")
        if int(SPARE.match(spare).group(1)) != group:
            wrong.append(f"{spare} listed in group {group}")
        role = spares.role(spare)
        if role == "tie":
            wrong.append(f"{spare} is its group's tie")
        for pin in pins:
            direction, use = design.pins[cell].get(pin, (None, None))
            if direction is None or use in ("POWER", "GROUND"):
                wrong.append(f"{spare} has no signal pin {pin}")
            elif role == "flop" and pin not in ("D", "QN"):
                wrong.append(f"{spare}/{pin} listed, but a flop keeps its scan and clock pins")
    kinds = Counter(spares.role(spare) for spare in spares.used)
    report.check(bool(assignment.rows) and not wrong, "spares in the assignment",
                 f"{len(assignment.rows)} rows in {assignment.path}, {kinds['gate']} gates and {kinds['flop']} flops"
                 + (f"; {len(wrong)} wrong: {shown(wrong)}" if wrong else ""))

    unwired = []
    for spare, pins in sorted(spares.used.items()):
        for pin, net in sorted(pins.items()):
            found = design.net_of.get((spare, pin))
            if found != net:
                unwired.append(f"{spare}/{pin} on {found or 'no net'}, not {net}")
    listed = sum(len(pins) for pins in spares.used.values())
    report.check(bool(spares.used) and not unwired, "spares in use wired as listed",
                 f"{listed} pins of {len(spares.used)} spares"
                 + (f"; {len(unwired)} pins differ: {shown(unwired)}" if unwired else ""))


def usage_table(spares, report):
    design = spares.design
    cells = [name for name in sorted(spares.names) if spares.role(name) != "tie"]
    types = list(dict.fromkeys(cell for cell in spares.plan if cell not in (spares.tie_high, spares.tie_low)))
    used = Counter(design.cell(name) for name in cells if name in spares.used)
    total = Counter(design.cell(name) for name in cells)
    width = max(len(cell) for cell in types + ["all"])
    report.line("spares in use by type")
    report.line(f"  {'type':<{width}}  used  left")
    for cell in types:
        report.line(f"  {cell:<{width}}  {used[cell]:4d}  {total[cell] - used[cell]:4d}")
    report.line(f"  {'all':<{width}}  {sum(used.values()):4d}  {len(cells) - sum(used.values()):4d}")

    report.line("spares in use by group")
    report.line("  group  used  left  cells in use")
    idle = 0
    for group, members in sorted(spares.groups.items()):
        usable = [name for name in members.values() if spares.role(name) != "tie"]
        taken = [name for name in usable if name in spares.used]
        if taken:
            report.line(f"  g{group:03d}   {len(taken):4d}  {len(usable) - len(taken):4d}  "
                        + " ".join(name[len("spare_gNNN_"):] for name in taken))
        else:
            idle += 1
    report.line(f"  {idle} other groups with none in use")


def check_connections(spares, settings, clocks, report):
    design = spares.design
    private, tied, open_outputs, data = [], [], [], []
    for group, members in sorted(spares.groups.items()):
        high, low = f"spare_g{group:03d}_high", f"spare_g{group:03d}_low"
        for net, tie in ((high, spares.tie_high), (low, spares.tie_low)):
            source = design.driver.get(net)
            strangers = [inst for inst, _ in design.layout.nets.get(net, []) if inst not in members.values()]
            if net not in design.layout.nets or source is None or design.cell(source[0]) != tie or strangers:
                private.append(f"{net}" + (f" reaches {shown(strangers)}" if strangers else " not driven by its tie"))
        for name in members.values():
            role = spares.role(name)
            cell = design.cell(name)
            for pin, (direction, use) in design.pins[cell].items():
                if use in ("POWER", "GROUND"):
                    continue
                net = design.net_of.get((name, pin))
                if pin in spares.used.get(name, {}):
                    continue
                if role == "gate" and direction == "INPUT":
                    wanted = high if cell.startswith(("NAND", "AOI")) else low
                    if net != wanted:
                        tied.append(f"{name}/{pin} on {net or 'no net'}, not {wanted}")
                elif role == "gate" and direction == "OUTPUT" and net is not None:
                    open_outputs.append(f"{name}/{pin} drives {net}")
                elif role == "flop" and pin == "D" and net != low:
                    data.append(f"{name}/D on {net or 'no net'}")
    gates = sum(spares.role(name) == "gate" for name in spares.names)
    in_use = sum(spares.role(name) == "gate" for name in spares.used)
    note = f" ({in_use} in use, their listed pins left out)" if spares.used else ""
    report.check(bool(spares.groups) and not private, "tie nets private to their group",
                 f"{2 * len(spares.groups) - len(private)} of {2 * len(spares.groups)}"
                 + (f"; {shown(private)}" if private else ""))
    report.check(bool(gates) and not tied, "gate inputs on their group's ties",
                 f"{gates} gates{note}, NAND and AOI inputs high, the rest low"
                 + (f"; {len(tied)} pins wrong: {shown(tied)}" if tied else ""))
    report.check(bool(gates) and not open_outputs, "gate outputs open",
                 f"{gates} gates{note}" + (f"; {shown(open_outputs)}" if open_outputs else ""))

    flops = sorted(name for name in spares.names if spares.role(name) == "flop")
    in_use = sum(spares.role(name) == "flop" for name in spares.used)
    note = f" ({in_use} in use, their listed pins left out)" if spares.used else ""
    report.check(bool(flops) and not data, "flop D on its group's low tie",
                 f"{len(flops)} flops{note}" + (f"; {shown(data)}" if data else ""))

    # clock and scan enable, back through the trees to their ports
    domains = {}
    depth = defaultdict(list)
    clocked, reached, enabled = [], [], []
    for name in flops:
        source, inversions, stages = design.trace_back(design.net_of.get((name, "CLK")))
        if source is None or source[0] != "PIN" or source[1] not in clocks or inversions % 2:
            clocked.append(name)
            reached.append(f"{name} from " + ("/".join(source) if source else "no driver")
                           + (" inverted" if inversions % 2 else ""))
        else:
            domains[name] = source[1]
            depth[source[1]].append(stages)
        source, inversions, _ = design.trace_back(design.net_of.get((name, "SE")))
        if source != ("PIN", settings["SCAN_ENABLE"]) or inversions % 2:
            enabled.append(f"{name} from " + ("/".join(source) if source else "no driver"))
    split = [f"g{group:03d}" for group, members in sorted(spares.groups.items())
             if len({domains.get(name) for name in members.values() if spares.role(name) == "flop"}) > 1]
    report.check(bool(flops) and not clocked and not split,
                 f"flop clocks through buffers and inverters from {' or '.join(clocks)}",
                 ", ".join(f"{clock} {len(stages)} flops after {min(stages)} to {max(stages)} cells"
                           for clock, stages in sorted(depth.items()))
                 + (f"; {len(clocked)} flops of groups "
                    + " ".join(sorted({"g" + SPARE.match(name).group(1) for name in clocked}))
                    + f" not on an ungated clock: {shown(reached)}" if clocked else "")
                 + (f"; groups on two clocks: {shown(split)}" if split else ""))
    report.check(bool(flops) and not enabled, f"flop scan enables from {settings['SCAN_ENABLE']}",
                 f"{len(flops) - len(enabled)} of {len(flops)}" + (f"; {shown(enabled)}" if enabled else ""))

    check_chain(spares, flops, clocks, report)
    return domains


# A spare flop's domain is taken here through clock gates as well, so that a
# gated spare fails the clock item alone.
def check_chain(spares, flops, clocks, report):
    design = spares.design
    cache = {}

    def domain(inst, pin):
        net = design.net_of.get((inst, pin))
        if net not in cache:
            source = design.trace_back(net, clock_gates=True)[0]
            cache[net] = source[1] if source and source[0] == "PIN" and source[1] in clocks else None
        return cache[net]

    def neighbour(inst, pin):
        """Domain of a chain neighbour: a register's clock, a macro's clk pin, or any for a port."""
        if inst == "PIN":
            return "port"
        if design.kind(inst) == "flop" and pin in ("QN", "SI"):
            return domain(inst, "CLK")
        if design.kind(inst) == "macro" and pin.startswith("scan_"):
            return domain(inst, "clk")
        return None

    broken = []
    ports = 0
    for name in flops:
        own = domain(name, "CLK")
        if own is None:
            broken.append(f"{name} on no clock")
            continue
        source = design.trace_back(design.net_of.get((name, "SI")))[0]
        before = neighbour(*source) if source else None
        if before not in ("port", own) or source == (name, "QN"):
            broken.append(f"{name}/SI from {source[0] + '/' + source[1] if source else 'nothing'}")
        net = design.net_of.get((name, "QN"))
        loads = design.trace_forward(net) if net else []
        after = [neighbour(inst, pin) for inst, pin in loads]
        if "QN" in spares.used.get(name, {}):
            # A spare flop in use keeps its place in the chain and may also
            # drive new logic, so only the chain loads must be of its domain.
            wrong = not any(value in ("port", own) for value in after) \
                or any(value not in (None, "port", own) for value in after)
        else:
            wrong = not loads or any(value not in ("port", own) for value in after)
        if wrong:
            broken.append(f"{name}/QN to " + (shown([f"{inst}/{pin}" for inst, pin in loads]) or "nothing"))
        ports += (before == "port") + after.count("port")
    driving = sum("QN" in spares.used.get(name, {}) for name in flops)
    note = f" ({driving} in use with QN listed, which may drive new logic too)" if driving else ""
    report.check(bool(flops) and not broken, "flops on a scan chain of their own domain, QN to the chain only",
                 f"{len(flops)} flops{note}, {ports} links to a scan port"
                 + (f"; {len(broken)} wrong: {shown(broken)}" if broken else ""))


def check_pclk_groups(spares, domains, report):
    design = spares.design
    centres = {group: spares.centre(group) for group in spares.groups}
    required, allowed = set(), set()
    registers = 0
    for name in design.components:
        if name in spares.names or design.kind(name) != "flop":
            continue
        source = design.trace_back(design.net_of.get((name, "CLK")), clock_gates=True)[0]
        if source != ("PIN", "pclk"):
            continue
        registers += 1
        point = design.centre(name)
        ranked = sorted((math.hypot(point[0] - x, point[1] - y), group) for group, (x, y) in centres.items())
        close = {group for distance, group in ranked if distance <= ranked[0][0] + NEAREST_MARGIN}
        allowed |= close
        if len(close) == 1:
            required |= close
    pclk = {int(SPARE.match(name).group(1)) for name, clock in domains.items() if clock == "pclk"}
    listed = " ".join(f"g{group:03d}" for group in sorted(pclk)) or "none"
    report.check(bool(registers) and bool(pclk) and required <= pclk <= allowed, "pclk groups nearest the pclk registers",
                 f"{registers} pclk registers; pclk groups {listed}; nearest "
                 + " ".join(f"g{group:03d}" for group in sorted(required))
                 + (f", or within {NEAREST_MARGIN:g} um: " + " ".join(f"g{group:03d}" for group in sorted(allowed - required))
                    if allowed - required else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "node"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's LEFs, and at the node the macros' own")
    parser.add_argument("--placed", help="the placed DEF, to hold a later DEF's spare cells to their places")
    parser.add_argument("--out", help="a copy of the report")
    parser.add_argument("--assignment", help="the spares that a metal-only ECO wires (tab-separated, one row a spare)")
    args = parser.parse_args()

    optional = [path for path in (args.placed, args.assignment) if path]
    for path in [args.def_file, args.settings, *args.lef] + optional:
        if not Path(path).is_file():
            fail(f"missing {path}")
    settings = read_settings(args.settings)
    missing = [name for name in (TILE_SETTINGS if args.level == "tile" else NODE_SETTINGS) if name not in settings]
    if missing:
        fail(f"{args.settings} lacks {' '.join(missing)}")
    try:
        macros = lef_macros(args.lef)
        pins = lef_pins(args.lef)
        design = Layout(DefNets(args.def_file), macros, pins)
        placed = DefNets(args.placed) if args.placed else None
        assignment = Assignment(args.assignment) if args.assignment else None
    except (OSError, ValueError, IndexError) as error:
        fail(str(error))
    for cell in set(settings["SPARE_GROUP"].split() + [settings["SPARE_TIE_HIGH"], settings["SPARE_TIE_LOW"]]):
        if cell not in macros:
            fail(f"no LEF has the spare cell {cell}")

    report = Report()
    spares = Spares(design, settings)
    report.line(f"{args.level}: {args.def_file}")
    pitch = float(settings["SPARE_PITCH"])
    if args.level == "tile":
        plan = grid(design.core, pitch)
        clocks = ["clk"]
    else:
        array, tiles = array_box(design)
        strips = node_strips(design, settings, array)
        plan = [point for strip in strips.values() for point in grid(strip, pitch)]
        clocks = ["clk", "pclk"]

    if assignment:
        report.line(f"assignment: {args.assignment}")
    check_composition(spares, settings, report)
    check_places(spares, placed, plan, report)
    if args.level == "tile":
        check_tile_spread(spares, settings, report)
    else:
        check_node_spread(spares, settings, array, strips, report)
    if assignment:
        check_assignment(spares, assignment, report)
    domains = check_connections(spares, settings, clocks, report)
    if args.level == "node":
        check_pclk_groups(spares, domains, report)
    if assignment:
        usage_table(spares, report)
    for item in NOT_CHECKED + (ASSIGNMENT_NOT_CHECKED if assignment else []):
        report.line(f"NOT CHECKED  {item}")
    report.line(f"check_spares: {report.failures} failed")
    if args.out:
        Path(args.out).write_text("\n".join(report.lines) + "\n")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
