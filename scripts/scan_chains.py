#!/usr/bin/env python3
"""Scan chains of a placed or routed netlist, traced from each scan output back to its input."""

import argparse
import json
import re
import sys

from gate_netlist import Connectivity, NetlistError, cell_directions, module_pins, read_netlist

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
# The clock inverters (CKINVDC) serve as inverters on data nets too, where
# repair may place them.
INVERTER = re.compile(r"^(INV|CKINVDC)")


class ChainError(Exception):
    pass


def bus_index(bit, bus):
    match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", bit)
    return int(match.group(1)) if match else None


def trace(connectivity, out_bit, in_bus, blocks):
    """Elements of one chain from its scan input to its scan output, with its length and inversions."""
    net = connectivity.net(out_bit)
    elements, length, inversions = [], 0, 0
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"{out_bit}: the chain loops at net {net}")
        seen.add(net)
        driver = connectivity.driver.get(net)
        if driver is None:
            raise ChainError(f"{out_bit}: net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            index = bus_index(pin, in_bus)
            if index is None:
                raise ChainError(f"{out_bit}: the chain starts at input {pin}, not at {in_bus}")
            elements.reverse()
            return {"scan_in": pin, "scan_out": out_bit, "length": length,
                    "inversions": inversions, "elements": elements}

        cell, pins = instance.cell, connectivity.pin_nets[instance.name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            elements.append(instance.name)
            length += 1
            inversions += 1
            net = pins.get("SI")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            inversions += bool(INVERTER.match(cell))
            net = pins.get("A")
        elif cell in blocks and bus_index(pin, blocks[cell]["scan_out"]) is not None:
            chain = blocks[cell]["chains"][bus_index(pin, blocks[cell]["scan_out"])]
            elements.append(f"{instance.name}/{chain['scan_out']}")
            length += chain["length"]
            inversions += chain["inversions"]
            net = pins.get(chain["scan_in"])
        else:
            raise ChainError(f"{out_bit}: the chain is cut at net {net}, driven by {cell} {instance.name} pin {pin}")
        if net is None:
            raise ChainError(f"{out_bit}: {instance.name} has no scan input connected")


def chains_of(netlist, top, directions, blocks, in_bus, out_bus):
    modules = read_netlist(netlist)
    if top not in modules:
        raise ChainError(f"{netlist} has no module {top}")
    module = modules[top]
    for name, block in blocks.items():
        directions[name] = block["pins"]
    connectivity = Connectivity(module, directions)

    outputs = [bit for bit in module.bits(out_bus)] if out_bus in module.ports else []
    if not outputs:
        raise ChainError(f"{top} has no port {out_bus}")
    chains = []
    for bit in sorted(outputs, key=lambda bit: bus_index(bit, out_bus)):
        chain = trace(connectivity, bit, in_bus, blocks)
        if bus_index(chain["scan_in"], in_bus) != bus_index(bit, out_bus):
            raise ChainError(f"{bit} is reached from {chain['scan_in']}")
        chains.append(chain)

    # every scan flop and every block chain exactly once
    used = [element for chain in chains for element in chain["elements"]]
    expected = [instance.name for instance in module.instances if SCAN_FLOP.match(instance.cell)]
    for instance in module.instances:
        if instance.cell in blocks:
            expected += [f"{instance.name}/{chain['scan_out']}" for chain in blocks[instance.cell]["chains"]]
    missing = sorted(set(expected) - set(used))
    if missing:
        raise ChainError(f"{len(missing)} scan elements are on no chain, the first {missing[0]}")
    if len(used) != len(set(used)):
        raise ChainError("an element is on two chains")

    return {"top": top, "netlist": str(netlist), "scan_in": in_bus, "scan_out": out_bus,
            "module": module, "chains": chains}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="Verilog models of the cells")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "NETLIST"),
                        help="a hardened block with chains of its own")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", required=True, help="chains as JSON")
    args = parser.parse_args()

    try:
        directions = cell_directions(args.cells)
        blocks = {}
        for name, netlist in args.block:
            block = chains_of(netlist, name, dict(directions), {}, args.scan_in, args.scan_out)
            block["pins"] = module_pins(block.pop("module"))
            blocks[name] = block
            for chain in block["chains"]:
                print(f"{name} chain {bus_index(chain['scan_out'], args.scan_out)}: {chain['length']} flops")
        level = chains_of(args.netlist, args.top, directions, blocks, args.scan_in, args.scan_out)
    except (ChainError, NetlistError, OSError) as error:
        sys.exit(f"scan_chains: {error}")

    del level["module"]
    level["blocks"] = {name: {"netlist": block["netlist"], "lengths": [chain["length"] for chain in block["chains"]]}
                       for name, block in blocks.items()}
    for index, chain in enumerate(level["chains"]):
        chain["index"] = index
        chain["inverted"] = chain["inversions"] % 2 == 1
        print(f"{args.top} chain {index}: {chain['length']} flops, output "
              f"{'inverted' if chain['inverted'] else 'true'}")
    print(f"{args.top}: {len(level['chains'])} chains, {sum(chain['length'] for chain in level['chains'])} flops")
    with open(args.out, "w") as handle:
        json.dump(level, handle, indent=1)


if __name__ == "__main__":
    main()
