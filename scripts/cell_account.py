#!/usr/bin/env python3
"""Cells, area and power of each level's final layout, by the cause that put them there."""

import argparse
import math
import re
from collections import Counter, defaultdict
from pathlib import Path

from layout_data import INSTANCE, KEYWORDS

STAGES = ["synth", "placed", "cts", "routed"]

CLASSES = [
    ("logic", "synthesized logic"),
    ("registers", "synthesized registers"),
    ("scan", "scan conversion, area of the flop swap"),
    ("gates", "clock gates, synthesized"),
    ("gate clones", "clock gates, cloned by the tree builder"),
    ("gate enables", "enable buffers of the cloned gates"),
    ("tree", "clock tree buffers"),
    ("root delay", "clock root delay buffers"),
    ("sram clock", "SRAM clock buffers"),
    ("hold", "hold buffers"),
    ("net broadcasts", "repeaters, broadcasts"),
    ("net stall", "repeaters, stall"),
    ("net gather", "repeaters, gather"),
    ("net scan", "repeaters, scan"),
    ("net pass-through", "repeaters, pass-through"),
    ("net sram", "repeaters, SRAM paths"),
    ("net ports", "repeaters, other port nets"),
    ("net internal", "repeaters, other nets"),
    ("port buffers", "port buffers"),
    ("remapped", "logic remapped by timing repair"),
    ("ties", "tie cells split per load"),
    ("spares", "spare cells, their ties and clock buffers"),
    ("unclassified", "unclassified"),
    ("macros", None),
    ("taps", "taps and end caps"),
    ("fill", "fill"),
]
TITLES = dict(CLASSES)
PHYSICAL = ("taps", "fill")

# Names given by the node's own tree and routing scripts, by the tree builder
# and by the repair commands
NAMED = [
    (re.compile(r"^clock_delay_"), "root delay"),
    (re.compile(r"^sram_clock_buffer_"), "sram clock"),
    (re.compile(r"^u_tile_\d+_clock_delay_\d+$"), "tree"),
    (re.compile(r"^port_buffer_"), "port buffers"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^clkbuf_"), "tree"),
    (re.compile(r"^clkgate_enable\d+$"), "gate enables"),
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^spare_(g\d+_|clock_buffer_g\d+$)"), "spares"),
]
REPEATER = re.compile(r"^(rebuffer|load_slew|max_length|wire|split)\d+$")
REMAPPED = re.compile(r"^(remap|clone)\d+$")
CLONED_GATE = re.compile(r"^clone_\d+_")
FLOP = re.compile(r"^DFFHQN(x\d+)_(ASAP7_75t_\w+)$")


def fail(message):
    raise SystemExit(f"cell_account: {message}")


def lines_of(path):
    try:
        with open(path) as handle:
            yield from handle
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def is_flop(cell):
    return cell.startswith(("DFF", "SDF"))


def is_gate(cell):
    return cell.startswith("ICG")


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def unescape(name):
    return name.replace("\\", "")


# LEF: class, area and pin directions of every macro
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = pin = None
        properties = False
        for line in lines_of(path):
            words = line.split()
            if not words:
                continue
            if words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] != "END"
            elif properties:
                continue
            elif words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "area": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
    for name, macro in macros.items():
        if macro["area"] is None:
            fail(f"LEF macro {name} has no SIZE")
    return macros


# DEF: components, port directions and the pins on every net
SECTION = re.compile(r"^(COMPONENTS|PINS|NETS) (\d+) ;$")
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ .*)? ;$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path, with_nets=True):
    components, ports, nets = {}, {}, {}
    declared = {}
    section = net = None
    routing = False
    for number, line in enumerate(lines_of(path), 1):
        text = line.strip()
        if section is None:
            match = SECTION.match(text)
            if match:
                section = match.group(1)
                declared[section] = int(match.group(2))
            continue
        if text == f"END {section}":
            section = None
        elif section == "COMPONENTS":
            match = COMPONENT.match(text)
            if not match:
                fail(f"{path}:{number}: unparsed component: {text[:80]}")
            components[unescape(match.group(1))] = match.group(2)
        elif section == "PINS" and text.startswith("- "):
            words = text.split()
            ports[unescape(words[1])] = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        elif section == "NETS" and with_nets:
            if text.startswith("- "):
                _, name, *rest = text.split(maxsplit=2)
                net = nets[unescape(name)] = []
                routing = False
                text = rest[0] if rest else ""
            elif net is None:
                fail(f"{path}:{number}: unparsed net line: {text[:80]}")
            if not routing:
                pins, plus, _ = text.partition("+")
                net.extend((unescape(inst), pin) for inst, pin in CONNECTION.findall(pins))
                routing = bool(plus) or text.endswith(";")

    sections = {"COMPONENTS": components, "PINS": ports}
    if with_nets:
        sections["NETS"] = nets
    for name, found in sections.items():
        if name not in declared:
            fail(f"{path}: no {name} section")
        if len(found) != declared[name]:
            fail(f"{path}: {name} declares {declared[name]}, {len(found)} read")
    return components, ports, nets


# flat gate netlist: instance -> cell


def read_netlist(path):
    cells = {}
    modules = 0
    for line in lines_of(path):
        modules += line.startswith("module ")
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if modules != 1 or not cells:
        fail(f"{path}: {modules} modules and {len(cells)} instances, where one flat module was expected")
    return cells


# sign-off power by instance, W
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path, components):
    power = {}
    lines = lines_of(path)
    if next(lines, "").rstrip("\n").split("\t") != POWER_HEADER:
        fail(f"{path}: the header is not {' '.join(POWER_HEADER)}")
    for number, line in enumerate(lines, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != len(POWER_HEADER):
                raise ValueError
            total = float(fields[5])
            if not math.isfinite(total):
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
        if components.get(fields[0]) != fields[1]:
            fail(f"{path}:{number}: no {fields[1]} named {fields[0]} in the final DEF")
        power[fields[0]] = total
    if len(power) != len(components):
        fail(f"{path}: no power for {len(components) - len(power)} of the final DEF's cells")
    return power


class Level:
    def __init__(self, name, macros, files):
        self.name = name
        self.macros = macros
        self.components, self.ports, nets = read_def(files["final"])
        for inst, cell in self.components.items():
            if cell not in macros:
                fail(f"{files['final']}: {inst} is a {cell}, which no LEF has")
        self.synth = read_netlist(files["synth"])
        self.seen = {stage: set(read_def(files[stage], with_nets=False)[0]) for stage in STAGES[1:]}
        self.power = read_power(files["power"], self.components)
        self.root_classes = {}
        self.connect(nets, files["final"])

    def connect(self, nets, path):
        self.driver = {}
        self.driven = {}
        self.sinks = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if pin not in self.ports:
                        fail(f"{path}: net {net} names an unknown port {pin}")
                    if self.ports[pin] == "INPUT":
                        self.driver[net] = (inst, pin)
                        self.driven[inst, pin] = net
                    elif self.ports[pin] == "OUTPUT":
                        self.sinks[net].append((inst, pin))
                    continue
                if inst not in self.components:
                    fail(f"{path}: net {net} names an unknown instance {inst}")
                directions = self.macros[self.components[inst]]["pins"]
                if pin not in directions:
                    fail(f"{path}: net {net} names {inst}/{pin}, which its cell lacks")
                if directions[pin] == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.driven[inst, pin] = net
                    self.outputs[inst].append(net)
                elif directions[pin] == "INPUT":
                    self.sinks[net].append((inst, pin))
                    self.inputs[inst].append(net)

    def origin(self, inst):
        if inst in self.synth:
            return "synth"
        return next((stage for stage in STAGES[1:] if inst in self.seen[stage]), "final")

    def added_buffer(self, inst):
        return inst != "PIN" and inst not in self.synth and is_buffer(self.components[inst])

    # A repeater is judged by its net, traced through every buffer added
    # after synthesis back to the first driver that synthesis made (or a
    # port or macro pin) and on to every pin behind it. Buffers that serve
    # scan pins alone count as scan, whatever else the net feeds.
    def root(self, inst):
        seen = set()
        while self.added_buffer(inst) and inst not in seen:
            seen.add(inst)
            nets = self.inputs.get(inst)
            if not nets or nets[0] not in self.driver:
                return None
            inst, pin = self.driver[nets[0]]
        return None if inst in seen else (inst, pin)

    def leaves(self, nets):
        found, queue, seen = [], list(nets), set()
        while queue:
            for sink in self.sinks[queue.pop()]:
                if not self.added_buffer(sink[0]):
                    found.append(sink)
                elif sink[0] not in seen:
                    seen.add(sink[0])
                    queue.extend(self.outputs.get(sink[0], []))
        return found

    def kind(self, inst):
        if inst == "PIN":
            return "port"
        cell = self.components[inst]
        if self.macros[cell]["class"] == "BLOCK":
            return "tile" if cell == "iqr_tile" else "sram"
        return "cell"

    def scan_pin(self, inst, pin):
        kind = self.kind(inst)
        if kind == "port":
            return pin.startswith("scan_out")
        if kind == "tile":
            return pin.startswith(("scan_in", "scan_en"))
        return pin in ("SI", "SE")

    def net_class(self, inst):
        root = self.root(inst)
        own = self.leaves(self.outputs.get(inst, []))
        if root is None or not own:
            return "unclassified"
        if all(self.scan_pin(*leaf) for leaf in own):
            return "net scan"
        if root not in self.root_classes:
            self.root_classes[root] = self.root_class(root)
        return self.root_classes[root]

    def root_class(self, root):
        functional = [leaf for leaf in self.leaves([self.driven[root]]) if not self.scan_pin(*leaf)]
        root_kind = self.kind(root[0])
        if not functional or (root_kind == "port" and root[1].startswith("scan_")):
            return "net scan"
        ends = {(self.kind(leaf[0]), leaf[1]) for leaf in functional}
        if self.name == "iqr_tile":
            return self.tile_net_class(root, ends)
        if root_kind == "tile":
            return "net gather"
        if ("tile", "stall") in ends:
            return "net stall"
        if any(kind == "tile" for kind, _ in ends):
            return "net broadcasts"
        if any(name.startswith("u_pass_through.") for name in [root[0]] + [leaf[0] for leaf in functional]):
            return "net pass-through"
        if root_kind == "sram" or any(kind == "sram" for kind, _ in ends):
            return "net sram"
        if root_kind == "port" or any(kind == "port" for kind, _ in ends):
            return "net ports"
        return "net internal"

    # Inside the tile the same classes name the tile's side of these nets:
    # the stall and broadcast inputs and the term outputs.
    @staticmethod
    def tile_net_class(root, ends):
        if root == ("PIN", "stall"):
            return "net stall"
        if root[0] == "PIN" and root[1] != "clk":
            return "net broadcasts"
        if any(kind == "port" and pin.startswith("term_") for kind, pin in ends):
            return "net gather"
        if any(kind == "port" for kind, _ in ends):
            return "net ports"
        return "net internal"

    def classify(self, inst):
        cell = self.components[inst]
        if self.macros[cell]["class"] == "BLOCK":
            return f"macro {cell}"
        if cell.startswith(("FILLER", "DECAP")):
            return "fill"
        if cell.startswith("TAPCELL"):
            return "taps"
        if inst in self.synth:
            before = self.synth[inst]
            return "gates" if is_gate(before) else "registers" if is_flop(before) else "logic"
        for pattern, key in NAMED:
            if pattern.match(inst):
                return key
        if CLONED_GATE.match(inst) and is_gate(cell):
            return "gate clones"
        if REMAPPED.match(inst):
            return "remapped"
        if cell.startswith("TIE"):
            return "ties"
        if REPEATER.match(inst) and is_buffer(cell):
            return self.net_class(inst)
        return "unclassified"

    def swap_area(self, inst):
        """Area that the swap to the scan twin added to a synthesized flop."""
        before = self.synth[inst]
        match = FLOP.match(before)
        if not match or not self.components[inst].startswith("SDF"):
            return 0.0
        twin = f"SDFH{match.group(1)}_{match.group(2)}"
        if twin not in self.macros or before not in self.macros:
            fail(f"no LEF size for {before} or its scan twin {twin}")
        return self.macros[twin]["area"] - self.macros[before]["area"]

    def account(self):
        self.rows = defaultdict(lambda: {"cells": 0, "area": 0.0, "power": 0.0})
        self.stages = defaultdict(Counter)
        self.nets = defaultdict(Counter)
        self.sizing = defaultdict(lambda: [0, 0.0, 0.0])
        self.swapped = 0
        self.spare_groups = Counter()
        for inst, cell in self.components.items():
            key = self.classify(inst)
            area = self.macros[cell]["area"]
            if key == "spares":
                self.spare_groups[inst.split("_")[1] if inst.startswith("spare_g") else "clock buffers"] += 1
            if key == "registers":
                added = self.swap_area(inst)
                self.swapped += added > 0
                self.rows["scan"]["area"] += added
                area -= added
            row = self.rows[key]
            row["cells"] += 1
            row["area"] += area
            row["power"] += self.power[inst]
            self.stages[self.origin(inst)][key] += 1
            if key in ("hold", "gate enables"):
                self.nets[key][self.net_class(inst)] += 1
            if key in ("logic", "registers", "gates"):
                sizing = self.sizing[key]
                sizing[0] += 1
                sizing[1] += self.macros[self.synth[inst]]["area"]
                sizing[2] += area

        self.synth_area = 0.0
        self.removed = [0, 0.0]
        for inst, cell in self.synth.items():
            if cell not in self.macros:
                fail(f"{inst} of the synthesized netlist is a {cell}, which no LEF has")
            if self.macros[cell]["class"] == "BLOCK":
                continue
            self.synth_area += self.macros[cell]["area"]
            if inst not in self.components:
                self.removed[0] += 1
                self.removed[1] += self.macros[cell]["area"]

        if sum(row["cells"] for row in self.rows.values()) != len(self.components):
            fail(f"{self.name}: the classes hold {sum(row['cells'] for row in self.rows.values())} cells, "
                 f"the DEF {len(self.components)}")
        self.total_area = sum(row["area"] for row in self.rows.values())
        self.total_power = sum(self.power.values())
        self.cells = {key: row for key, row in self.rows.items()
                      if not key.startswith("macro ") and key not in PHYSICAL}

    def figures(self, key):
        """Cells, area and power of a class, or of the cells besides macros, taps and fill, or of all."""
        if key in ("cells", "total"):
            rows = self.cells.values() if key == "cells" else self.rows.values()
            return tuple(sum(row[field] for row in rows) for field in ("cells", "area", "power"))
        row = self.rows.get(key, {"cells": 0, "area": 0.0, "power": 0.0})
        return row["cells"], row["area"], row["power"]

    def power_share(self, key):
        if key == "scan" or not self.total_power:
            return "-"
        return f"{100 * self.figures(key)[2] / self.total_power:.1f}"


def title(key):
    if key == "cells":
        return "cells besides macros, taps and fill"
    if key == "total":
        return "total"
    return TITLES.get(key) or f"macros, {key.split(' ', 1)[1]}"


def table_keys(levels):
    macros = sorted({key for level in levels for key in level.rows if key.startswith("macro ")})
    keys = []
    for key, _ in CLASSES:
        if key == "macros":
            keys += ["cells"] + macros
        elif key == "unclassified" or any(key in level.rows for level in levels):
            keys.append(key)
    return keys + ["total"]


def text_report(levels):
    lines = []
    for level in levels:
        cell_area = level.figures("cells")[1]
        synth_cells = sum(1 for cell in level.synth.values() if level.macros[cell]["class"] != "BLOCK")
        lines += [
            f"{level.name}: {len(level.components)} components in the final DEF",
            f"synthesis: {synth_cells} cells of {level.synth_area:.1f} um2, of which the layout removed "
            f"{level.removed[0]} of {level.removed[1]:.1f} um2",
            f"power: {1e3 * level.total_power:.3f} mW in the sign-off's table by instance",
            "",
            f"{'class':<42} {'cells':>7} {'area um2':>10} {'area %':>7} {'power mW':>9} {'power %':>8}",
        ]
        for key in table_keys([level]):
            cells, area, power = level.figures(key)
            share = f"{100 * area / cell_area:.1f}" if key in level.cells or key in ("unclassified", "cells") else "-"
            watts = "-" if key == "scan" else f"{1e3 * power:.3f}"
            lines.append(f"{title(key):<42} {cells:>7} {area:>10.1f} {share:>7} {watts:>9} "
                         f"{level.power_share(key):>8}")
        lines += ["", f"scan: {level.swapped} flops swapped to their scan twins; the stitching adds no cell"]
        if level.spare_groups:
            buffers = level.spare_groups["clock buffers"]
            groups = len(level.spare_groups) - (buffers > 0)
            lines.append(f"spares: {sum(level.spare_groups.values()) - buffers} cells in {groups} groups"
                         + (f", and {buffers} clock buffers of their own" if buffers else ""))
        for key in ("hold", "gate enables"):
            if level.nets[key]:
                nets = level.nets[key].most_common()
                lines.append(f"{title(key)} by net: " + ", ".join(
                    f"{title(net).replace('repeaters, ', '')} {count}" for net, count in nets))
        lines.append("synthesized cells that remain, area at synthesis and now (um2):")
        for key in ("logic", "registers", "gates"):
            count, before, after = level.sizing.get(key, (0, 0.0, 0.0))
            lines.append(f"  {title(key):<40} {count:>7} {before:>10.1f} {after:>10.1f}")
        lines.append("cells by the first stage that has them:")
        for stage in STAGES + ["final"]:
            counts = level.stages.get(stage)
            if counts:
                lines.append(f"  {stage:<7} {sum(counts.values()):>7}: " + ", ".join(
                    f"{title(key)} {count}" for key, count in counts.most_common()))
        lines.append("")
    return "\n".join(lines)


def rst_table(levels):
    keys = table_keys(levels)
    header = ["Class"]
    for level in levels:
        label = level.name.split("_")[-1].capitalize()
        header += [f"{label} cells", f"{label} um2", f"{label} power %"]
    rows = [header]
    for key in keys:
        row = [title(key)]
        for level in levels:
            cells, area, _ = level.figures(key)
            row += [f"{cells:,}", f"{area:,.1f}", level.power_share(key)]
        rows.append(row)
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0][0].upper()}{row[0][1:]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's LEFs and the macros' own")
    for level in ("tile", "node"):
        parser.add_argument(f"--{level}-final", required=True, help="the final DEF")
        parser.add_argument(f"--{level}-synth", required=True, help="the synthesized netlist")
        for stage in STAGES[1:]:
            parser.add_argument(f"--{level}-{stage}", required=True, help=f"the {stage} DEF")
        parser.add_argument(f"--{level}-power", required=True, help="the sign-off's power by instance")
    parser.add_argument("--rst", action="store_true", help="the table for the run record instead")
    parser.add_argument("--out")
    args = vars(parser.parse_args())

    macros = read_lefs(args["lef"])
    levels = []
    for level, name in (("tile", "iqr_tile"), ("node", "iqr_node")):
        files = {key: args[f"{level}_{key}"] for key in STAGES + ["final", "power"]}
        levels.append(Level(name, macros, files))
        levels[-1].account()

    report = rst_table(levels) if args["rst"] else text_report(levels)
    if args["out"]:
        Path(args["out"]).write_text(report)
    print(report, end="")


if __name__ == "__main__":
    main()
