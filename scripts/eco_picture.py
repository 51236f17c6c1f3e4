#!/usr/bin/env python3
"""Draws a metal-only ECO: the die or a window of it, the spares that the ECO
wires and the new wiring of the nets that it routed again, from its final DEF."""

import argparse
import re
import sys

import numpy as np

from layout_data import DefNets, kind, lef_macros
from spare_picture import BACKGROUND, CELLS, CORE, MACRO, TURNED, write_png

SPARE_IDLE = (150, 40, 40)
SPARE_USED = (255, 230, 60)
WIRE = {"M1": (120, 120, 255), "M2": (80, 200, 255), "M3": (80, 255, 160), "M4": (255, 140, 60),
        "M5": (255, 80, 200), "M6": (255, 255, 255)}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def net_wiring(path, names):
    """Segments (layer, x0, y0, x1, y1) of the named nets' regular wiring."""
    wanted = set(names)
    segments = []
    found = set()
    inside = False
    entry = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if line.startswith("    - "):
                name = line.split()[1]
                entry = [] if name in wanted else None
                if entry is not None:
                    found.add(name)
            if entry is not None:
                entry.append(line)
                if line.rstrip().endswith(";"):
                    segments += parse_routes(" ".join(entry))
                    entry = None
    missing = wanted - found
    if missing:
        sys.exit(f"eco_picture: no net {sorted(missing)[0]} in {path}")
    return segments


def parse_routes(text):
    segments = []
    for path in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = path.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for match in POINT.finditer(path):
            x, y = match.groups()
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if "RECT" in path and points:
            rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", path)
            if rect:
                dx0, dy0, dx1, dy1 = map(int, rect.groups())
                x, y = points[0]
                segments.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
            continue
        if len(points) == 1:
            segments.append((layer, *points[0], *points[0]))
        for start, end in zip(points, points[1:]):
            segments.append((layer, *start, *end))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--assignment", required=True, help="the ECO's spare assignment")
    parser.add_argument("--nets", required=True, help="the nets routed again, one a line")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    parser.add_argument("--width", type=int, default=700, help="picture width in pixels")
    parser.add_argument("--comment", default="")
    parser.add_argument("out")
    args = parser.parse_args()

    try:
        layout = DefNets(args.def_file)
        macros = lef_macros(args.lef)
        rows = [line.rstrip("\n").split("\t") for line in open(args.assignment)]
        nets = open(args.nets).read().split()
    except (OSError, ValueError) as error:
        sys.exit(f"eco_picture: {error}")
    if not rows or "spare" not in rows[0] or len(rows) < 2:
        sys.exit(f"eco_picture: {args.assignment} lists no spare")
    used = {row[rows[0].index("spare")] for row in rows[1:]}
    if layout.die is None or layout.units is None:
        sys.exit(f"eco_picture: {args.def_file} has no DIEAREA or UNITS")

    x0, y0, x1, y1 = layout.die
    if args.window:
        x0, y0, x1, y1 = (round(value * layout.units) for value in args.window)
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
        right, bottom = min(right, args.width), min(bottom, height)
        if right > left and bottom > top:
            pixels[top:bottom, left:right] = colour

    if layout.rows:
        fill((min(row[2] for row in layout.rows), min(row[3] for row in layout.rows),
              max(row[2] + row[5] * row[6] for row in layout.rows), max(row[3] for row in layout.rows)), CORE)

    boxes = {}
    for name, component in layout.components.items():
        if component.cell not in macros:
            sys.exit(f"eco_picture: {name} is a {component.cell}, which no LEF has")
        if component.x is None:
            continue
        _, width, tall = macros[component.cell]
        width, tall = width * layout.units, tall * layout.units
        if component.orient in TURNED:
            width, tall = tall, width
        box = (component.x, component.y, component.x + width, component.y + tall)
        what = kind(component.cell, macros)
        if name.startswith("spare_g"):
            boxes[name] = box
        elif what == "macro":
            fill(box, MACRO)
        elif what != "physical":
            fill(box, CELLS)
    missing = used - set(boxes)
    if missing:
        sys.exit(f"eco_picture: the assignment's {sorted(missing)[0]} is no spare of {args.def_file}")
    grow = 1 if args.window else 0
    for name, box in boxes.items():
        if name not in used:
            fill(box, SPARE_IDLE)

    segments = net_wiring(args.def_file, nets)
    half = max(1, round(0.6 / scale)) if args.window else max(1, round(1.0 / scale))
    for layer, xa, ya, xb, yb in segments:
        colour = WIRE.get(layer)
        if colour is None:
            sys.exit(f"eco_picture: wiring on {layer}, which the picture has no colour for")
        fill((min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half), colour)
    # spares in use last, so that the wiring does not hide them
    for name in used:
        fill(boxes[name], SPARE_USED, grow=grow + 1)

    write_png(args.out, pixels, args.comment)
    print(f"eco_picture: {args.out}, {args.width} x {height} px, {len(used)} spares in use, "
          f"{len(nets)} nets with {len(segments)} wire shapes")


if __name__ == "__main__":
    main()
