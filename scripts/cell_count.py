#!/usr/bin/env python3
"""Cell counts by unit and threshold voltage of a flat ASAP7 netlist."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"), ("_ASAP7_75t_SRAM", "SRAM"))
KINDS = (
    ("register", re.compile(r"^(DFF|SDF|DHL|DLL)")),
    ("clock gate", re.compile(r"^ICG")),
    ("buffer", re.compile(r"^(BUF|HB\d|TIEHI|TIELO)")),
)


def flavour(cell):
    for suffix, name in FLAVOURS:
        if cell.endswith(suffix):
            return name
    return None


def kind(cell):
    for name, pattern in KINDS:
        if pattern.match(cell):
            return name
    return "logic"


def read_instances(path, top):
    with open(path) as netlist:
        text = netlist.read()
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not body:
        raise ValueError(f"module {top} not found in {path}")
    for cell, name in INSTANCE.findall(body.group(1)):
        if cell in KEYWORDS:
            continue
        yield cell, name.lstrip("\\")


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def count(instances):
    units = collections.defaultdict(collections.Counter)
    for cell, name in instances:
        row = units[unit_of(name)]
        row["cells"] += 1
        vt = flavour(cell)
        if vt is None:
            row["macros"] += 1
            continue
        row[kind(cell)] += 1
        row[vt] += 1
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slvt-limit", type=float, help="fail above this share of SLVT cells, in percent")
    args = parser.parse_args()

    print(f"cell_count: reading {args.netlist}")
    try:
        units = count(read_instances(args.netlist, args.top))
    except (OSError, ValueError) as error:
        print(f"cell_count: {error}", file=sys.stderr)
        return 1
    if not units:
        print("cell_count: no instances found", file=sys.stderr)
        return 1

    columns = ("cells", "logic", "register", "clock gate", "buffer", "macros", "LVT", "RVT", "SLVT")
    total = collections.Counter()
    print(f"{'unit':<22}" + "".join(f"{column:>11}" for column in columns))
    for unit in sorted(units, key=lambda name: -units[name]["cells"]):
        total.update(units[unit])
        print(f"{unit:<22}" + "".join(f"{units[unit][column]:>11}" for column in columns))
    print(f"{'total':<22}" + "".join(f"{total[column]:>11}" for column in columns))

    standard = total["cells"] - total["macros"]
    slvt_share = 100.0 * total["SLVT"] / standard if standard else 0.0
    print(f"cell_count: {standard} standard cells, {standard - total['buffer']} without buffers and ties, "
          f"{total['macros']} macros, SLVT {slvt_share:.1f}%")
    if args.slvt_limit is not None and slvt_share > args.slvt_limit:
        print(f"cell_count: FAIL, SLVT share {slvt_share:.1f}% is over {args.slvt_limit:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
