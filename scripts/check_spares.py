#!/usr/bin/env python3
"""Spare cell check

Holds a routed layout to the spare cells that its placement stage listed
(spare_cells.tsv): every listed spare stands in the DEF, placed, as the
listed cell; every input of a spare gate is on its cluster's tie-low net,
which a TIELO cell drives; each spare flop's data is on that net and its
clock on a net of the clock tree, not a tie; and no spare output drives
anything. With --used, the spares that a metal-only ECO rewired (the ECO
stage's list) must instead drive their listed net, with every input
connected. It prints the count by cell type, used and left, and passes only
if every rule holds for every spare.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict


def read_def(path):
    """Components (name -> master, status) and net connections (net -> [(inst, pin)])"""
    components = {}
    nets = defaultdict(list)
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                continue
            if section == "components":
                status = next((w for w in words if w in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
                components[words[1]] = (words[2], status)
            else:
                net = words[1]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:])):
                    nets[net].append((inst, pin))
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--spares", required=True, help="spare_cells.tsv of the placement stage")
    parser.add_argument("--used", help="spares that an ECO rewired: cluster, instance, cell and output net")
    args = parser.parse_args()

    used = {}
    if args.used:
        with open(args.used) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    sys.exit(f"check_spares: line {number} of {args.used} has {len(fields)} fields, not 4")
                used[fields[1]] = (fields[0], fields[2], fields[3])
        if not used:
            sys.exit(f"check_spares: {args.used} lists no spare")

    listed = []
    with open(args.spares) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"check_spares: line {number} of {args.spares} has {len(fields)} fields, not 5")
            listed.append((fields[0], fields[1], fields[2]))
    if not listed:
        sys.exit(f"check_spares: {args.spares} lists no spare")

    print(f"check_spares: reading {args.def_file}", flush=True)
    components, nets = read_def(args.def_file)
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net

    def unescape(name):
        return name.replace("\\", "")

    clean = {unescape(name): value for name, value in components.items()}
    problems = []
    types = Counter()
    used_types = Counter()
    clusters = set()
    for name in used:
        if name not in {listed_name for _, listed_name, _ in listed}:
            problems.append(f"{name} is used but not listed as a spare")
    for cluster, name, cell in listed:
        clusters.add(cluster)
        if name not in clean:
            problems.append(f"{name} is missing")
            continue
        master, status = clean[name]
        types[master] += 1
        if master != cell:
            problems.append(f"{name} is {master}, listed as {cell}")
        if status not in ("PLACED", "FIXED"):
            problems.append(f"{name} is {status}")
        tie_net = f"spare_{cluster}_tie_lo"
        drivers = [inst for inst, pin in nets.get(tie_net, []) if pin == "L"]
        if len(drivers) != 1 or not clean.get(drivers[0], ("",))[0].startswith("TIELO"):
            problems.append(f"{tie_net} has no single tie-low driver")
        pins = [(inst, pin) for (inst, pin) in net_of if inst == name]
        if not pins:
            problems.append(f"{name} has no connected pin")
        if name in used:
            used_cluster, used_cell, output_net = used[name]
            used_types[master] += 1
            if used_cluster != cluster or used_cell != cell:
                problems.append(f"{name} is used as {used_cell} of cluster {used_cluster}, listed as {cell} of {cluster}")
            outputs = [(inst, pin) for inst, pin in pins if pin in ("Y", "QN", "Q")]
            if len(outputs) != 1 or net_of[outputs[0]] != output_net:
                problems.append(f"{name} does not drive {output_net}")
            elif len(nets[output_net]) < 2:
                problems.append(f"{name} drives {output_net}, which has no load")
            inputs = [pin for inst, pin in pins if pin not in ("Y", "QN", "Q")]
            expected = {"NAND2x1": 2, "NOR2x1": 2, "INVx2": 1, "AOI21x1": 3, "OAI21x1": 3,
                        "AND2x2": 2, "OR2x2": 2}
            stem = cell.split("_ASAP7")[0]
            if stem not in expected:
                problems.append(f"{name} is a {stem}, which the ECO may not use")
            elif len(inputs) != expected[stem]:
                problems.append(f"{name} has {len(inputs)} connected inputs, {expected[stem]} expected")
            continue
        for inst, pin in pins:
            net = net_of[(inst, pin)]
            if pin in ("Y", "QN", "Q"):
                loads = [p for p in nets[net] if p != (inst, pin)]
                if loads:
                    problems.append(f"{name}/{pin} drives {len(loads)} pins on {net}")
            elif pin == "CLK":
                if net.startswith("spare_") or "tie" in net:
                    problems.append(f"{name}/CLK is on {net}, not on the clock tree")
            elif net != tie_net:
                problems.append(f"{name}/{pin} is on {net}, not on {tie_net}")
        inputs = [pin for inst, pin in pins if pin not in ("Y", "QN", "Q")]
        expected = {"NAND2x1": 2, "NOR2x1": 2, "INVx2": 1, "AOI21x1": 3, "OAI21x1": 3,
                    "AND2x2": 2, "OR2x2": 2, "DFFHQNx1": 2}
        stem = cell.split("_ASAP7")[0]
        if stem in expected and len(inputs) != expected[stem]:
            problems.append(f"{name} has {len(inputs)} connected inputs, {expected[stem]} expected")

    print(f"check_spares: {len(listed)} spares listed in {len(clusters)} clusters, {len(used)} used")
    print(f"  {'listed':>6} {'used':>6} {'left':>6}  cell")
    for master, count in sorted(types.items()):
        print(f"  {count:6d} {used_types[master]:6d} {count - used_types[master]:6d}  {master}")
    for problem in problems[:20]:
        print(f"  fault: {problem}")
    if problems:
        print(f"check_spares: FAIL, {len(problems)} faults")
        return 1
    if used:
        print(f"check_spares: PASS, every spare is placed as listed, {len(used)} drive the nets that the ECO lists, "
              f"and the other {len(listed) - len(used)} have their inputs tied low and their output open")
    else:
        print(f"check_spares: PASS, every spare is placed as listed, its inputs tied low and its output open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
