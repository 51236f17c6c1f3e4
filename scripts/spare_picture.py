#!/usr/bin/env python3
"""Draws where a level's spare cell groups stand: a PNG of the die with the
macros, the standard cells and the spare groups, from the final DEF."""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

from layout_data import DefNets, kind, lef_macros

TURNED = ("W", "E", "FW", "FE")
BACKGROUND = (16, 16, 24)
CORE = (60, 60, 72)
CELLS = (70, 110, 70)
MACRO = (40, 60, 120)
SPARE = (230, 40, 40)
SPARE_CLOCK = (240, 200, 40)


def write_png(path, pixels, comment):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    data += chunk(b"tEXt", b"Comment\x00" + comment.encode())
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=700, help="picture width in pixels")
    parser.add_argument("--comment", default="")
    parser.add_argument("out")
    args = parser.parse_args()

    try:
        layout = DefNets(args.def_file)
        macros = lef_macros(args.lef)
    except (OSError, ValueError) as error:
        sys.exit(f"spare_picture: {error}")
    if layout.die is None or layout.units is None:
        sys.exit(f"spare_picture: {args.def_file} has no DIEAREA or UNITS")
    x0, y0, x1, y1 = layout.die
    scale = args.width / (x1 - x0)
    height = max(1, round((y1 - y0) * scale))
    pixels = np.zeros((height, args.width, 3), dtype=np.uint8)
    pixels[:, :] = BACKGROUND

    def fill(box, colour, grow=0):
        left = int((box[0] - x0) * scale) - grow
        right = int(np.ceil((box[2] - x0) * scale)) + grow
        top = height - int(np.ceil((box[3] - y0) * scale)) - grow
        bottom = height - int((box[1] - y0) * scale) + grow
        left, top = max(left, 0), max(top, 0)
        right, bottom = min(max(right, left + 1), args.width), min(max(bottom, top + 1), height)
        pixels[top:bottom, left:right] = colour

    rows = layout.rows
    if rows:
        fill((min(row[2] for row in rows), min(row[3] for row in rows),
              max(row[2] + row[5] * row[6] for row in rows), max(row[3] for row in rows)), CORE)

    groups = {}
    drawn = spares = 0
    for name, component in layout.components.items():
        if component.cell not in macros:
            sys.exit(f"spare_picture: {name} is a {component.cell}, which no LEF has")
        if component.x is None:
            continue
        _, width, tall = macros[component.cell]
        width, tall = width * layout.units, tall * layout.units
        if component.orient in TURNED:
            width, tall = tall, width
        box = (component.x, component.y, component.x + width, component.y + tall)
        what = kind(component.cell, macros)
        match = re.match(r"^spare_g(\d+)_", name)
        if match:
            group = groups.setdefault(match.group(1), list(box))
            group[0], group[1] = min(group[0], box[0]), min(group[1], box[1])
            group[2], group[3] = max(group[2], box[2]), max(group[3], box[3])
            spares += 1
        elif name.startswith("spare_clock_buffer_"):
            groups.setdefault("clock " + name, box)
        elif what == "macro":
            fill(box, MACRO)
        elif what != "physical":
            fill(box, CELLS)
            drawn += 1
    # Spare groups last, at least a few pixels wide so that each shows.
    for name, box in groups.items():
        fill(box, SPARE_CLOCK if name.startswith("clock ") else SPARE, grow=2)
    if not spares:
        sys.exit(f"spare_picture: no spare cell in {args.def_file}")

    write_png(args.out, pixels, args.comment)
    print(f"spare_picture: {args.out}, {args.width} x {height} px, {drawn} cells, "
          f"{sum(not name.startswith('clock ') for name in groups)} spare groups of {spares} cells")


if __name__ == "__main__":
    main()
