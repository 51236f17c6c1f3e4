#!/usr/bin/env python3
"""Compares two abstracts (LEF) of a block: outline and pins must match, obstructions may differ."""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import Report

OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE")
MACRO_OTHER = ("SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY", "DENSITY")
PIN_OTHER = ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")
SKIPPED = ("UNITS", "PROPERTYDEFINITIONS")


def fail(message):
    sys.exit(f"compare_lef: {message}")


def number(value):
    return f"{float(value):.4f}".rstrip("0").rstrip(".")


# Block openers and closers carry no semicolon and stand on a line of their own.
OPENERS = ("MACRO", "PIN", "PORT", "OBS", "END", "SITE", "UNITS", "PROPERTYDEFINITIONS")


def statements(path):
    """(line number, words) of every statement, comments dropped."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    pending, start = [], None
    for index, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if not pending and words[0] in OPENERS and ";" not in words:
            yield index, words
            continue
        for word in words:
            if start is None:
                start = index
            if word == ";":
                yield start, pending
                pending, start = [], None
            else:
                pending.append(word)
    if pending:
        fail(f"{path}:{start}: statement without an end: {' '.join(pending)[:80]}")


def read_lef(path):
    macros = {}
    units = None
    macro = pin = None
    shapes = None
    layer = None
    block = None
    for line, words in statements(path):
        keyword = words[0]
        where = f"{path}:{line}"
        if block is not None:
            if words == ["END", block]:
                block = None
            elif block == "UNITS" and keyword == "DATABASE":
                units = words[2]
            continue
        if macro is None:
            if keyword in SKIPPED:
                block = keyword
            elif keyword == "SITE":
                block = words[1]
            elif keyword == "MACRO":
                if words[1] in macros:
                    fail(f"{where}: macro {words[1]} given twice")
                macro = macros[words[1]] = {"name": words[1], "outline": {}, "pins": {}, "obstructions": 0}
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID") \
                    or words == ["END", "LIBRARY"]:
                pass
            else:
                fail(f"{where}: unread statement {' '.join(words)[:80]}")
            continue

        if shapes is not None:
            if words == ["END"]:
                if shapes is not macro:
                    pin["ports"].append(tuple(sorted(shapes)))
                shapes = layer = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    fail(f"{where}: {keyword} before any LAYER")
                mask = f" mask {words[2]}" if words[1] == "MASK" else ""
                try:
                    values = [float(value) for value in words[3 if mask else 1:]]
                except ValueError:
                    fail(f"{where}: unread {keyword}: {' '.join(words)[:80]}")
                if keyword == "RECT":
                    if len(values) != 4:
                        fail(f"{where}: a RECT of {len(values)} numbers")
                    values = [min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3])]
                shape = (layer, keyword.lower() + mask + " (" + " ".join(number(value) for value in values) + ")")
                if shapes is macro:
                    macro["obstructions"] += 1
                else:
                    shapes.append(shape)
            elif keyword == "VIA":
                if shapes is not macro:
                    shapes.append(("via", " ".join(words[1:])))
            elif keyword not in ("WIDTH", "CLASS"):
                fail(f"{where}: unread statement {' '.join(words)[:80]}")
            continue

        if pin is not None:
            if words == ["END", pin["name"]]:
                pin = None
            elif keyword in ("DIRECTION", "USE"):
                pin[keyword] = " ".join(words[1:])
            elif keyword == "PORT":
                shapes, layer = [], None
            elif keyword in PIN_OTHER or keyword.startswith("ANTENNA"):
                pass
            else:
                fail(f"{where}: unread statement in pin {pin['name']}: {' '.join(words)[:80]}")
            continue

        if words == ["END", macro["name"]]:
            macro = None
        elif keyword in OUTLINE:
            macro["outline"][keyword] = " ".join(number(word) if re.fullmatch(r"-?[\d.]+", word) else word
                                                 for word in words[1:])
        elif keyword == "PIN":
            if words[1] in macro["pins"]:
                fail(f"{where}: pin {words[1]} given twice")
            pin = macro["pins"][words[1]] = {"name": words[1], "DIRECTION": None, "USE": "SIGNAL", "ports": []}
        elif keyword == "OBS":
            shapes, layer = macro, None
        elif keyword in MACRO_OTHER:
            pass
        else:
            fail(f"{where}: unread statement in macro {macro['name']}: {' '.join(words)[:80]}")

    if macro is not None or pin is not None or shapes is not None:
        fail(f"{path}: ends inside a macro")
    if not macros:
        fail(f"{path}: no MACRO")
    for name, found in macros.items():
        if "SIZE" not in found["outline"] or not found["pins"]:
            fail(f"{path}: macro {name} has no SIZE or no pins")
    return units, macros


def shown(shapes, limit=3):
    text = ", ".join(f"{layer} {shape}" for layer, shape in shapes[:limit])
    return text + (f" and {len(shapes) - limit} more" if len(shapes) > limit else "")


def compare_macro(old, new, report):
    name = old["name"]
    differ = [f"{key} {old['outline'].get(key, 'none')} against {new['outline'].get(key, 'none')}"
              for key in OUTLINE if old["outline"].get(key) != new["outline"].get(key)]
    report.check(not differ, f"outline of {name}",
                 "; ".join(differ) if differ else ", ".join(f"{key} {new['outline'].get(key, 'none')}" for key in OUTLINE))

    missing = sorted(set(old["pins"]) - set(new["pins"]))
    added = sorted(set(new["pins"]) - set(old["pins"]))
    report.check(not missing and not added, f"pin names of {name}",
                 f"{len(old['pins'])} old, {len(new['pins'])} new"
                 + (f"; missing {', '.join(missing[:5])}" if missing else "")
                 + (f"; added {', '.join(added[:5])}" if added else ""))

    alike = 0
    shapes = 0
    for pin in sorted(set(old["pins"]) & set(new["pins"])):
        before, after = old["pins"][pin], new["pins"][pin]
        differ = [f"{key.lower()} {before[key]} against {after[key]}" for key in ("DIRECTION", "USE")
                  if before[key] != after[key]]
        if sorted(before["ports"]) != sorted(after["ports"]):
            gone = [shape for port in before["ports"] for shape in port if shape not in {s for p in after["ports"] for s in p}]
            came = [shape for port in after["ports"] for shape in port if shape not in {s for p in before["ports"] for s in p}]
            differ.append(f"shapes: old {shown(gone) or 'the same set in other ports'}; new {shown(came) or 'none added'}")
        if differ:
            report.check(False, f"pin {pin} of {name}", "; ".join(differ))
        else:
            alike += 1
            shapes += sum(len(port) for port in after["ports"])
    print(f"      pins of {name}: {alike} of {len(old['pins'])} alike in direction, use and shapes ({shapes} shapes)")
    print(f"NOT COMPARED  obstructions of {name}: {old['obstructions']} shapes old, {new['obstructions']} new")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="the abstract of the earlier release")
    parser.add_argument("new")
    args = parser.parse_args()

    old_units, old_macros = read_lef(args.old)
    new_units, new_macros = read_lef(args.new)
    print(f"compare_lef: {args.old} against {args.new}")
    report = Report()
    report.check(old_units == new_units, "database units", f"{old_units} against {new_units} per micron")
    missing = sorted(set(old_macros) - set(new_macros))
    added = sorted(set(new_macros) - set(old_macros))
    report.check(not missing and not added, "macros",
                 ", ".join(sorted(old_macros)) + (f"; missing {', '.join(missing)}" if missing else "")
                 + (f"; added {', '.join(added)}" if added else ""))
    for name in sorted(set(old_macros) & set(new_macros)):
        compare_macro(old_macros[name], new_macros[name], report)
    print(f"compare_lef: {report.failures} difference{'' if report.failures == 1 else 's'}")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
