#!/usr/bin/env python3
# SLVT share of a netlist or DEF

import argparse
import re
import sys

FLAVOURS = (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT"))

# Taps, fillers and decaps carry no logic and are left out of the share,
# because the DEF lists them and the netlist does not.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def flavour(master):
    if "_ASAP7_75t" not in master:
        return None
    for suffix, name in FLAVOURS:
        if master.endswith(suffix):
            return name
    return "unknown"


def masters_from_def(path):
    masters = []
    in_components = False
    expected = None
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                in_components = True
                expected = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = DEF_COMPONENT.match(line)
                if match:
                    masters.append(match.group(2))
    if expected is None:
        raise ValueError("no COMPONENTS section")
    if len(masters) != expected:
        raise ValueError(f"COMPONENTS announces {expected} cells, {len(masters)} were read")
    return masters


def masters_from_verilog(path):
    masters = []
    modules = 0
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    with open(path) as source:
        for line in source:
            if line.startswith("module "):
                modules += 1
                continue
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in keywords:
                masters.append(match.group(1))
    if modules != 1:
        raise ValueError(f"expected one flat module, found {modules}")
    return masters


def masters_from_table(path):
    masters = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["cell", "count"]:
            raise ValueError("a cell table starts with the columns cell and count")
        for number, line in enumerate(source, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1].isdigit():
                raise ValueError(f"cannot read line {number}")
            masters += [fields[0]] * int(fields[1])
    return masters


def main():
    parser = argparse.ArgumentParser(description="Count cells by threshold flavour and check the SLVT share.")
    parser.add_argument("layout", help="flat Verilog netlist (.v), DEF (.def) or cell table (.tsv)")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    print(f"slvt_share: reading {args.layout}")
    try:
        if args.layout.endswith(".def"):
            masters = masters_from_def(args.layout)
        elif args.layout.endswith(".v"):
            masters = masters_from_verilog(args.layout)
        elif args.layout.endswith(".tsv"):
            masters = masters_from_table(args.layout)
        else:
            raise ValueError("the file must end in .v, .def or .tsv")
    except (OSError, ValueError) as error:
        print(f"slvt_share: cannot read {args.layout}: {error}")
        print("slvt_share: FAIL")
        return 1

    # Count by flavour
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0, "unknown": 0}
    physical = 0
    others = {}
    for master in masters:
        kind = flavour(master)
        if kind is None:
            others[master] = others.get(master, 0) + 1
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        else:
            counts[kind] += 1
    logic = counts["SLVT"] + counts["LVT"] + counts["RVT"]

    print(f"{'flavour':<10}{'cells':>10}{'share':>10}")
    for name in ("SLVT", "LVT", "RVT"):
        share = 100.0 * counts[name] / logic if logic else 0.0
        print(f"{name:<10}{counts[name]:>10}{share:>9.2f}%")
    print(f"slvt_share: {logic} standard cells, {physical} taps, fillers and decaps left out")
    for master, number in sorted(others.items()):
        print(f"slvt_share: {number} x {master} (no flavour, left out)")

    # Judge the share
    if counts["unknown"]:
        print(f"slvt_share: {counts['unknown']} ASAP7 cells end in no known flavour suffix")
        print("slvt_share: FAIL")
        return 1
    if logic == 0:
        print("slvt_share: no standard cells found")
        print("slvt_share: FAIL")
        return 1
    share = 100.0 * counts["SLVT"] / logic
    if share > args.limit:
        print(f"slvt_share: FAIL, SLVT is {share:.2f}% of the cells, above {args.limit:g}%")
        return 1
    print(f"slvt_share: PASS, SLVT is {share:.2f}% of the cells, limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
