#!/usr/bin/env python3
"""GDS of a routed layout from its DEF, with the cells' own layouts in place of their LEF views."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells")
parser.add_argument("--top", required=True)
parser.add_argument("--allow-empty", nargs="*", default=[], help="cells that may have no layout")
parser.add_argument("def_file")
parser.add_argument("output")
args = parser.parse_args()

# The technology's own LEF paths are relative to the folder of the DEF, so
# absolute ones are given here to keep the vias wherever the DEF lies.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layout_files = args.cells
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
if top.name != args.top:
    sys.exit(f"def_to_gds: top cell is {top.name}, not {args.top}")

used = {layout.cell(index).name for index in top.called_cells()}
empty = sorted(name for name in used
               if layout.cell(name).is_empty() and name not in args.allow_empty)
if empty:
    sys.exit(f"def_to_gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

layout.write(args.output)
print(f"def_to_gds: {args.output}, {len(used)} cells, {top.bbox().width() * layout.dbu:.3f} x "
      f"{top.bbox().height() * layout.dbu:.3f} um")
