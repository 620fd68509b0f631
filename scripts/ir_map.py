#!/usr/bin/env python3
"""Static IR drop map from sign-off's voltage table

Reads sign-off's ir/NET.voltage.csv (one row for each supply pin of each
instance, with its place and voltage) and prints the worst drop in each tile
of a grid over the die, north at the top, then the instances with the worst
drop and the worst drop at each macro. The drop counts from the highest
voltage in the table, which is the supply at the pins for VDD; for VSS the
rise over the lowest voltage is printed.

A missing or empty table, or a row that cannot be read, is an error.
"""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V (0.7)")
    parser.add_argument("--width", type=float, default=250.614, help="die width in um")
    parser.add_argument("--height", type=float, default=224.1, help="die height in um")
    parser.add_argument("--tiles", type=int, default=10, help="tiles along each side")
    parser.add_argument("--worst", type=int, default=8, help="instances to list")
    args = parser.parse_args()

    rows = []
    try:
        with open(args.table) as handle:
            for number, row in enumerate(csv.DictReader(handle), 2):
                try:
                    x = float(row["X location"])
                    y = float(row["Y location"])
                    volts = float(row["Voltage"])
                except (KeyError, TypeError, ValueError):
                    sys.exit(f"ir map: row {number} of {args.table} cannot be read")
                drop = args.supply - volts if args.net == "VDD" else volts
                rows.append((drop * 1000.0, row["Instance"], x, y))
    except OSError as error:
        sys.exit(f"ir map: {error}")
    if not rows:
        sys.exit(f"ir map: {args.table} has no rows")

    # Worst drop in each tile
    tiles = {}
    for drop, _, x, y in rows:
        i = min(args.tiles - 1, max(0, int(x / args.width * args.tiles)))
        j = min(args.tiles - 1, max(0, int(y / args.height * args.tiles)))
        tiles[(i, j)] = max(tiles.get((i, j), 0.0), drop)
    worst = max(rows)
    print(f"{args.net}: {len(rows)} supply pins, worst drop {worst[0]:.2f} mV "
          f"({worst[0] / (args.supply * 1000.0) * 100.0:.2f}% of {args.supply} V) "
          f"at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f})")
    print()
    print(f"Worst drop in mV in each tile of {args.width / args.tiles:.1f} x {args.height / args.tiles:.1f} um, "
          f"north at the top; '.' has no supply pin (the notch)")
    print()
    for j in reversed(range(args.tiles)):
        cells = []
        for i in range(args.tiles):
            value = tiles.get((i, j))
            cells.append(f"{value:5.1f}" if value is not None else "    .")
        print(f"  y {j * args.height / args.tiles:6.1f} " + " ".join(cells))
    print("           " + " ".join(f"{i * args.width / args.tiles:5.0f}" for i in range(args.tiles)) + "  x")

    # Worst instances and macros
    print()
    print("Worst instances")
    seen = set()
    for drop, name, x, y in sorted(rows, reverse=True):
        if name in seen:
            continue
        seen.add(name)
        print(f"  {drop:6.2f} mV  {name}  ({x:.1f}, {y:.1f})")
        if len(seen) >= args.worst:
            break
    macros = {}
    for drop, name, x, y in rows:
        if name.endswith("u_macro"):
            macros[name] = max(macros.get(name, 0.0), drop)
    if macros:
        print()
        print("Worst drop at each macro")
        for name, drop in sorted(macros.items(), key=lambda item: -item[1]):
            print(f"  {drop:6.2f} mV  {name}")


if __name__ == "__main__":
    main()
