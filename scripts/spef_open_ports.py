#!/usr/bin/env python3
"""Copy of a SPEF with an empty net for each port that the netlist leaves open.

The router's extraction writes a net of the pin alone for such a port and
sign-off's writes none, and without one the timer reports the port's pin as
not found when the constraints name every input."""

import argparse
import re
import sys


def open_ports(netlist, module):
    text = open(netlist).read()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"spef_open_ports: no module {module} in {netlist}")
    body = match.group(1)
    ports = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(name)
    if not ports:
        sys.exit(f"spef_open_ports: no ports read in module {module}")
    used = set(re.findall(r"\(\s*([A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", body))
    used |= set(re.findall(r"^\s*assign\s+([A-Za-z_][\w$]*(?:\[\d+\])?)\s*=", body, re.M))
    used |= set(re.findall(r"=\s*([A-Za-z_][\w$]*(?:\[\d+\])?)\s*;", body))
    return [port for port in ports if port not in used]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    unused = set(open_ports(args.netlist, args.module))
    lines = open(args.spef).read().splitlines(keepends=True)
    section = None
    index = {}
    ports = set()
    nets = set()
    for line in lines:
        fields = line.split()
        if line.startswith("*") and fields and fields[0] in ("*NAME_MAP", "*PORTS", "*D_NET", "*END"):
            section = fields[0]
        if section == "*NAME_MAP" and len(fields) == 2 and fields[0].startswith("*"):
            index[fields[1]] = fields[0]
        elif section == "*PORTS" and fields and not fields[0].startswith("*"):
            ports.add(fields[0])
        if fields and fields[0] == "*D_NET":
            nets.add(fields[1])
    if section is None:
        sys.exit(f"spef_open_ports: {args.spef} holds no SPEF sections")
    missing = sorted(port for port in unused if port not in index or port not in ports)
    if missing:
        sys.exit(f"spef_open_ports: open ports not in the name map and *PORTS of {args.spef}: {' '.join(missing[:5])}")
    added = sorted(port for port in unused if index[port] not in nets)
    with open(args.out, "w") as target:
        target.writelines(lines)
        for port in added:
            target.write(f"\n*D_NET {index[port]} 0\n\n*CONN\n*P {index[port]} I\n\n*END\n")
    print(f"spef_open_ports: {len(added)} open ports given an empty net: {' '.join(added)}")


if __name__ == "__main__":
    main()
