#!/usr/bin/env python3
"""Splice the ECO's rerouted nets into the rewired node's DEF."""

import argparse
import sys


def fail(message):
    sys.exit(f"splice_routes: {message}")


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    entries = {}
    inside = False
    start = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            if start is not None:
                fail(f"entry at line {start + 1} has no end")
            return entries
        elif inside:
            if line.startswith("    - "):
                if start is not None:
                    fail(f"entry at line {start + 1} has no end")
                start = number
            if start is not None and line.rstrip().endswith(";"):
                name = lines[start].split()[1]
                if name in entries:
                    fail(f"net {name} appears twice")
                entries[name] = (start, number)
                start = None
    fail("no NETS section")


def connections(entry):
    """The pins that an entry lists, before its first option."""
    tokens = " ".join(entry).split()[2:]
    if "+" in tokens:
        tokens = tokens[:tokens.index("+")]
    return tokens


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the rewired DEF, with every net's wiring")
    parser.add_argument("--routed", required=True, help="the routing session's DEF")
    parser.add_argument("--nets", required=True, help="the touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        base = open(args.base).read().split("\n")
        routed = open(args.routed).read().split("\n")
        touched = open(args.nets).read().split()
    except OSError as error:
        fail(str(error))
    if not touched:
        fail(f"{args.nets} names no net")

    base_entries = net_entries(base)
    routed_entries = net_entries(routed)
    replacements = {}
    for name in touched:
        if name not in base_entries:
            fail(f"net {name} is not in {args.base}")
        if name not in routed_entries:
            fail(f"net {name} is not a routed net of {args.routed}")
        start, end = routed_entries[name]
        new = routed[start:end + 1]
        old_start, old_end = base_entries[name]
        if connections(new) != connections(base[old_start:old_end + 1]):
            fail(f"net {name} has other connections in {args.routed}")
        if connections(new).count("(") > 1 and not any("+ ROUTED" in line for line in new):
            fail(f"net {name} has no wiring in {args.routed}")
        replacements[old_start] = (old_end, new)

    spliced = []
    number = 0
    while number < len(base):
        if number in replacements:
            end, new = replacements[number]
            spliced.extend(new)
            number = end + 1
        else:
            spliced.append(base[number])
            number += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(spliced))
    print(f"splice_routes: {len(replacements)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
