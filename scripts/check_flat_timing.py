#!/usr/bin/env python3
"""Holds the node's flat timing reports to slack, annotation, clock and tile input targets."""

import argparse
import math
import sys
from pathlib import Path

GROUPS = ["", ".stall", ".broadcast", ".gather"]
CLOCK_KINDS = ["top", "tile", "sram", "all"]
INTERFACES = {"channel_row": "clk", "chain_in": "clk", "chain_out": "clk", "pass_first": "clk",
              "pass_second": "clk", "apb": "pclk"}
ARRIVAL_RUNS = ["ss_func", "ff_func"]


def read_report(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        if not key or not value:
            raise SystemExit(f"check_flat_timing: unreadable line in {path}: {line!r}")
        figures[key] = value
    return figures


def number(figures, key, path):
    if key not in figures:
        raise SystemExit(f"check_flat_timing: {path} has no {key}")
    try:
        return float(figures[key].split()[0])
    except ValueError:
        raise SystemExit(f"check_flat_timing: {path}: {key} is {figures[key]!r}")


def arrivals(figures, key, path):
    if key not in figures:
        raise SystemExit(f"check_flat_timing: {path} has no {key}")
    values = figures[key].split()
    try:
        if len(values) != 4:
            raise ValueError
        return int(values[0]), *map(float, values[1:])
    except ValueError:
        raise SystemExit(f"check_flat_timing: {path}: {key} is {figures[key]!r}")


def margin_line(figures, key, path):
    values = figures.get(key, "").split()
    try:
        if len(values) != 3 or not math.isfinite(float(values[0])):
            raise ValueError
        return float(values[0]), values[1], values[2]
    except ValueError:
        raise SystemExit(f"check_flat_timing: {path}: {key} is {figures.get(key)!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="one report a corner and mode, named CORNER_MODE.txt")
    parser.add_argument("--tiles", type=int, required=True)
    parser.add_argument("--insertion", type=float, required=True, help="mean clock arrival wanted, ps")
    parser.add_argument("--insertion-tolerance", type=float, required=True, help="ps")
    parser.add_argument("--max-skew", type=float, required=True, help="ps")
    parser.add_argument("--earliest", type=float, required=True,
                        help="tile's minimum input delay on its stall and broadcasts, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0

    def check(passed, what, detail):
        nonlocal failures
        failures += not passed
        lines.append(f"{'PASS' if passed else 'FAIL'}  {what}: {detail}")

    wanted = {f"{corner}_{mode}" for corner in ("ss", "ff") for mode in ("func", "shift")}
    given = {Path(path).stem: path for path in args.reports}
    check(set(given) == wanted, "reports", ", ".join(sorted(given)) + f"; wanted {', '.join(sorted(wanted))}")

    clocks = None
    reports = {}
    for run in sorted(given):
        path = given[run]
        figures = read_report(path)
        reports[run] = figures
        cells = int(number(figures, "cells", path))
        tiles = int(number(figures, "tiles", path))
        check(tiles == args.tiles, f"{run} tiles linked from their netlist", f"{tiles}, wanted {args.tiles}")
        pins = {group: int(number(figures, f"pins.{group}", path)) for group in ("stall", "broadcast", "gather")}
        check(pins["stall"] == tiles and all(count and count % tiles == 0 for count in pins.values()),
              f"{run} tile pins of the DR-8 paths", ", ".join(f"{count} {group}" for group, count in pins.items()))
        unannotated = figures.get("unannotated", "")
        parts = unannotated.split()
        if len(parts) < 5 or parts[3] != "partially":
            raise SystemExit(f"check_flat_timing: {path}: unannotated is {unannotated!r}")
        check(parts[0] == "0" and parts[4] == "0", f"{run} parasitics",
              f"{parts[0]} loaded drivers without parasitics, {parts[4]} partly, of {cells} cells")
        check(number(figures, "unconstrained", path) == 0, f"{run} endpoints",
              f"{figures['unconstrained']} unconstrained")
        for delay in ("setup", "hold"):
            for group in GROUPS:
                slack = number(figures, delay + group, path)
                check(slack >= 0, f"{run} {delay}{' ' + group[1:] if group else ''}", f"{slack:+.1f} ps")

        # earliest arrival at the tile's stall and broadcast pins
        ports = int(number(figures, "earliest.ports", path))
        measured = int(number(figures, "earliest.pins", path))
        check(measured == tiles * ports == pins["stall"] + pins["broadcast"] and ports > 0,
              f"{run} stall and broadcast pins measured",
              f"{measured}, wanted {tiles} tiles x {ports} ({pins['stall'] + pins['broadcast']} linked)")
        missing = figures.get("earliest.missing", "").split()
        if not missing or not missing[0].isdigit():
            raise SystemExit(f"check_flat_timing: {path}: earliest.missing is {figures.get('earliest.missing')!r}")
        check(missing[0] == "0", f"{run} arrival and capturing register of every such pin",
              f"{missing[0]} unmeasured" + (f", such as {' '.join(missing[1:3])}" if missing[0] != "0" else ""))
        margins = {key: margin_line(figures, f"earliest.{key}", path) for key in ("stall", "broadcast", "late")}
        for group in ("stall", "broadcast"):
            margin, pin, register = margins[group]
            check(margin >= args.earliest, f"{run} earliest arrival at the tile's {group} pins",
                  f"{margin:+.1f} ps after the clock at {register} ({pin}), limit {args.earliest:g} ps")
        registers = int(number(figures, "earliest.registers", path))
        margin, pin, register = margins["late"]
        lines.append(f"      {run} {registers} registers and clock gates behind those pins; "
                     f"against their late clock {margin:+.1f} ps at {register} ({pin})")

        if "clock.all" in figures:
            clocks = (run, figures)

    check(clocks is not None, "clock arrivals", "reported" if clocks else "no report holds them")
    if clocks:
        run, figures = clocks
        unreached = figures.get("clock.unreached", "").split()
        if not unreached:
            raise SystemExit(f"check_flat_timing: {given[run]} has no clock.unreached")
        check(unreached[0] == "0", "every register and SRAM on the core clock's tree",
              f"{unreached[0]} off it" + (f", such as {' '.join(unreached[1:3])}" if unreached[0] != "0" else ""))
        for kind in CLOCK_KINDS:
            values = figures.get(f"clock.{kind}", "").split()
            if len(values) != 4:
                raise SystemExit(f"check_flat_timing: {given[run]}: clock.{kind} is {values!r}")
            count, mean, low, high = int(values[0]), *map(float, values[1:])
            lines.append(f"      {kind:<5} {count:6d} pins, mean {mean:.1f} ps, {low:.1f} to {high:.1f} ps")
            if kind == "all":
                check(abs(mean - args.insertion) <= args.insertion_tolerance, f"insertion at SS ({run})",
                      f"mean {mean:.1f} ps, wanted {args.insertion:g} +- {args.insertion_tolerance:g} ps")
                check(high - low <= args.max_skew, f"skew across both levels ({run})",
                      f"{high - low:.1f} ps over {count} pins, limit {args.max_skew:g} ps")

    # clock arrivals behind each interface
    corners = {run: {key: arrivals(reports[run], f"arrival.{key}", given[run]) for key in ["clk", "pclk", *INTERFACES]}
               for run in ARRIVAL_RUNS if run in reports}
    check(len(corners) == len(ARRIVAL_RUNS), "clock arrivals behind the interfaces",
          "reported in " + (", ".join(corners) or "no report") + f"; wanted {', '.join(ARRIVAL_RUNS)}")
    if corners:
        counts = {key: {figures[key][0] for figures in corners.values()} for key in INTERFACES}
        check(all(len(found) == 1 and min(found) > 0 for found in counts.values()),
              "registers traced behind every interface, the same at each corner",
              ", ".join(f"{'/'.join(map(str, sorted(found)))} {key}" for key, found in counts.items()))
        for key in ["clk", "pclk", *INTERFACES]:
            parts = []
            for run, figures in corners.items():
                count, mean, low, high = figures[key]
                part = f"{run[:2].upper()} {low:.1f} to {high:.1f} ps, mean {mean:.1f}"
                if run == "ss_func" and key in INTERFACES:
                    clock = INTERFACES[key]
                    wanted = args.insertion if clock == "clk" else figures["pclk"][1]
                    part += f" ({low - wanted:+.1f} to {high - wanted:+.1f} from {wanted:.1f})"
                parts.append(part)
            what = "pins" if key in ("clk", "pclk") else "registers"
            lines.append(f"      {key:<11} {count:6d} {what:<9}  " + "   ".join(parts))

    lines.append(f"check_flat_timing: {failures} failed")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
