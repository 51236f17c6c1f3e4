#!/usr/bin/env python3
"""Holds a placed layout and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_data import Def, kind, lef_macros, netlist_cells

UTILIZATION_TOLERANCE = 1.0
# Global placement leaves cells off the site grid, a few nm past the core edge.
EDGE_TOLERANCE = 0.01
ALLOWED_LAYERS = ["M1", "M2", "M3", "M4", "M5"]

# Port groups of the tile's west edge, north to south.
TILE_PIN_ORDER = [
    ("coefficient_", r"coefficient_"),
    ("command_", r"command_"),
    ("rotation_", r"rotation_"),
    ("stall, rst, tile_index", r"(stall|rst|tile_index)\b"),
    ("clk", r"clk$"),
    ("scan_en", r"scan_en$"),
    ("term_", r"term_(valid|real|imag)"),
    ("term_unload_", r"term_unload_"),
    ("load_", r"load_"),
    ("scan_in, scan_out", r"scan_(in|out)\["),
]


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, what, detail):
        self.failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {what}: {detail}")


def check_fixed_outline(layout, settings, report):
    """The outline is fixed by coordinates; the netlist must fit it. The
    rows give the core; where macros cut the rows (the node's SRAM strip),
    the rows must lie inside the fixed core and reach its other edges."""
    def shown(values):
        return ", ".join(f"{value:.3f}" for value in values)
    die = [float(value) for value in settings["DIE_AREA"].split()]
    report.check(len(die) == 4 and all(abs(a - b) <= 0.001 for a, b in zip(layout.die, die)),
                 "die at its fixed coordinates", f"({shown(layout.die)}), DIE_AREA ({shown(die)})")
    core = [float(value) for value in settings["CORE_AREA"].split()]
    rows = layout.core()
    inside = (len(core) == 4 and rows[0] >= core[0] - 0.001 and all(abs(a - b) <= 0.001 for a, b in zip(rows[1:], core[1:])))
    report.check(inside, "rows on the fixed core", f"rows ({shown(rows)}), CORE_AREA ({shown(core)})")


def check_outline(layout, settings, macros, synth, report):
    x0, y0, x1, y1 = layout.core()
    core_area = (x1 - x0) * (y1 - y0)
    synth_area = sum(macros[cell][1] * macros[cell][2] for cell in netlist_cells(synth) if cell in macros)
    utilization = 100 * synth_area / core_area
    target = float(settings["CORE_UTILIZATION"])
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE, "start utilization",
                 f"{utilization:.1f}% of a {x1 - x0:.2f} x {y1 - y0:.2f} um core "
                 f"({synth_area:.0f} um2 synthesized), target {target:g}% +- {UTILIZATION_TOLERANCE:g}")

    check_fixed_outline(layout, settings, report)

    placed_area = 0.0
    outside = []
    for name, cell, status, x, y, orient in layout.components:
        if status is None or cell not in macros:
            continue
        width, height = macros[cell][1], macros[cell][2]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        if not kind(cell, macros) == "physical":
            placed_area += width * height
        if (x < x0 - EDGE_TOLERANCE or y < y0 - EDGE_TOLERANCE
                or x + width > x1 + EDGE_TOLERANCE or y + height > y1 + EDGE_TOLERANCE):
            outside.append(name)
    report.check(not outside, "keep-out between core and die edge",
                 f"{len(outside)} cells outside the core" + (f", such as {outside[:3]}" if outside else ""))
    print(f"      placed utilization {100 * placed_area / core_area:.1f}% (scan flops and placement buffers included)")


def check_pins(layout, settings, report):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    layer = settings["PIN_LAYER"]
    signals = [pin for pin in layout.pins if pin["use"] not in ("POWER", "GROUND")]
    unplaced = [pin["name"] for pin in signals if pin["x"] is None]
    report.check(not unplaced, "pins placed", f"{len(signals) - len(unplaced)} of {len(signals)}")
    placed = [pin for pin in signals if pin["x"] is not None]

    off_layer = [pin["name"] for pin in placed if pin["layer"] != layer]
    report.check(not off_layer, f"pins on {layer}",
                 f"{len(off_layer)} elsewhere" + (f", such as {off_layer[:3]}" if off_layer else ""))
    west = [pin["name"] for pin in placed if pin["x"] - die_x0 > 0.5]
    report.check(not west, "pins on the west edge",
                 f"{len(west)} elsewhere" + (f", such as {west[:3]}" if west else ""))

    clock = [pin for pin in placed if pin["name"] == "clk"]
    middle = (die_y0 + die_y1) / 2
    if clock:
        offset = clock[0]["y"] - middle
        report.check(abs(offset) <= 0.05, "clk at mid-height", f"{offset:+.3f} um from the middle")
    else:
        report.check(False, "clk at mid-height", "no clk pin")

    order = sorted(placed, key=lambda pin: -pin["y"])
    groups = []
    for pin in order:
        label = next((label for label, pattern in TILE_PIN_ORDER if re.match(pattern, pin["name"])), "other")
        if not groups or groups[-1] != label:
            groups.append(label)
    wanted = [label for label, _ in TILE_PIN_ORDER]
    report.check(groups == wanted, "pin groups, north to south", " | ".join(groups))


def check_layers(layout, settings, report):
    lowest = settings["MIN_ROUTING_LAYER"]
    highest = settings["MAX_ROUTING_LAYER"]
    in_range = lowest in ALLOWED_LAYERS and highest in ALLOWED_LAYERS
    report.check(in_range, "signal routing layers", f"{lowest} to {highest}, allowed {ALLOWED_LAYERS[0]} to {ALLOWED_LAYERS[-1]}")
    used = set(re.findall(r"\b(M\d+|Pad)\b", layout.special_text))
    report.check(used <= set(ALLOWED_LAYERS), "power grid layers", ", ".join(sorted(used)) or "none")
    supply = [pin for pin in layout.pins if pin["use"] in ("POWER", "GROUND")]
    layers = {pin["layer"] for pin in supply}
    report.check(bool(supply) and layers == {settings["PDN_PIN_LAYER"]}, "supply pins",
                 f"{len(supply)} on {', '.join(sorted(str(layer) for layer in layers)) or 'no layer'}")


def check_chains(layout, settings, macros, report):
    count = int(settings["SCAN_CHAINS"])
    nets_of_pin = {}
    pins_of_net = defaultdict(list)
    for entry in layout.nets_text.split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            nets_of_pin[(inst, pin)] = name.group(1)
            pins_of_net[name.group(1)].append((inst, pin))
    flops = {name for name, cell, *_ in layout.components if kind(cell, macros) == "flop"}
    plain = [name for name, cell, *_ in layout.components if cell.startswith("DFF")]
    report.check(not plain, "flops with scan", f"{len(plain)} without" + (f", such as {plain[:3]}" if plain else ""))

    # Repair puts buffers and inverters on scan nets, so a link is followed
    # through them to the next scan input or to the chain's output pin.
    cell_of = {name: cell for name, cell, *_ in layout.components}

    def reached(net):
        pins = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in pins_of_net[current]:
                if inst == "PIN" or pin == "SI":
                    pins.append((inst, pin))
                elif pin == "A" and cell_of.get(inst, "").startswith(("BUF", "INV", "HB")):
                    output = nets_of_pin.get((inst, "Y"))
                    if output is not None:
                        pending.append(output)
        return pins

    chained = set()
    lengths = []
    broken = []
    for chain in range(count):
        start = f"{settings['SCAN_IN']}[{chain}]"
        net = nets_of_pin.get(("PIN", start))
        length = 0
        end = f"{settings['SCAN_OUT']}[{chain}]"
        while net is not None:
            loads = [(inst, pin) for inst, pin in reached(net) if (inst, pin) != ("PIN", start)]
            if ("PIN", end) in loads:
                break
            following = [inst for inst, pin in loads if pin == "SI"]
            if len(following) != 1 or following[0] in chained:
                broken.append(f"chain {chain} after {length} flops")
                net = None
                break
            chained.add(following[0])
            length += 1
            net = nets_of_pin.get((following[0], "QN"))
        if net is None and not (broken and broken[-1].startswith(f"chain {chain}")):
            broken.append(f"chain {chain} has no path to {end}")
        lengths.append(length)
    report.check(not broken, f"{count} chains from scan_in to scan_out", ", ".join(broken) or "all closed")
    report.check(lengths and max(lengths) - min(lengths) <= 1, "chains balanced",
                 ", ".join(str(length) for length in lengths) + " flops")
    missing = flops - chained
    report.check(not missing, "every flop on a chain",
                 f"{len(chained)} of {len(flops)}" + (f", missing {sorted(missing)[:3]}" if missing else ""))


def check_array(layout, settings, macros, report):
    """Tile array of the node: 4 x 4 in R0, tile k at row k div 4 from the north
    and column k mod 4 from the west, with no channel wider than TILE_CHANNEL."""
    limit = float(settings["TILE_CHANNEL"])
    tiles = {}
    for name, cell, status, x, y, orient in layout.components:
        match = re.fullmatch(r"u_tile_(\d+)", name)
        if cell == "iqr_tile" and match:
            tiles[int(match.group(1))] = (status, x, y, orient)
    report.check(sorted(tiles) == list(range(16)), "16 tiles", f"{len(tiles)} found")
    if sorted(tiles) != list(range(16)):
        return
    width, height = macros["iqr_tile"][1], macros["iqr_tile"][2]
    unplaced = [index for index, (status, *_ ) in tiles.items() if status not in ("PLACED", "FIXED")]
    report.check(not unplaced, "tiles placed", f"{16 - len(unplaced)} of 16")
    turned = [index for index, (*_, orient) in tiles.items() if orient != "N"]
    report.check(not turned, "tiles in R0", f"{len(turned)} turned" + (f", such as u_tile_{turned[0]}" if turned else ""))

    misplaced = []
    for index, (_, x, y, _) in tiles.items():
        row, column = divmod(index, 4)
        west = [tiles[other][1] for other in tiles if other % 4 == column]
        north = [tiles[other][2] for other in tiles if other // 4 == row]
        if any(abs(value - x) > EDGE_TOLERANCE for value in west) or any(abs(value - y) > EDGE_TOLERANCE for value in north):
            misplaced.append(index)
        if column and not tiles[index - 1][1] < x:
            misplaced.append(index)
        if row and not tiles[index - 4][2] > y:
            misplaced.append(index)
    report.check(not misplaced, "tile k at row k div 4 from the north, column k mod 4 from the west",
                 f"{len(set(misplaced))} out of place")

    across = [tiles[index][1] - (tiles[index - 1][1] + width) for index in range(16) if index % 4]
    down = [tiles[index - 4][2] - (tiles[index][2] + height) for index in range(4, 16)]
    for label, gaps in (("columns", across), ("rows", down)):
        report.check(max(gaps) <= limit + EDGE_TOLERANCE and min(gaps) >= 0, f"channels between tile {label}",
                     f"{min(gaps):.3f} to {max(gaps):.3f} um, limit {limit:g} um")
    x0, y0, x1, y1 = layout.die
    print(f"      die {x1 - x0:.3f} x {y1 - y0:.3f} um, tile {width:.3f} x {height:.3f} um")
    check_fixed_outline(layout, settings, report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "node"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--synth", help="the tile's synthesized netlist, for its start utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    if args.level == "tile" and not args.synth:
        sys.exit("check_floorplan: the tile needs --synth")
    for path in [args.def_file, args.settings, *([args.synth] if args.synth else []), *args.lef]:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: missing {path}")
    settings = read_settings(args.settings)
    macros = lef_macros(args.lef)
    layout = Def(args.def_file)

    report = Report()
    if args.level == "tile":
        check_outline(layout, settings, macros, args.synth, report)
        check_pins(layout, settings, report)
        check_layers(layout, settings, report)
        check_chains(layout, settings, macros, report)
    else:
        check_array(layout, settings, macros, report)
    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
