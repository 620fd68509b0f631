#!/usr/bin/env python3
"""Routing use of M1 to M4 inside a box of a routed DEF"""

import argparse
import re
import sys

# Track pitch of each layer in DEF units (1 nm), from the kit's technology LEF
PITCH = {"M1": 36, "M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
DIRECTION = {"M1": "V", "M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}


def clip(a0, a1, b0, b1):
    low, high = max(min(a0, a1), b0), min(max(a0, a1), b1)
    return max(0, high - low)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="box in um")
    parser.add_argument("--layers", default="M1,M2,M3,M4")
    args = parser.parse_args()

    x0, y0, x1, y1 = (round(value * 1000) for value in args.box)
    layers = args.layers.split(",")
    used = {layer: 0 for layer in layers}
    special = {layer: 0 for layer in layers}
    section = None
    statement = []
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")

    # Sum the wire length of each layer inside the box
    print(f"corridor: reading {args.def_file}", flush=True)
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("SPECIALNETS "):
                section = "special"
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                words = segment.split()
                if not words or words[0] not in used:
                    continue
                layer = words[0]
                points = point.findall(segment)
                previous = None
                for x, y in points:
                    if previous is None:
                        previous = (int(x), int(y))
                        continue
                    px, py = previous
                    cx = px if x == "*" else int(x)
                    cy = py if y == "*" else int(y)
                    if px == cx and x0 <= px <= x1:
                        length = clip(py, cy, y0, y1)
                    elif py == cy and y0 <= py <= y1:
                        length = clip(px, cx, x0, x1)
                    else:
                        length = 0
                    if section == "nets":
                        used[layer] += length
                    else:
                        special[layer] += length
                    previous = (cx, cy)

    # Compare with the tracks that cross the box
    width, height = x1 - x0, y1 - y0
    print(f"corridor: box ({args.box[0]}, {args.box[1]}) to ({args.box[2]}, {args.box[3]}) um")
    print(f"{'layer':6} {'dir':4} {'tracks':>7} {'capacity um':>12} {'signal um':>10} {'supply um':>10} {'used':>6}")
    for layer in layers:
        if DIRECTION[layer] == "H":
            tracks = height // PITCH[layer]
            capacity = tracks * width
        else:
            tracks = width // PITCH[layer]
            capacity = tracks * height
        share = (used[layer] + special[layer]) / capacity if capacity else 0
        print(f"{layer:6} {DIRECTION[layer]:4} {tracks:7d} {capacity / 1000:12.1f} {used[layer] / 1000:10.1f} "
              f"{special[layer] / 1000:10.1f} {100 * share:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
