#!/usr/bin/env python3
"""Holds a block's abstract (LEF) to its final DEF and its GDS: outline, pins and obstructions."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# DEF orientations as maps of a pin shape's offsets
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def fail(message):
    raise SystemExit(f"check_abstract: {message}")


def box(x1, y1, x2, y2):
    return (round(min(x1, x2), 3), round(min(y1, y2), 3), round(max(x1, x2), 3), round(max(y1, y2), 3))


def inside(point, rect):
    x, y = point
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


def shown(rect):
    return "(" + " ".join(f"{value:.3f}" for value in rect) + ")"


# LEF

def read_lef(path, macro):
    text = re.sub(r"#.*", "", Path(path).read_text())
    match = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        fail(f"no MACRO {macro} in {path}")
    lef = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": defaultdict(list)}
    tokens = match.group(1).replace(";", " ; ").split()
    pin, port, layer, in_obs = None, False, None, False
    index = 0
    while index < len(tokens):
        keyword = tokens[index]
        if keyword == "PIN":
            pin, layer = tokens[index + 1], None
            lef["pins"][pin] = []
            index += 2
            continue
        if keyword in ("PORT", "OBS"):
            if keyword == "PORT":
                port = True
            else:
                in_obs = True
            layer = None
            index += 1
            continue
        if keyword == "END":
            if port:
                port = False
            elif in_obs:
                in_obs = False
            elif pin and tokens[index + 1:index + 2] == [pin]:
                pin = None
                index += 1
            else:
                fail(f"{path}: unexpected END {' '.join(tokens[index + 1:index + 2])} in {macro}")
            index += 1
            continue
        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        if port or in_obs:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    fail(f"{path}: RECT before any LAYER in {pin or 'OBS'}")
                values = [float(value) for value in words[1:] if value != "MASK"][-4:]
                rect = box(*values)
                if in_obs:
                    lef["obstructions"][layer].append(rect)
                else:
                    lef["pins"][pin].append((layer, rect))
            elif keyword not in ("WIDTH", "CLASS", "SPACING", "DESIGNRULEWIDTH"):
                fail(f"{path}: {keyword} in {pin or 'OBS'} is not read by this check")
        elif keyword == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            lef["origin"] = (float(words[1]), float(words[2]))
        elif pin is None and keyword not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY"):
            fail(f"{path}: {keyword} in {macro} is not read by this check")
    if lef["size"] is None:
        fail(f"{path}: {macro} has no SIZE")
    if not lef["pins"]:
        fail(f"{path}: {macro} has no pins")
    # Shapes are moved by ORIGIN to count from the lower left corner.
    dx, dy = lef["origin"]
    lef["pins"] = {name: sorted((layer, box(r[0] + dx, r[1] + dy, r[2] + dx, r[3] + dy)) for layer, r in rects)
                   for name, rects in lef["pins"].items()}
    lef["obstructions"] = {layer: [box(r[0] + dx, r[1] + dy, r[2] + dx, r[3] + dy) for r in rects]
                           for layer, rects in lef["obstructions"].items()}
    return lef


# DEF

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SEGMENT = re.compile(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)|" + POINT.pattern)


# Route points are counted by layer, and so are those that no rectangle of the
# cover holds, with the first of them. The cover counts from the die's lower
# left corner.
def read_def(path, cover):
    design = {"pins": {}, "routed": defaultdict(int), "outside": {}}
    units = None
    section = None
    statement = []
    layer = None
    last = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    corners = [(float(x), float(y)) for x, y in POINT.findall(line)]
                    if len(corners) != 2:
                        fail(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                    design["die"] = box(*(value / units for value in corners[0] + corners[1]))
                    dx, dy = design["die"][:2]
                    cover = {name: [box(r[0] + dx, r[1] + dy, r[2] + dx, r[3] + dy) for r in rects]
                             for name, rects in cover.items()}
                elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "PINS":
                statement += words
                if words[-1] == ";":
                    add_pin(design, statement, units, path)
                    statement = []
                continue

            # Each segment of a route names its layer after ROUTED, FIXED, COVER or NEW.
            if words[0] == "-":
                layer = None
            for match in SEGMENT.finditer(line):
                if match.group(1):
                    layer, last = match.group(1), None
                    continue
                if layer is None:
                    fail(f"{path}: coordinates without a layer in {section}: {line.strip()}")
                x = last[0] if match.group(2) == "*" else float(match.group(2)) / units
                y = last[1] if match.group(3) == "*" else float(match.group(3)) / units
                last = (x, y)
                design["routed"][layer] += 1
                if not any(inside(last, rect) for rect in cover.get(layer, ())):
                    count, first = design["outside"].get(layer, (0, last))
                    design["outside"][layer] = (count + 1, first)
    if units is None or "die" not in design:
        fail(f"{path}: no UNITS or DIEAREA")
    if not design["pins"]:
        fail(f"{path}: no PINS section")
    return design


def add_pin(design, words, units, path):
    name = words[1]
    ports = [{"rects": [], "place": None}]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "PORT" and (ports[-1]["rects"] or ports[-1]["place"]):
            ports.append({"rects": [], "place": None})
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            values = [float(value) for value in words[index:index + 8] if value not in ("(", ")")]
            ports[-1]["rects"].append((layer, values))
            index += 7
        elif word in ("FIXED", "PLACED", "COVER"):
            ports[-1]["place"] = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
            index += 5
        elif word in ("POLYGON", "VIA"):
            fail(f"{path}: pin {name} has a {word}, which this check does not read")
        index += 1
    rects = []
    for port in ports:
        if port["place"] is None:
            fail(f"{path}: pin {name} is not placed")
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, (x1, y1, x2, y2) in port["rects"]:
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            rects.append((layer, box((x + ax) / units, (y + ay) / units, (x + bx) / units, (y + by) / units)))
    if not rects:
        fail(f"{path}: pin {name} has no shape")
    design["pins"][name] = sorted(rects)


# GDS

def read_layer_map(tech):
    text = Path(tech).read_text()
    found = {}
    for name, purpose, layer, datatype in re.findall(r"'(\w+)(?:\.(\w+))?\s*:\s*(\d+)/(\d+)'", text):
        found[name, purpose or "drawing"] = (int(layer), int(datatype))
    if not found:
        fail(f"{tech} has no layer map")
    return found


def read_gds(path, macro, layer_map, pin_layers):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro]:
        fail(f"{path}: top cells {tops}, wanted {macro} alone")
    top = layout.top_cell()
    bounds = top.dbbox()
    gds = {"bbox": box(bounds.left, bounds.bottom, bounds.right, bounds.top), "pins": {}, "labels": {}, "die": None}

    def shapes(key):
        if key not in layer_map:
            return None
        index = layout.find_layer(*layer_map[key])
        return None if index is None else list(top.shapes(index).each())

    die = shapes(("DIEAREA", "drawing"))
    if die:
        gds["die"] = [box(s.dbbox().left, s.dbbox().bottom, s.dbbox().right, s.dbbox().top) for s in die]
    for layer in pin_layers:
        found = shapes((layer, "PIN")) or []
        gds["pins"][layer] = sorted(box(s.dbbox().left, s.dbbox().bottom, s.dbbox().right, s.dbbox().top)
                                    for s in found if not s.is_text())
        labels = shapes((layer, "LABEL")) or []
        gds["labels"][layer] = [(s.text_string, round(s.dtext.x, 3), round(s.dtext.y, 3))
                                for s in labels if s.is_text()]
    return gds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the GDS layer map")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.lef, args.def_file, args.gds, args.tech):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    lef = read_lef(args.lef, args.macro)
    # Routing may run under an obstruction or onto a pin of its own layer.
    cover = defaultdict(list)
    for layer, rects in lef["obstructions"].items():
        cover[layer] += sorted(rects, key=lambda r: (r[2] - r[0]) * (r[3] - r[1]), reverse=True)
    for rects in lef["pins"].values():
        for layer, rect in rects:
            cover[layer].append(rect)
    design = read_def(args.def_file, cover)

    lines = []
    failures = 0

    def check(passed, what, detail, examples=()):
        nonlocal failures
        failures += not passed
        lines.append(f"{'PASS' if passed else 'FAIL'}  {what}: {detail}")
        lines.extend(f"      {example}" for example in examples[:5])

    # outline, and the LEF's shapes moved onto the die's lower left corner
    die = design["die"]
    width, height = round(die[2] - die[0], 3), round(die[3] - die[1], 3)
    check(lef["size"] == (width, height), "outline",
          f"LEF {lef['size'][0]:.3f} x {lef['size'][1]:.3f} um, DEF die {width:.3f} x {height:.3f} um at "
          f"({die[0]:.3f}, {die[1]:.3f})")
    dx, dy = die[0], die[1]
    lef_pins = {name: sorted((layer, box(r[0] + dx, r[1] + dy, r[2] + dx, r[3] + dy)) for layer, r in rects)
                for name, rects in lef["pins"].items()}

    # pins
    only_lef = sorted(set(lef_pins) - set(design["pins"]))
    only_def = sorted(set(design["pins"]) - set(lef_pins))
    check(not only_lef and not only_def, "pin names", f"{len(lef_pins)} in the LEF, {len(design['pins'])} in the DEF",
          [f"only in the LEF: {name}" for name in only_lef] + [f"only in the DEF: {name}" for name in only_def])
    moved, relayered = [], []
    for name in sorted(set(lef_pins) & set(design["pins"])):
        ours, theirs = lef_pins[name], design["pins"][name]
        if ours == theirs:
            continue
        if sorted(layer for layer, _ in ours) != sorted(layer for layer, _ in theirs):
            relayered.append(f"{name}: LEF {' '.join(layer for layer, _ in ours)}, "
                             f"DEF {' '.join(layer for layer, _ in theirs)}")
        else:
            first = next(index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b)
            moved.append(f"{name}: LEF {ours[first][0]} {shown(ours[first][1])}, "
                         f"DEF {theirs[first][0]} {shown(theirs[first][1])}")
    shapes = sum(len(rects) for rects in lef_pins.values())
    check(not relayered, "pin layers", f"{len(relayered)} pins on another layer", relayered)
    check(not moved, "pin shapes", f"{shapes} rectangles, {len(moved)} pins with a shape moved or resized", moved)

    # obstructions over every layer that the routing uses
    routed = sorted(design["routed"])
    bare = [layer for layer in routed if layer not in lef["obstructions"]]
    check(not bare, "obstructed layers", f"DEF routes on {' '.join(routed)}; LEF obstructs "
          f"{' '.join(sorted(lef['obstructions']))}", [f"no obstruction on {layer}" for layer in bare])
    uncovered = [f"{layer}: {count} route points outside, such as ({first[0]:.3f}, {first[1]:.3f})"
                 for layer, (count, first) in sorted(design["outside"].items()) if layer not in bare]
    check(not uncovered, "routing under the obstructions",
          f"{sum(design['routed'].values())} route points on {len(routed)} layers", uncovered)

    # GDS
    layer_map = read_layer_map(args.tech)
    pin_layers = sorted({layer for rects in lef_pins.values() for layer, _ in rects})
    gds = read_gds(args.gds, args.macro, layer_map, pin_layers)
    bounds = gds["bbox"]
    check(bounds == die, f"GDS top cell {args.macro}",
          f"{bounds[2] - bounds[0]:.3f} x {bounds[3] - bounds[1]:.3f} um at ({bounds[0]:.3f}, {bounds[1]:.3f})")
    if gds["die"] is not None:
        check(gds["die"] == [die], "GDS die area", " ".join(shown(rect) for rect in gds["die"]))
    drawn = {layer: set(rects) for layer, rects in gds["pins"].items()}
    missing = [f"{name}: {layer} {shown(rect)}" for name, rects in sorted(lef_pins.items())
               for layer, rect in rects if rect not in drawn.get(layer, set())]
    wanted = {(layer, rect) for rects in lef_pins.values() for layer, rect in rects}
    extra = [f"{layer} {shown(rect)}" for layer, rects in sorted(gds["pins"].items()) for rect in rects
             if (layer, rect) not in wanted]
    check(not missing and not extra, "GDS pin shapes",
          f"{shapes - len(missing)} of {shapes} LEF pin rectangles drawn on the pin layers, {len(extra)} others",
          [f"not drawn: {text}" for text in missing] + [f"not in the LEF: {text}" for text in extra])
    labelled = defaultdict(list)
    for layer, labels in gds["labels"].items():
        for text, x, y in labels:
            labelled[text].append((layer, (x, y)))
    unlabelled, astray = [], []
    for name, rects in sorted(lef_pins.items()):
        if name not in labelled:
            unlabelled.append(name)
        elif not any(label_layer == layer and inside(point, rect)
                     for label_layer, point in labelled[name] for layer, rect in rects):
            layer, (x, y) = labelled[name][0]
            astray.append(f"{name}: label on {layer} at ({x:.3f}, {y:.3f}), outside its LEF shapes")
    strangers = sorted(set(labelled) - set(lef_pins))
    check(not unlabelled and not astray and not strangers, "GDS pin labels",
          f"{len(lef_pins) - len(unlabelled)} of {len(lef_pins)} pins labelled, {len(astray)} away from their shapes, "
          f"{len(strangers)} labels of no pin",
          [f"no label: {name}" for name in unlabelled] + astray + [f"label of no pin: {name}" for name in strangers])

    lines.append(f"check_abstract: {args.macro}, {failures} failed")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
