"""Readers for the LEF, DEF and Verilog netlist facts that the checks need."""

import re
from pathlib import Path


def lef_macros(paths):
    """Cell name -> (class, width, height) in um."""
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = ["", 0.0, 0.0]
            elif name and words[0] == "CLASS":
                macros[name][0] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name][1] = float(words[1])
                macros[name][2] = float(words[3])
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return {name: tuple(value) for name, value in macros.items()}


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def netlist_cells(path):
    """Cell name of every instance in a flat gate netlist."""
    cells = []
    for line in Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            cells.append(match.group(1))
    return cells


def kind(cell, macros):
    if cell not in macros:
        return "black box"
    if macros[cell][0].startswith("BLOCK"):
        return "macro"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("BUF", "INV", "HB")):
        return "buffer"
    return "logic"


class Def:
    """The parts of a DEF that the floorplan checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(count_x), int(step_x) / self.units))
        self.components = []
        section = self._section(text, "COMPONENTS")
        for entry in section.split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, cell = words[1], words[2]
            status, x, y, orient = None, None, None, None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    x, y = int(words[index + 2]) / self.units, int(words[index + 3]) / self.units
                    orient = words[index + 5]
            self.components.append((name, cell, status, x, y, orient))
        self.pins = []
        section = self._section(text, "PINS")
        for entry in section.split(";\n"):
            name = re.search(r"^\s*-\s+(\S+)", entry)
            if not name:
                continue
            direction = re.search(r"\+ DIRECTION (\w+)", entry)
            use = re.search(r"\+ USE (\w+)", entry)
            layer = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            placed = re.search(r"\+ (?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            self.pins.append({
                "name": name.group(1),
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "x": int(placed.group(1)) / self.units if placed else None,
                "y": int(placed.group(2)) / self.units if placed else None,
            })
        self.nets_text = self._section(text, "NETS")
        self.special_text = self._section(text, "SPECIALNETS")

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def core(self):
        """Bounding box of the rows."""
        x0 = min(row[1] for row in self.rows)
        y0 = min(row[2] for row in self.rows)
        x1 = max(row[1] + row[3] * row[4] for row in self.rows)
        heights = sorted({row[2] for row in self.rows})
        pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
        y1 = heights[-1] + pitch
        return x0, y0, x1, y1


def lef_pins(paths):
    """Cell name -> {pin: (direction, use)} for every pin of every macro."""
    pins = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                pins[name] = {}
            elif name and words[0] == "PIN":
                pin = words[1]
                pins[name][pin] = ["", "SIGNAL"]
            elif pin and words[0] in ("DIRECTION", "USE"):
                pins[name][pin][words[0] == "USE"] = words[1].rstrip(";")
            elif name and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return {name: {pin: tuple(value) for pin, value in macro.items()} for name, macro in pins.items()}


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Component:
    __slots__ = ("name", "cell", "status", "x", "y", "orient")

    def __init__(self, name, cell, status, x, y, orient):
        self.name, self.cell, self.status, self.x, self.y, self.orient = name, cell, status, x, y, orient


class DefNets:
    """Components with their places, ports and the pins of every net, read a
    line at a time so that a node DEF with its routing fits. Coordinates stay
    in database units. Raises ValueError on a line it cannot read."""

    SECTIONS = ("COMPONENTS", "PINS", "NETS")

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        declared = {}
        section = None
        entry = []
        start = 0
        net = None
        routing = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if section is None:
                    words = text.split()
                    if not words:
                        continue
                    if words[0] in self.SECTIONS:
                        section = words[0]
                        declared[section] = int(words[1])
                    elif words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "DIEAREA":
                        values = [int(word) for word in words if word.lstrip("-").isdigit()]
                        self.die = tuple(values[:4])
                    elif words[0] == "ROW":
                        self.rows.append((words[1], words[2], int(words[3]), int(words[4]), words[5],
                                          int(words[7]), int(words[11])))
                    continue
                if text == f"END {section}":
                    if entry or net is not None:
                        raise ValueError(f"{path}:{number}: {section} ends inside an entry")
                    section, net = None, None
                    continue

                if section == "NETS":
                    if net is None or not routing:
                        if text.startswith("- "):
                            if net is not None:
                                raise ValueError(f"{path}:{number}: net {net} has no end")
                            _, net, *rest = text.split(maxsplit=2)
                            self.nets[net] = []
                            text = rest[0] if rest else ""
                        elif net is None:
                            raise ValueError(f"{path}:{number}: unparsed net line: {text[:80]}")
                        pins, plus, _ = text.partition("+")
                        self.nets[net] += CONNECTION.findall(pins)
                        routing = bool(plus)
                    if text.endswith(";"):
                        net, routing = None, False
                    continue

                if not entry:
                    if not text.startswith("- "):
                        raise ValueError(f"{path}:{number}: unparsed {section} line: {text[:80]}")
                    start = number
                entry.append(text)
                if not text.endswith(";"):
                    continue
                words = " ".join(entry).split()
                entry = []
                if section == "COMPONENTS":
                    self.components[words[1]] = self._component(words, start)
                else:
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                    self.ports[words[1]] = direction

        for name, found in (("COMPONENTS", self.components), ("PINS", self.ports), ("NETS", self.nets)):
            if name not in declared:
                raise ValueError(f"{path}: no {name} section")
            if len(found) != declared[name]:
                raise ValueError(f"{path}: {name} declares {declared[name]}, {len(found)} read")
        if self.units is None or self.die is None or not self.rows:
            raise ValueError(f"{path}: no UNITS, DIEAREA or ROW")

    def _component(self, words, number):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orient = words[index + 5]
                except (IndexError, ValueError):
                    break
                return Component(words[1], words[2], word, x, y, orient)
            if word == "UNPLACED":
                return Component(words[1], words[2], word, None, None, None)
        raise ValueError(f"{self.path}:{number}: unparsed component: {' '.join(words)[:80]}")

