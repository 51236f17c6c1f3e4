#!/usr/bin/env python3
"""Points the copies of kit cells that came in with a macro's GDS back at the kit's own cells."""

import argparse
import re

import klayout.db as db


def same_drawing(layout, first, second):
    for layer in layout.layer_indexes():
        difference = db.Region(first.begin_shapes_rec(layer)) ^ db.Region(second.begin_shapes_rec(layer))
        if not difference.is_empty():
            return False
    return True


parser = argparse.ArgumentParser()
parser.add_argument("gds")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
instances_before = sum(cell.child_instances() for cell in layout.each_cell())

# A cell read twice gets a suffix such as $1. Only copies drawn exactly like
# the first cell of that name are merged, so that a via of the same name but
# another shape stays apart.
merged, kept = [], []
for cell in list(layout.each_cell()):
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if not match or not layout.has_cell(match.group(1)):
        continue
    original = layout.cell(match.group(1))
    if not same_drawing(layout, cell, original):
        kept.append(cell.name)
        continue
    for parent_index in list(cell.each_parent_cell()):
        parent = layout.cell(parent_index)
        for instance in list(parent.each_inst()):
            if instance.cell_index == cell.cell_index():
                instance.cell_index = original.cell_index()
    if cell.parent_cells():
        raise SystemExit(f"merge_cells: {cell.name} is still placed after merging")
    merged.append(cell.cell_index())

for index in merged:
    layout.delete_cell(index)

instances_after = sum(cell.child_instances() for cell in layout.each_cell())
if instances_after != instances_before:
    raise SystemExit(f"merge_cells: {instances_before} instances before, {instances_after} after")

layout.write(args.gds)
print(f"merge_cells: {len(merged)} copies of kit cells merged, {len(kept)} drawn otherwise kept "
      f"({', '.join(kept[:5])}), {instances_after} instances in {args.gds}")
