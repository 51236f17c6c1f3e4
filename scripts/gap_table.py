#!/usr/bin/env python3
"""Worst setup slack by pipeline stage and interface, from a placed_gap.txt."""

import argparse
import re
import sys

# (row, start pattern, end pattern); the first row that matches takes the endpoint
ROWS = {
    "iqr_tile": [
        ("broadcasts and other inputs into their pin registers", r"^(command|rotation|coefficient|load|tile_index|rst)", r"."),
        ("stall into the clock-gate enables", r"^stall$", r"."),
        ("term outputs", r".", r"^term_"),
        ("stage 1, F and staging read", r".", r"^u_s1\."),
        ("stage 2, products of F", r".", r"^u_s2\."),
        ("stage 3, P sums and x operand (loop)", r".", r"^u_s3\."),
        ("stage 4, products of x (loop)", r".", r"^u_s4\."),
        ("stage 5, rotation sums (loop)", r".", r"^u_s5\."),
        ("stage 6, round and saturate (loop)", r".", r"^u_s6\."),
        ("stage 7, x write (loop), F select and write selects", r".", r"^(u_s7\.|u_write_select\.|slot\[\d+\]\.u_cross\.)"),
        ("stage 8, F write and term products", r".", r"^(u_s8\.|slot\[\d+\]\.entry)"),
        ("stage 9, term sums into the outputs", r".", r"^(u_outputs|u_output_valid)\."),
        ("pin stage, slot registers and valid bits", r".", r"^(u_pins|u_valid|slot\[\d+\]\.u_(pending|active|staging)|rst_q)"),
        ("clock-gate enables", r".", r"u_clock_gate"),
        ("scan outputs", r".", r"^scan_out"),
        ("other", r".", r"."),
    ],
    "iqr_node": [
        ("scan", r"^scan_in", r"."),
        ("stall into the tiles", r".", r"^u_tile_\d+/stall$"),
        ("broadcasts into the tiles", r".", r"^u_tile_\d+/"),
        ("gather, from the tile terms", r"^u_tile_\d+/", r"^u_gather\."),
        ("gather", r".", r"^u_gather\."),
        ("rotation unit, square partials (stage 1)", r".", r"^u_rotation_unit\.stage1_"),
        ("rotation unit, energy (stage 2)", r".", r"^u_rotation_unit\.stage2_"),
        ("rotation unit, norm square loop (stage 3)", r".", r"^u_rotation_unit\.(stage3_|slot_norm_square)"),
        ("rotation unit, rsqrt", r".", r"^u_rotation_unit\.u_rsqrt\."),
        ("rotation unit, alignment (stage 9)", r".", r"^u_rotation_unit\.(stage9_|delay_)"),
        ("rotation unit, mantissa products (stage 10)", r".", r"^u_rotation_unit\.stage10_"),
        ("rotation unit, rounding and parameters (stage 11)", r".", r"^u_rotation_unit\.(parameter_|slot_norm\[)"),
        ("rotation unit, control", r".", r"^u_rotation_unit\."),
        ("seed unit and its rsqrt", r".", r"^u_seed_unit\."),
        ("sequencer", r".", r"^u_sequencer\."),
        ("chain input", r"^chain_in", r"."),
        ("chain receiver", r".", r"^u_chain_receiver\."),
        ("chain output", r".", r"^chain_out"),
        ("chain transmitter", r".", r"^u_chain_transmitter\."),
        ("pass-through", r".", r"^(u_pass_through\.|fft_out)"),
        ("channel rows and buffers", r".", r"^(u_channel_row_buffer\.|u_factor_buffer\.|channel_row)"),
        ("APB side", r".", r"^(u_apb_registers\.|u_group_counter\.|apb_)"),
        ("other", r".", r"."),
    ],
}


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin and not re.match(r"^u_tile_\d+/", pin) else pin


def parse(path):
    endpoints = []
    paths = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# endpoints"):
        sys.exit(f"gap_table: {path} does not start with an endpoint count")
    count = int(lines[0].split()[2])
    index = 1
    while index < len(lines):
        line = lines[index]
        if line.startswith("endpoint "):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"gap_table: unread line {index + 1}: {line}")
            endpoints.append((fields[1], fields[2], float(fields[3])))
        elif line.startswith("path "):
            family = line[5:]
            body = []
            index += 1
            while index < len(lines) and lines[index] != "end_path":
                body.append(lines[index])
                index += 1
            if index == len(lines):
                sys.exit(f"gap_table: path {family} has no end")
            paths[family] = body
        elif line.strip():
            sys.exit(f"gap_table: unread line {index + 1}: {line}")
        index += 1
    if len(endpoints) != count:
        sys.exit(f"gap_table: {len(endpoints)} endpoints read, {count} announced")
    return endpoints, paths


def family(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"\$_[A-Z_0-9]+_$", "", name)


def logic(body):
    """Cells, their delay and the wire delay on a full path with input pins."""
    cells, cell_delay, wire_delay, previous = 0, 0.0, 0.0, None
    started = False
    for line in body:
        match = re.match(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)?(?:[\d.]+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
        if not match:
            if started and "data arrival time" in line:
                break
            continue
        delay, pin = float(match.group(1)), match.group(3)
        owner = pin.rsplit("/", 1)[0]
        if not started:
            started = True
            previous = owner
            continue
        if owner == previous:
            cells += 1
            cell_delay += delay
        else:
            wire_delay += delay
        previous = owner
    return cells, cell_delay, wire_delay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(ROWS))
    parser.add_argument("gap")
    parser.add_argument("--limit", type=float, default=-45.0, help="slack the gate allows before repair (ps)")
    args = parser.parse_args()

    endpoints, paths = parse(args.gap)
    rows = ROWS[args.level]
    worst = {}
    failing = {}
    for end, start, slack in endpoints:
        if "spare_" in end:
            continue
        name = next(row for row, start_pattern, end_pattern in rows
                    if re.search(start_pattern, start) and re.search(end_pattern, end))
        failing[name] = failing.get(name, 0) + (slack < 0)
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, start, end)

    print(f"{'row':52} {'slack':>7} {'neg':>5} {'cells':>5} {'cell ps':>7} {'wire ps':>7}  worst path")
    missed = 0
    for name, _, _ in rows:
        if name not in worst:
            continue
        slack, start, end = worst[name]
        body = paths.get(family(end)) or paths.get(family(end.split("/")[0])) or []
        cells, cell_delay, wire_delay = logic(body)
        missed += slack < args.limit
        print(f"{name:52} {slack:7.1f} {failing[name]:5d} {cells:5d} {cell_delay:7.1f} {wire_delay:7.1f}  {start} -> {end}")
    print(f"rows below {args.limit:g} ps: {missed}")


if __name__ == "__main__":
    main()
