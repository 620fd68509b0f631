#!/usr/bin/env python3
"""ECO register comparison"""

import argparse
import sys

from eco_netlist import NetlistError, read_netlist


def main():
    parser = argparse.ArgumentParser(
        description="Compare the registers of the base and ECO netlists, and check nets that the ECO keeps by name")
    parser.add_argument("base", help="synthesized netlist of the base revision")
    parser.add_argument("eco", help="synthesized netlist of the ECO revision")
    parser.add_argument("--net", action="append", default=[], help="net that the ECO netlist must drive")
    args = parser.parse_args()

    try:
        base = read_netlist(args.base)
        eco = read_netlist(args.eco)
        base_registers = base.registers()
        eco_registers = eco.registers()
    except (OSError, NetlistError) as error:
        print(f"eco registers: {error}")
        return 1
    print(f"eco registers: {len(base_registers)} in {args.base}, {len(eco_registers)} in {args.eco}")

    faults = 0
    for name in sorted(set(eco_registers) - set(base_registers)):
        print(f"eco registers: added {name} ({eco_registers[name]})")
        faults += 1
    for name in sorted(set(base_registers) - set(eco_registers)):
        print(f"eco registers: removed {name} ({base_registers[name]})")
        faults += 1

    # Report a changed synthesis suffix, which the layout keeps from the base
    for name in sorted(set(base_registers) & set(eco_registers)):
        if base_registers[name] != eco_registers[name]:
            print(f"eco registers: {name} is {eco_registers[name]}, was {base_registers[name]}")

    # Check the kept nets
    connected = {net for _, pins in eco.cells.values() for net in pins.values()}
    for net in args.net:
        if net not in connected:
            print(f"eco registers: net {net} is missing from {args.eco}")
            faults += 1
        else:
            print(f"eco registers: net {net} is kept")

    if faults:
        print(f"eco registers: FAIL, {faults} differences")
        return 1
    print("eco registers: PASS, same register names, no register added or removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
