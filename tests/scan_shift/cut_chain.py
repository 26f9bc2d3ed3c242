#!/usr/bin/env python3
# ============================================================================
# cut_chain.py
# Netlist copy with one scan chain broken
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.MULTILINE)

# Cells that the router may put on a scan path, with input and output pins
PASS_CELL = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_")


def read_drivers(text):
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {}
        for pin in PIN.finditer(body):
            pins[pin.group(1)] = (pin.group(2), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
        if master.startswith("SDFH"):
            drivers[pins["QN"][0]] = {"name": name, "input": "SI", "pins": pins}
        elif PASS_CELL.match(master):
            drivers[pins["Y"][0]] = {"name": name, "input": "A", "pins": pins}
    return drivers


# Chain flops from scan_in to scan_out, found by walking back from scan_out
# through the drivers, which are unique where loads are not.
def trace(text, chain):
    drivers = read_drivers(text)
    aliases = dict(ASSIGN.findall(text))
    start = f"scan_in[{chain}]"
    net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    flops = []
    while net != start:
        cell = drivers.get(net)
        if cell is None:
            sys.exit(f"cut_chain: chain {chain} reaches net {net}, driven by no flop or buffer")
        if cell["input"] == "SI":
            flops.append(cell)
        net = cell["pins"][cell["input"]][0]
        if len(flops) > len(drivers):
            sys.exit(f"cut_chain: chain {chain} loops")
    return list(reversed(flops))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--mode", choices=["tie", "open", "bypass"], default="tie")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    order = trace(text, args.chain)
    if len(order) < 3:
        sys.exit(f"cut_chain: chain {args.chain} has {len(order)} flops")
    middle = len(order) // 2
    victim = order[middle]

    # A tie holds the second half of the chain at a constant and an open pin
    # fills it with X. A bypass feeds the flop from the scan input of the one
    # before it, which leaves a chain one flop shorter.
    net, first, last = victim["pins"]["SI"]
    replacement = {
        "tie": "1'b0",
        "open": "",
        "bypass": order[middle - 1]["pins"]["SI"][0],
    }[args.mode]
    text = text[:first] + replacement + text[last:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"cut_chain: chain {args.chain} of {len(order)} flops, flop {middle} "
          f"{victim['name']} SI {net} -> {replacement}")


if __name__ == "__main__":
    main()
