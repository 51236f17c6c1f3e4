#!/usr/bin/env python3
"""What an ECO changed: cells and nets between two DEFs, and its timing before and after."""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(.*);\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^(FILLER|DECAP)")


def fail(message):
    sys.exit(f"eco_changes: {message}")


def lines_of(path):
    try:
        with open(path) as handle:
            yield from handle
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_def(path):
    """Components (name: master, placement) and a digest of each net's text."""
    components = {}
    texts = {}
    section = None
    net = None
    declared = {}
    for line in lines_of(path):
        if line.startswith("COMPONENTS ") or line.startswith("NETS "):
            section = line.split()[0]
            declared[section] = int(line.split()[1])
        elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
        elif section == "COMPONENTS":
            match = COMPONENT.match(line)
            if not match:
                fail(f"{path}: unparsed component line: {line.strip()}")
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            if not place:
                fail(f"{path}: component {name} has no placement")
            components[name] = (master, place.groups())
        elif section == "NETS":
            if line.lstrip().startswith("- "):
                net = line.split()[1]
                texts[net] = []
            elif net is None:
                fail(f"{path}: unparsed net line: {line.strip()}")
            texts[net].append(line)
    nets = {name: hashlib.sha1("".join(lines).encode()).hexdigest() for name, lines in texts.items()}
    for section, store in (("COMPONENTS", components), ("NETS", nets)):
        if section not in declared:
            fail(f"{path}: no {section} section")
        if declared[section] != len(store):
            fail(f"{path}: {section} declares {declared[section]}, read {len(store)}")
    return components, nets


def read_timing(path):
    """before/after figures per mode, from the ECO's timing file"""
    figures = {}
    for line in lines_of(path):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("before", "after") or fields[1] not in ("func", "shift"):
            fail(f"{path}: unparsed line: {line.strip()}")
        figures[tuple(fields[:3])] = fields[3]
    names = sorted({name for _, _, name in figures})
    for when in ("before", "after"):
        for mode in ("func", "shift"):
            for name in names:
                if (when, mode, name) not in figures:
                    fail(f"{path}: no {when} {mode} {name}")
    if not names:
        fail(f"{path}: no figures")
    return figures, names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--before", required=True, help="routed DEF")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--timing", required=True, help="the ECO's timing file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before_cells, before_nets = read_def(args.before)
    after_cells, after_nets = read_def(args.after)
    figures, names = read_timing(args.timing)

    # cells, fill apart
    def logic(cells):
        return {name: value for name, value in cells.items() if not FILL.match(value[0])}

    old = logic(before_cells)
    new = logic(after_cells)
    inserted = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    kept = set(old) & set(new)
    resized = sorted(name for name in kept if old[name][0] != new[name][0])
    moved = sorted(name for name in kept if old[name][1] != new[name][1])
    fill_before = len(before_cells) - len(old)
    fill_after = len(after_cells) - len(new)

    # nets
    added_nets = sorted(set(after_nets) - set(before_nets))
    removed_nets = sorted(set(before_nets) - set(after_nets))
    rerouted = sorted(name for name in set(before_nets) & set(after_nets) if before_nets[name] != after_nets[name])

    inserted_by_master = {}
    for name in inserted:
        master = re.sub(r"_ASAP7_75t_\w+$", "", new[name][0])
        inserted_by_master[master] = inserted_by_master.get(master, 0) + 1

    unchanged = not (inserted or removed or resized or moved or added_nets or removed_nets or rerouted) \
        and fill_before == fill_after
    lines = [f"ECO of {args.level}: {args.before} to {args.after}", ""]
    lines.append(f"verdict {'unchanged' if unchanged else 'changed'}")
    lines.append(f"cells {len(old)} to {len(new)} (fill {fill_before} to {fill_after})")
    lines.append(f"cells resized {len(resized)}")
    lines.append(f"cells inserted {len(inserted)}"
                 + (" (" + ", ".join(f"{count} {master}" for master, count in sorted(inserted_by_master.items())) + ")"
                    if inserted else ""))
    lines.append(f"cells removed {len(removed)}")
    lines.append(f"cells moved {len(moved)}")
    lines.append(f"nets rerouted {len(rerouted)}, added {len(added_nets)}, removed {len(removed_nets)}")
    lines.append("")
    lines.append(f"{'mode':6} {'figure':26} {'before':>8} {'after':>8}")
    for mode in ("func", "shift"):
        for name in names:
            lines.append(f"{mode:6} {name:26} {figures[('before', mode, name)]:>8} {figures[('after', mode, name)]:>8}")
    if resized:
        lines.append("")
        lines.append("resized: " + " ".join(f"{name} {old[name][0]}>{new[name][0]}" for name in resized[:20])
                     + (" ..." if len(resized) > 20 else ""))
    if inserted:
        lines.append("inserted: " + " ".join(inserted[:20]) + (" ..." if len(inserted) > 20 else ""))
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write("\n".join(lines[:10]) + "\n")


if __name__ == "__main__":
    main()
