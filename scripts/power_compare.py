#!/usr/bin/env python3
# Power of two sign-off runs side by side

import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

FIGURES = ["power_mw", "macro_power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
MACRO_GATE = re.compile(r"\.(u_macro_gate|u_read_gate|u_write_gate)\.")


def group_of(instance, cell):
    # Name the group that an instance's power counts in
    if cell.startswith("fake"):
        return "macros"
    if cell.startswith("ICG"):
        if MACRO_GATE.search(instance):
            return "macro clock gates"
        if "u_slot_gate" in instance:
            return "header slot clock gates"
        return "register bank clock gates"
    if instance.startswith("clkbuf") or instance.startswith("clknet"):
        return "clock tree buffers"
    if instance.startswith("hold"):
        return "hold buffers"
    match = re.match(r"\\?(u_[a-z_]+)\.", instance)
    if match:
        kind = "flops" if cell.startswith(("DFF", "SDF")) else "logic"
        return f"{match.group(1)} {kind}"
    return "other cells at the top"


def read_run(folder):
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"power compare: {folder}/report.json lacks {', '.join(missing)}")
    groups = collections.Counter()
    macros = {}
    with open(folder / "power" / "instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            power = float(row["total_w"]) * 1000.0
            group = group_of(row["instance"], row["cell"])
            groups[group] += power
            if group == "macros":
                macros[row["instance"]] = power
    return figures, groups, macros


def main():
    parser = argparse.ArgumentParser(description="Print two sign-off runs' power by figure, group and macro.")
    parser.add_argument("before", help="sign-off run folder of the earlier layout")
    parser.add_argument("after", help="sign-off run folder of the later layout")
    args = parser.parse_args()
    before, after = read_run(args.before), read_run(args.after)

    print(f"{'figure':34s} {'before':>9s} {'after':>9s} {'change':>9s}")
    for name in FIGURES:
        print(f"{name:34s} {before[0][name]:9.3f} {after[0][name]:9.3f} {after[0][name] - before[0][name]:+9.3f}")

    print(f"\n{'group of instances (mW)':34s} {'before':>9s} {'after':>9s} {'change':>9s}")
    names = sorted(set(before[1]) | set(after[1]), key=lambda name: -max(before[1][name], after[1][name]))
    for name in names:
        print(f"{name:34s} {before[1][name]:9.3f} {after[1][name]:9.3f} {after[1][name] - before[1][name]:+9.3f}")
    print(f"{'all instances':34s} {sum(before[1].values()):9.3f} {sum(after[1].values()):9.3f}")

    print(f"\n{'macro (mW, without the limits adder)':44s} {'before':>7s} {'after':>7s}")
    for name in sorted(set(before[2]) | set(after[2])):
        print(f"{name:44s} {before[2].get(name, 0.0):7.3f} {after[2].get(name, 0.0):7.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
