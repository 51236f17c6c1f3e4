#!/usr/bin/env python3
"""Shapes added and removed on each routing and cut layer between two DEFs of one design."""

import argparse
import sys
from collections import Counter, defaultdict
from multiprocessing import Pool
from pathlib import Path

SHOWN = 5

# sections read here, and those passed over to their END line
READ = {"VIAS", "SPECIALNETS", "NETS"}
PASSED = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
          "BLOCKAGES", "SLOTS", "FILLS", "SCANCHAINS", "GROUPS", "STYLES"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "HISTORY", "COMPONENTMASKSHIFT"}

# net options with the number of values that follow them
OPTIONS = {"USE": 1, "SOURCE": 1, "PATTERN": 1, "NONDEFAULTRULE": 1, "ORIGINAL": 1, "SHIELDNET": 1,
           "WEIGHT": 1, "ESTCAP": 1, "XTALK": 1, "FREQUENCY": 1, "VOLTAGE": 1, "FIXEDBUMP": 0}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STOPS = {"NEW", "+", ";"}


def lef_layers(paths):
    """Routing and cut layers in stack order, and the layers of every LEF via."""
    layers, vias = {}, {}
    for path in paths:
        block = layer = via = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if block is None:
                if words[0] == "LAYER" and len(words) == 2:
                    block = layer = words[1]
                elif words[0] == "VIA" and len(words) >= 2 and ";" not in words:
                    block = via = words[1]
                    vias[via] = set()
                elif words[0] in ("VIARULE", "MACRO", "SITE") and len(words) >= 2:
                    block = words[1]
            elif words[0] == "END" and words[1:2] == [block]:
                block = layer = via = None
            elif layer and words[0] == "TYPE":
                layers[layer] = words[1].rstrip(";")
            elif via and words[0] == "LAYER":
                vias[via].add(words[1])
    return layers, vias


class Layout:
    """Every net and special net of a DEF as its statement text, with the via
    table that its wiring needs. Raises ValueError on what it cannot read."""

    def __init__(self, path):
        self.path = path
        self.design = self.units = None
        self.tracks = set()
        self.vias = {}
        self.nets = {}
        self.special = {}
        declared = {}
        with open(path) as handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if keyword == "END" and words[1:] == ["DESIGN"]:
                    break
                if keyword in STATEMENTS:
                    self.statement(words, number, lines)
                elif keyword in READ or keyword in PASSED:
                    if keyword != "PROPERTYDEFINITIONS":
                        declared[keyword] = self.count(words, number)
                    found = self.section(keyword, lines)
                    if keyword in READ and found != declared[keyword]:
                        raise ValueError(f"{path}: {keyword} declares {declared[keyword]}, {found} read")
                else:
                    raise ValueError(f"{path}:{number}: unknown statement {keyword}")
            else:
                raise ValueError(f"{path}: no END DESIGN")
        for keyword in ("NETS", "SPECIALNETS"):
            if keyword not in declared:
                raise ValueError(f"{path}: no {keyword} section")
        if self.design is None or self.units is None:
            raise ValueError(f"{path}: no DESIGN or UNITS")

    def count(self, words, number):
        if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
            raise ValueError(f"{self.path}:{number}: unreadable section line: {' '.join(words)[:80]}")
        return int(words[1])

    def statement(self, words, number, lines):
        while words[-1] != ";":
            number, line = next(lines, (number, None))
            if line is None:
                raise ValueError(f"{self.path}:{number}: {words[0]} has no end")
            words += line.split()
        if words[0] == "DESIGN":
            self.design = words[1]
        elif words[0] == "UNITS":
            self.units = int(words[3])
        elif words[0] == "TRACKS":
            self.tracks.update(words[words.index("LAYER") + 1:-1])

    # Each net is kept as its statement, lines joined, and expanded into
    # shapes later. A net whose text is the same in both layouts is expanded
    # once, which keeps a full node DEF to about 20 seconds.
    def section(self, keyword, lines):
        end = f"END {keyword}"
        found = 0
        entry = []
        for number, line in lines:
            text = line.strip()
            if text == end:
                if entry:
                    raise ValueError(f"{self.path}:{number}: {keyword} ends inside an entry")
                return found
            if keyword not in READ or not text or text.startswith("#"):
                continue
            if not entry and not text.startswith("- "):
                raise ValueError(f"{self.path}:{number}: unparsed {keyword} line: {text[:80]}")
            entry.append(text)
            if not text.endswith(";"):
                continue
            statement = " ".join(entry)
            entry = []
            found += 1
            name = statement.split(None, 2)[1]
            if keyword == "VIAS":
                self.via(name, statement.split(), number)
            else:
                table = self.nets if keyword == "NETS" else self.special
                if name in table:
                    raise ValueError(f"{self.path}:{number}: {keyword} repeats {name}")
                table[name] = statement
        raise ValueError(f"{self.path}: no {end}")

    def via(self, name, words, number):
        if "LAYERS" in words:
            index = words.index("LAYERS")
            self.vias[name] = set(words[index + 1:index + 4])
        elif "RECT" in words or "POLYGON" in words:
            self.vias[name] = {words[index + 1] for index, word in enumerate(words) if word in ("RECT", "POLYGON")}
        else:
            raise ValueError(f"{self.path}:{number}: via {name} has no layers")


class Unknown(ValueError):
    pass


class Shapes:
    """Expands a net statement into its pins and its shapes. A shape is a tuple
    that starts with its layer (a via's cut layer)."""

    def __init__(self, path, layers, lef_vias, tracks, def_vias):
        self.path = path
        routing = {name for name, kind in layers.items() if kind == "ROUTING"} or tracks
        cuts = {name for name, kind in layers.items() if kind == "CUT"}
        self.vias = {}
        for name, via_layers in {**lef_vias, **def_vias}.items():
            cut = via_layers & cuts if cuts else via_layers - routing
            metal = via_layers - cut
            if len(cut) != 1 or len(metal) != 2:
                raise ValueError(f"{path}: via {name} joins {' '.join(sorted(via_layers))}, "
                                 "not two routing layers and a cut")
            self.vias[name] = (cut.pop(), metal)

    def expand(self, statement, special):
        words = statement.split()
        self.words, self.special = words, special
        self.at = 0
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index) if ")" in words[index:index + 6] else index
            if end - index < 3:
                self.unreadable(name, index)
            connections.append(tuple(words[index + 1:end]))
            index = end + 1
        shapes = []
        self.rule = None
        while index < len(words) and words[index] != ";":
            if words[index] != "+" or index + 1 >= len(words):
                self.unreadable(name, index)
            option = words[index + 1]
            index += 2
            if option in WIRING:
                if option == "SHIELD":
                    index += 1
                index = self.wiring(name, index, shapes)
            elif option in OPTIONS and index + OPTIONS[option] < len(words):
                if option == "NONDEFAULTRULE":
                    self.rule = words[index]
                index += OPTIONS[option]
            elif option == "PROPERTY":
                while index < len(words) and words[index] not in ("+", ";"):
                    index += 1
            elif special and option in ("RECT", "POLYGON", "VIA"):
                index = self.special_shape(name, option, index, shapes)
            else:
                self.unreadable(name, index - 1)
        if index != len(words) - 1:
            self.unreadable(name, index)
        return connections, shapes

    def unreadable(self, name, index, reason=None):
        near = " ".join(self.words[max(index - 3, 0):index + 4])
        raise ValueError(f"{self.path}: net {name}: " + (f"{reason} " if reason else "")
                         + f"unreadable near '{near}'")

    def point(self, index, last):
        words = self.words
        end = index + 4 if words[index + 3] == ")" else index + 5
        if words[end - 1] != ")" or words[index] != "(":
            raise IndexError
        x = last[0] if words[index + 1] == "*" else int(words[index + 1])
        y = last[1] if words[index + 2] == "*" else int(words[index + 2])
        extension = int(words[index + 3]) if end == index + 5 else None
        return (x, y, extension), end

    # A path: layer, its width or taper, then points, vias and patches until
    # NEW, + or ;. A via moves the path to its other routing layer.
    def wiring(self, name, index, shapes):
        words = self.words
        try:
            while True:
                self.at = index
                layer = words[index]
                index += 1
                if self.special:
                    width = int(words[index])
                    index += 1
                    shape = style = None
                    while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        if words[index + 1] == "SHAPE":
                            shape = words[index + 2]
                        elif words[index + 1] == "STYLE":
                            style = words[index + 2]
                        index += 3
                    kind = (width, shape, style)
                else:
                    kind = self.rule
                    if words[index] == "TAPER":
                        kind = "TAPER"
                        index += 1
                    elif words[index] == "TAPERRULE":
                        kind = words[index + 1]
                        index += 2
                    if words[index] == "STYLE":
                        kind = (kind, words[index + 1])
                        index += 2
                index = self.elements(layer, kind, index, shapes)
                if words[index] != "NEW":
                    return index
                index += 1
        except (IndexError, ValueError, KeyError, TypeError) as error:
            self.unreadable(name, self.at, str(error) if isinstance(error, Unknown) else None)

    def elements(self, layer, kind, index, shapes):
        words = self.words
        last = None
        mask = None
        drawn = False
        while words[index] not in STOPS:
            self.at = index
            word = words[index]
            if word == "(":
                point, index = self.point(index, last or (None, None))
                if None in point[:2]:
                    raise ValueError
                if last is not None:
                    ends = sorted((last, point), key=lambda end: (end[0], end[1], end[2] or 0))
                    shapes.append((layer, "wire", kind, mask, *ends[0], *ends[1]))
                    drawn = True
                last = point
                mask = None
            elif word == "MASK":
                mask = words[index + 1]
                index += 2
            elif word == "VIRTUAL":
                last, index = self.point(index + 1, last)
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise ValueError
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                shapes.append((layer, "rect", kind, mask, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                drawn = True
                mask = None
                index += 7
            else:
                if word not in self.vias:
                    raise Unknown(f"unknown via or keyword {word} (vias come from the DEF and --lef),")
                cut, metal = self.vias[word]
                index += 1
                orient = None
                if words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                array = (1, 1, 0, 0)
                if words[index] == "DO":
                    array = (int(words[index + 1]), int(words[index + 3]), int(words[index + 5]), int(words[index + 6]))
                    index += 7
                for column in range(array[0]):
                    for row in range(array[1]):
                        shapes.append((cut, "via", word, orient, mask,
                                       last[0] + column * array[2], last[1] + row * array[3]))
                (layer,) = metal - {layer} if layer in metal else (None,)
                if layer is None:
                    raise ValueError
                drawn = True
                mask = None
        if last is not None and not drawn:
            shapes.append((layer, "wire", kind, mask, *last, *last))
        return index

    def special_shape(self, name, option, index, shapes):
        words = self.words
        try:
            if option == "VIA":
                via = words[index]
                index += 1
                orient = None
                if words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                cut = self.vias[via][0]
                while words[index] == "(":
                    point, index = self.point(index, (None, None))
                    shapes.append((cut, "via", via, orient, None, point[0], point[1]))
                return index
            layer = words[index]
            index += 1
            mask = None
            if words[index] == "+" and words[index + 1] == "MASK":
                mask = words[index + 2]
                index += 3
            points = []
            while words[index] == "(":
                point, index = self.point(index, (None, None))
                points.append(point[:2])
            if option == "RECT" and len(points) != 2 or len(points) < 2:
                raise ValueError
            shapes.append((layer, option.lower(), None, mask, *sorted(points)))
            return index
        except (IndexError, ValueError, KeyError, TypeError):
            self.unreadable(name, index)


def read(path):
    layout = Layout(path)
    return layout.__dict__


def fail(message):
    sys.exit(f"layer_changes: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--lef", nargs="+", default=[], help="the technology LEF, for layer order and its vias")
    parser.add_argument("--out", help="a copy of the report")
    args = parser.parse_args()

    for path in [args.before, args.after, *args.lef]:
        if not Path(path).is_file():
            fail(f"missing {path}")
    try:
        layers, lef_vias = lef_layers(args.lef)
        with Pool(2) as pool:
            before, after = pool.map(read, [args.before, args.after])
    except (OSError, ValueError, IndexError, UnicodeDecodeError) as error:
        fail(str(error))
    for key in ("design", "units"):
        if before[key] != after[key]:
            fail(f"{key} {before[key]} in {args.before}, {after[key]} in {args.after}")

    # Nets whose text differs are expanded on both sides. Every other net
    # is expanded once, so that a line that cannot be read fails either way.
    try:
        expand_before = Shapes(args.before, layers, lef_vias, before["tracks"], before["vias"])
        expand_after = Shapes(args.after, layers, lef_vias, after["tracks"], after["vias"])
    except ValueError as error:
        fail(str(error))
    totals = {"before": Counter(), "after": Counter()}
    added, removed = Counter(), Counter()
    changed = defaultdict(list)
    layer_nets = defaultdict(list)
    for special, table in ((True, "special"), (False, "nets")):
        old, new = before[table], after[table]
        for name in sorted(old.keys() | new.keys()):
            try:
                pins_before, shapes_before = expand_before.expand(old[name], special) if name in old else ([], [])
                if name in new and name in old and new[name] == old[name]:
                    pins_after, shapes_after = pins_before, shapes_before
                else:
                    pins_after, shapes_after = expand_after.expand(new[name], special) if name in new else ([], [])
            except (ValueError, IndexError) as error:
                fail(str(error))
            for side, shapes in (("before", shapes_before), ("after", shapes_after)):
                totals[side].update(shape[0] for shape in shapes)
            if shapes_before == shapes_after and pins_before == pins_after and name in old and name in new:
                continue
            label = f"{name} (special)" if special else name
            gained = Counter(shapes_after)
            gained.subtract(shapes_before)
            per_layer = defaultdict(lambda: [0, 0])
            for shape, count in gained.items():
                if count > 0:
                    per_layer[shape[0]][0] += count
                elif count < 0:
                    per_layer[shape[0]][1] -= count
            notes = []
            if name not in old:
                notes.append("only after")
            elif name not in new:
                notes.append("only before")
            elif sorted(pins_before) != sorted(pins_after):
                notes.append("connections changed")
            for layer, (plus, minus) in per_layer.items():
                added[layer] += plus
                removed[layer] += minus
                layer_nets[layer].append(label)
                notes.append(f"{layer} +{plus} -{minus}")
            if notes:
                changed[label] = notes

    known = [name for name, kind in layers.items() if kind in ("ROUTING", "CUT")]
    seen = totals["before"].keys() | totals["after"].keys()
    order = known + sorted(seen - set(known))
    lines = [f"before: {args.before}, {len(before['nets'])} nets and {len(before['special'])} special nets",
             f"after: {args.after}, {len(after['nets'])} nets and {len(after['special'])} special nets",
             f"{'layer':<6} {'before':>9} {'after':>9} {'added':>7} {'removed':>7} {'nets':>6}  first nets"]
    for layer in order:
        nets = layer_nets[layer]
        lines.append(f"{layer:<6} {totals['before'][layer]:9d} {totals['after'][layer]:9d} {added[layer]:7d} "
                     f"{removed[layer]:7d} {len(nets):6d}  " + " ".join(nets[:SHOWN]) + (" ..." if len(nets) > SHOWN else ""))
    lines.append(f"{'all':<6} {sum(totals['before'].values()):9d} {sum(totals['after'].values()):9d} "
                 f"{sum(added.values()):7d} {sum(removed.values()):7d} {len(changed):6d}")
    lines.append(f"changed nets: {len(changed)}")
    lines += [f"  {label}: {', '.join(notes)}" for label, notes in changed.items()]
    lines.append(f"layer_changes: {len(changed)} nets changed, {sum(added.values())} shapes added, "
                 f"{sum(removed.values())} removed")
    print("\n".join(lines))
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
