#!/usr/bin/env python3
"""Cell counts and area of a gate netlist, by kind."""

import argparse
from collections import Counter

from layout_data import kind, lef_macros, netlist_cells

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("lef", nargs="+")
parser.add_argument("--max-slvt", type=float, help="largest share of SLVT cells in percent")
parser.add_argument("--block", action="append", default=[], metavar="CELL=NETLIST",
                    help="a hardened block whose own cells count in the share at each instance")
args = parser.parse_args()

macros = lef_macros(args.lef)


def flavours_of(netlist):
    found = Counter()
    for cell in netlist_cells(netlist):
        if cell in macros and kind(cell, macros) not in ("macro", "physical"):
            found[cell.rsplit("_", 1)[-1]] += 1
    return found


blocks = {}
for entry in args.block:
    name, _, netlist = entry.partition("=")
    blocks[name] = flavours_of(netlist)

counts, areas, flavours = Counter(), Counter(), Counter()
for cell in netlist_cells(args.netlist):
    group = kind(cell, macros)
    if cell in blocks:
        flavours.update(blocks[cell])
    elif cell in macros and group not in ("macro", "physical"):
        flavours[cell.rsplit("_", 1)[-1]] += 1
    counts[group] += 1
    if cell in macros:
        areas[group] += macros[cell][1] * macros[cell][2]

print(f"{'kind':<12} {'cells':>8} {'area um2':>10}")
for group in ("logic", "buffer", "tie", "flop", "clock gate", "macro", "black box", "physical"):
    if counts[group]:
        print(f"{group:<12} {counts[group]:>8} {areas[group]:>10.1f}")
print(f"{'total':<12} {sum(counts.values()):>8} {sum(areas.values()):>10.1f}")

standard = sum(flavours.values())
print("Vt" + (" with blocks:" if blocks else ":"), ", ".join(f"{name} {100 * count / standard:.1f}%" for name, count in sorted(flavours.items())))
if args.max_slvt is not None and 100 * flavours["SL"] / standard > args.max_slvt:
    raise SystemExit(f"cell_counts: SLVT cells exceed {args.max_slvt:g}%")
