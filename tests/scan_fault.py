#!/usr/bin/env python3
# Scan chain faults in a netlist copy

import argparse
import re
import sys


def read_chains(path):
    chains = {}
    rows = []
    with open(path) as source:
        rows.append(source.readline())
        for line in source:
            chain, _, position, instance = line.rstrip("\n").split("\t")
            chains[(int(chain), int(position))] = instance
            rows.append(line)
    return chains, rows


def verilog_name(instance):
    plain = instance.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def find_scan_input(text, name):
    # Locate the SI connection inside the instance statement
    start = text.find(f" {name} (")
    if start < 0:
        start = text.find(f" {name}(")
    if start < 0:
        sys.exit(f"scan_fault: instance {name.strip()} not found")
    end = text.find(");", start)
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end + 2)
    if not match:
        sys.exit(f"scan_fault: instance {name.strip()} has no SI pin")
    return match


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with the scan faults of a case file.")
    parser.add_argument("netlist")
    parser.add_argument("case", help="lines of 'swap CHAIN POSITION CHAIN POSITION', 'break CHAIN POSITION' "
                                     "or 'order CHAIN POSITION CHAIN POSITION'")
    parser.add_argument("output", help="netlist copy")
    parser.add_argument("--chains", default="build/flow/scan_chains.tsv")
    parser.add_argument("--chains-output", required=True, help="chain list copy")
    args = parser.parse_args()

    chains, rows = read_chains(args.chains)
    row_of = {link: number for number, link in enumerate(chains, start=1)}
    text = open(args.netlist).read()
    edits = []
    with open(args.case) as case:
        for line in case:
            words = line.split("#")[0].split()
            if not words:
                continue
            links = [(int(words[i]), int(words[i + 1])) for i in range(1, len(words), 2)]
            names = [verilog_name(chains[link]) for link in links]
            matches = [find_scan_input(text, name) for name in names]

            # Exchange two flops in the chain list only
            if words[0] == "order" and len(links) == 2:
                first, second = row_of[links[0]], row_of[links[1]]
                rows[first] = rows[first].rsplit("\t", 1)[0] + "\t" + chains[links[1]] + "\n"
                rows[second] = rows[second].rsplit("\t", 1)[0] + "\t" + chains[links[0]] + "\n"

            # Exchange the scan inputs of two flops
            elif words[0] == "swap" and len(links) == 2:
                edits.append((matches[0].span(1), matches[1].group(1)))
                edits.append((matches[1].span(1), matches[0].group(1)))

            # Leave one scan input open
            elif words[0] == "break" and len(links) == 1:
                edits.append((matches[0].span(1), ""))
            else:
                sys.exit(f"scan_fault: cannot read '{line.strip()}'")
            for link, name in zip(links, names):
                print(f"scan_fault: {words[0]} chain {link[0]} position {link[1]} ({name.strip()})")

    for (begin, end), replacement in sorted(edits, reverse=True):
        text = text[:begin] + replacement + text[end:]
    with open(args.output, "w") as output:
        output.write(text)
    with open(args.chains_output, "w") as output:
        output.writelines(rows)
    print(f"scan_fault: wrote {args.output} and {args.chains_output}")


if __name__ == "__main__":
    main()
