#!/usr/bin/env python3
"""The TAP's six update flops of a top netlist, named for the bench's edge run, and the path of
each one's clock back to the tck port."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")

# Bench order: instruction[3:0], then test_mode, then bist_request
FLOPS = ["u_tap.instruction[0]", "u_tap.instruction[1]", "u_tap.instruction[2]", "u_tap.instruction[3]",
         "u_tap.test_mode", "u_tap.bist_request"]
CLOCK_PORT = "tck"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    found = {flop: [] for flop in FLOPS}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        # buffers and inverters of the clock tree, by their output
        if cell.startswith(("BUF", "CKINV", "INV", "HB")) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = (plain(name), cell, pins["A"])
        # a flop's tie cells carry its name too
        base = plain(name).split("$")[0]
        if base in found and "CLK" in pins:
            found[base].append((name, cell, pins))

    flops = []
    for flop in FLOPS:
        if len(found[flop]) != 1:
            sys.exit(f"tap_flops: {len(found[flop])} instances of {flop} in {arguments.netlist}, expected one")
        name, cell, pins = found[flop][0]
        if "QN" not in pins or "Q" in pins:
            sys.exit(f"tap_flops: {flop} is a {cell} with pins {' '.join(sorted(pins))}, expected QN and no Q")
        flops.append((flop, name, cell, pins))

    # each clock back through buffers and inverters to the port
    for flop, name, cell, pins in flops:
        net = pins["CLK"]
        inverters = 0
        buffers = 0
        steps = 0
        while net != CLOCK_PORT:
            if net not in drivers or steps > 64:
                sys.exit(f"tap_flops: the clock of {flop} reaches net {net}, which no buffer or inverter drives, "
                         f"before the {CLOCK_PORT} port")
            _, driver_cell, net = drivers[net]
            if "INV" in driver_cell:
                inverters += 1
            else:
                buffers += 1
            steps += 1
        edge = "falling" if inverters % 2 else "rising"
        print(f"tap_flops: {flop} is {plain(name)}, {cell}, clocked from {CLOCK_PORT} through {buffers} buffers "
              f"and {inverters} inverters ({edge} edge)")

    names = ", ".join(f'"{flop}"' for flop, *_ in flops)
    states = ", ".join(f"dut.{name} .QN" for _, name, _, _ in reversed(flops))
    with open(arguments.out, "w") as handle:
        handle.write(f"// The TAP's update flops of {arguments.netlist}, written by tap_flops.py\n")
        handle.write(f"localparam string TAP_FLOP_NAMES [6] = '{{{names}}};\n")
        handle.write(f"wire [5:0] tap_update_q = ~{{{states}}};\n")


if __name__ == "__main__":
    main()
