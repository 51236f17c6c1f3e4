#!/usr/bin/env python3
"""Holds each level's timing views to the timing of its routed netlist, interface by interface."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

INTERFACES = {
    "iqr_tile": ["stall", "broadcasts", "terms", "scan"],
    "iqr_node": ["channel_row", "chain_in", "chain_out", "fft", "apb", "resets", "scan"],
}
RUNS = [(corner, mode) for corner in ("ss", "ff") for mode in ("func", "shift")]
CHECKS = ["setup", "hold"]


def fail(message):
    raise SystemExit(f"check_timing_views: {message}")


# wrapper netlist

def module_ports(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in {netlist}")
    order = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, None if msb == "" else (int(msb), int(lsb)))
    missing = [name for name in order if name not in declared]
    if missing:
        fail(f"{netlist}: ports without a declaration: {', '.join(missing[:5])}")
    return [(name, *declared[name]) for name in order]


def port_bits(ports):
    bits = {}
    for name, direction, width in ports:
        if width is None:
            bits[name] = direction
        else:
            high, low = width
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def liberty_pins(liberty, cell):
    text = Path(liberty).read_text()
    start = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)", text, re.M)
    if not start:
        fail(f"no cell {cell} in {liberty}")
    pins = {}
    for name, body in re.findall(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{(.*?)\}", text[start.end():], re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        if direction:
            pins[name] = direction.group(1)
    if not pins:
        fail(f"{liberty}: no pins in cell {cell}")
    return pins


def write_wrapper(args):
    ports = module_ports(args.netlist, args.top)
    bits = port_bits(ports)
    pins = liberty_pins(args.liberty, args.top)
    only_netlist = sorted(set(bits) - set(pins))
    only_view = sorted(set(pins) - set(bits))
    turned = sorted(bit for bit in set(bits) & set(pins) if bits[bit] != pins[bit])
    for what, names in (("ports missing from the view", only_netlist), ("view pins not in the netlist", only_view),
                        ("ports of another direction in the view", turned)):
        if names:
            fail(f"{len(names)} {what}, such as {', '.join(names[:5])}")

    lines = [f"module {args.top}_view ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines += [f"  {args.top} u_view (\n    {connections});", "endmodule", ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"check_timing_views: {args.out}, {len(ports)} ports, {len(bits)} bits")


# a view with one arc moved, for seeing the check fail

def shift_arc(args):
    text = Path(args.liberty).read_text()
    pin = re.search(rf"\bpin\s*\(\s*\"?{re.escape(args.pin)}\"?\s*\)\s*\{{", text)
    if not pin:
        fail(f"{args.liberty}: no pin {args.pin}")
    arc = re.compile(rf"timing\s*\(\s*\)\s*\{{[^{{}}]*timing_type\s*:\s*{args.timing_type}\s*;")
    found = arc.search(text, pin.end())
    following = re.search(r"\bpin\s*\(", text[pin.end():])
    if not found or (following and found.start() > pin.end() + following.start()):
        fail(f"{args.liberty}: pin {args.pin} has no {args.timing_type} arc")
    depth, end = 0, found.end()
    for end in range(found.start(), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if text[end] == "}" and depth == 0:
            break
    group = text[found.start():end + 1]

    def shifted(values):
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", lambda number: f"{float(number.group()) + args.ps:g}",
                         values.group(2))
        return f"{values.group(1)}{numbers}{values.group(3)}"

    if args.remove:
        group = ""
        action = f"{args.timing_type} of {args.pin} removed"
    else:
        group, count = re.subn(r"(values\s*\()(.*?)(\)\s*;)", shifted, group, flags=re.S)
        action = f"{args.timing_type} of {args.pin} moved by {args.ps:+g} ps in {count} tables"
    Path(args.out).write_text(text[:found.start()] + group + text[end + 1:])
    print(f"check_timing_views: {args.out}, {action}")


# comparison

def read_report(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        if not key or not value:
            fail(f"unreadable line in {path}: {line!r}")
        figures[key] = value.split()
    return figures


def slack_of(figures, key, path):
    if key not in figures:
        fail(f"{path} has no {key}")
    value, timed = figures[key][:2]
    try:
        return (None if value == "none" else float(value)), int(timed), figures[key][2:]
    except ValueError:
        fail(f"{path}: {key} is {' '.join(figures[key])!r}")


def read_known(path):
    known = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 6)
        if len(fields) < 7:
            fail(f"{path}:{number}: wanted level, interface, corner, mode, check, difference and reason")
        level, interface, corner, mode, check, difference, reason = fields
        if difference != "none":
            try:
                difference = float(difference)
            except ValueError:
                fail(f"{path}:{number}: difference {difference!r} is neither ps nor none")
        known.append({"level": level, "interface": interface, "corner": corner, "mode": mode, "check": check,
                      "difference": difference, "reason": reason.strip(), "line": number, "used": False})
    return known


def matching(known, row):
    for entry in known:
        if all(fnmatch.fnmatchcase(row[key], entry[key]) for key in ("level", "interface", "corner", "mode", "check")):
            return entry
    return None


# A row passes when its difference is within the tolerance of zero, or of the
# difference that a known entry gives for it.
def judge(row, known, tolerance):
    entry = matching(known, row)
    row["known"] = entry
    if entry:
        entry["used"] = True
    difference = row["difference"]
    expected = entry["difference"] if entry else 0.0
    if difference is None:
        row["result"] = "PASS" if entry is None else "FAIL"
    elif difference == "none" or expected == "none":
        row["result"] = "KNOWN" if difference == expected else "FAIL"
    elif abs(difference - expected) <= tolerance:
        row["result"] = "KNOWN" if entry else "PASS"
    else:
        row["result"] = "FAIL"
    return row


def text(value):
    if value is None:
        return "-"
    if isinstance(value, str):
        return value
    if isinstance(value, int):
        return f"{value:+d}"
    return f"{value:+.2f}"


def timed_text(value):
    return "none" if value is None else text(value)


def compare(args):
    reports = {}
    for path in args.reports:
        parts = Path(path).stem.split("_")
        if len(parts) != 3 or parts[0] not in ("view", "netlist"):
            fail(f"{path}: name it SOURCE_CORNER_MODE.txt, with SOURCE view or netlist")
        reports[tuple(parts)] = path
    runs = args.runs or [f"{corner}_{mode}" for corner, mode in RUNS]
    known = read_known(args.known)

    rows = []
    others = None
    for run in runs:
        corner, mode = run.split("_")
        figures = {}
        for source in ("view", "netlist"):
            path = reports.get((source, corner, mode))
            if path is None:
                fail(f"no {source} report for {corner} {mode}")
            figures[source] = read_report(path)
            for key, wanted in (("level", args.level), ("source", source), ("corner", corner), ("mode", mode)):
                if figures[source].get(key) != [wanted]:
                    fail(f"{path}: {key} is {figures[source].get(key)}, wanted {wanted}")
            for key in ["instances", "ports.other"] + [f"ports.{name}" for name in INTERFACES[args.level]]:
                if key not in figures[source]:
                    fail(f"{path} has no {key}")
        view, netlist = figures["view"], figures["netlist"]
        if view["instances"] != ["1"]:
            fail(f"{reports['view', corner, mode]}: {view['instances'][0]} instances, wanted the view alone")
        if view["ports.other"] != netlist["ports.other"]:
            fail(f"ports outside the interfaces differ at {corner} {mode}: view {' '.join(view['ports.other'][1:])}, "
                 f"netlist {' '.join(netlist['ports.other'][1:])}")
        others = netlist["ports.other"][1:]

        for interface in INTERFACES[args.level]:
            if view[f"ports.{interface}"] != netlist[f"ports.{interface}"]:
                fail(f"{interface}: {view[f'ports.{interface}'][0]} ports in the view, "
                     f"{netlist[f'ports.{interface}'][0]} in the netlist ({corner} {mode})")
            for check in CHECKS:
                key = f"{check}.{interface}"
                view_slack, view_timed, view_path = slack_of(view, key, reports["view", corner, mode])
                net_slack, net_timed, net_path = slack_of(netlist, key, reports["netlist", corner, mode])
                if view_slack is None or net_slack is None:
                    difference = None if view_slack is None and net_slack is None else "none"
                else:
                    difference = view_slack - net_slack
                base = {"level": args.level, "interface": interface, "corner": corner, "mode": mode}
                rows.append(judge({**base, "check": check, "view": timed_text(view_slack),
                                   "netlist": timed_text(net_slack), "difference": difference,
                                   "paths": (view_path, net_path)}, known, args.tolerance))
                # A port that only one side times shows as a difference in the count of timed ports.
                rows.append(judge({**base, "check": f"{check}-ports", "view": str(view_timed),
                                   "netlist": str(net_timed), "difference": view_timed - net_timed, "paths": None},
                                  known, 0))

    stale = [entry for entry in known if not entry["used"] and fnmatch.fnmatchcase(args.level, entry["level"])
             and any(fnmatch.fnmatchcase(run, f"{entry['corner']}_{entry['mode']}") for run in runs)]
    failures = sum(row["result"] == "FAIL" for row in rows) + len(stale)

    # Rows of timed ports are shown only where the two sides differ.
    shown = [row for row in rows if not row["check"].endswith("-ports") or row["difference"]]
    lines = [f"{'level':<9} {'interface':<12} {'corner':<6} {'mode':<5} {'check':<11} {'view':>9} {'netlist':>9} "
             f"{'difference':>10}  result"]
    for row in shown:
        lines.append(f"{row['level']:<9} {row['interface']:<12} {row['corner']:<6} {row['mode']:<5} {row['check']:<11} "
                     f"{row['view']:>9} {row['netlist']:>9} {text(row['difference']):>10}  {row['result']}"
                     + (f" (line {row['known']['line']})" if row["known"] else ""))
        if row["result"] == "FAIL" and row["paths"]:
            for side, path in zip(("view", "netlist"), row["paths"]):
                lines.append(f"      {side} worst: {' to '.join(path) if path else 'no path'}")
    for entry in stale:
        lines.append(f"FAIL  line {entry['line']} of {args.known} matches no row within {args.tolerance:g} ps")
    lines.append(f"not compared: {' '.join(others)}")
    lines.append(f"check_timing_views: {args.level}, {len(rows) // 2} slacks, "
                 f"{sum(row['result'] == 'KNOWN' for row in rows)} known differences, {failures} failed")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper", help="netlist with the view as one cell and the level's ports")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--liberty", required=True)
    wrapper.add_argument("--out", required=True)

    shift = commands.add_parser("shift", help="copy of a view with one arc of a pin moved or removed")
    shift.add_argument("--pin", required=True)
    shift.add_argument("--timing-type", required=True, help="such as setup_rising")
    change = shift.add_mutually_exclusive_group(required=True)
    change.add_argument("--ps", type=float, help="added to every value of the arc's tables")
    change.add_argument("--remove", action="store_true")
    shift.add_argument("liberty")
    shift.add_argument("out")

    check = commands.add_parser("compare", help="view against netlist at each interface")
    check.add_argument("--level", required=True, choices=sorted(INTERFACES))
    check.add_argument("--known", required=True, help="table of known differences")
    check.add_argument("--tolerance", type=float, default=3.0, help="ps")
    check.add_argument("--runs", nargs="*", help="CORNER_MODE, all four by default")
    check.add_argument("--out", required=True)
    check.add_argument("reports", nargs="+", help="SOURCE_CORNER_MODE.txt from scripts/timing_views.tcl")

    args = parser.parse_args()
    for path in [getattr(args, name) for name in ("netlist", "liberty", "known") if hasattr(args, name)] \
            + getattr(args, "reports", []):
        if not Path(path).is_file():
            fail(f"{path} is missing")
    {"wrapper": write_wrapper, "shift": shift_arc, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
