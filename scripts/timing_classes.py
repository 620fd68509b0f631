#!/usr/bin/env python3
"""Setup endpoints by class, from sign-off's timing table

Reads the slack rows of sign-off's timing table (timing/MODE/CORNER/sta.tsv)
and sorts each setup endpoint into one class: a port group (the path starts
or ends at a port of that prefix), the ring node's saturating counters, the
header checksum, the claim loop, or the rest. For each class it prints the
endpoints that miss, their total negative slack and the worst paths, and
for each port group the worst slack even where nothing misses, since port
paths are watched as the period shrinks.

A row that it cannot read, or a table without setup rows, is an error.
"""

import argparse
import re
import sys

PORT_PREFIXES = ["rx_", "tx_", "wr_", "fill_", "db_", "dma_", "cq_", "ring_in_", "ring_out_", "scan_"]
CLASSES = ["port " + prefix for prefix in PORT_PREFIXES] + [
    "ring node counters", "header checksum", "claim loop", "rest"]

COUNTER = re.compile(r"^u_ring_node\.g_counter\[\d+\]\.count\[\d+\]")
CHECKSUM_END = re.compile(r"^(u_ah_cache\.fill_sum\[\d+\]|u_hdr_build\.g_slot\[\d+\]\.data\[(22[4-9]|23\d)\])")
CHECKSUM_START = re.compile(r"^u_ah_cache\.(job_entry_sum|fill_sum)\[\d+\]")
CLAIM = re.compile(r"^u_claim\.")


def port_name(pin):
    """The port's name, or None for an instance pin"""
    if "/" in pin or "." in pin.split("[")[0]:
        return None
    return pin


def classify(start, end):
    for pin in (start, end):
        port = port_name(pin)
        if port is not None:
            for prefix in PORT_PREFIXES:
                if port.startswith(prefix):
                    return "port " + prefix
            return "rest"
    if COUNTER.match(end):
        return "ring node counters"
    if CHECKSUM_END.match(end) or CHECKSUM_START.match(start):
        return "header checksum"
    if CLAIM.match(start) and CLAIM.match(end):
        return "claim loop"
    return "rest"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sta", help="sign-off's timing table of one mode and corner")
    parser.add_argument("--paths", type=int, default=3, help="worst paths to print for each class")
    args = parser.parse_args()

    rows = []
    with open(args.sta) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"timing classes: line {number} of {args.sta} has {len(fields)} fields, not 7")
            side, check, _, slack, end, start = fields[1:]
            if side != "max" or check != "setup":
                continue
            try:
                value = float(slack) * 1000.0
            except ValueError:
                sys.exit(f"timing classes: line {number} of {args.sta}: slack '{slack}' is not a number")
            rows.append((value, start, end))
    if not rows:
        sys.exit(f"timing classes: {args.sta} has no setup slack rows")

    by_class = {name: [] for name in CLASSES}
    for value, start, end in rows:
        by_class[classify(start, end)].append((value, start, end))

    failing = sum(1 for value, _, _ in rows if value < 0)
    print(f"setup endpoints: {len(rows)}, failing: {failing}, "
          f"total negative slack {sum(v for v, _, _ in rows if v < 0):.1f} ps")
    print()
    print(f"{'class':<20} {'endpoints':>9} {'failing':>8} {'TNS (ps)':>10} {'worst (ps)':>11}")
    for name in CLASSES:
        entries = sorted(by_class[name])
        if not entries:
            continue
        misses = [v for v, _, _ in entries if v < 0]
        print(f"{name:<20} {len(entries):>9} {len(misses):>8} {sum(misses):>10.1f} {entries[0][0]:>11.1f}")
    for name in CLASSES:
        entries = sorted(by_class[name])
        if not entries:
            continue
        print()
        print(f"{name}: worst paths")
        for value, start, end in entries[:args.paths]:
            print(f"  {value:8.1f} ps  {start}  ->  {end}")


if __name__ == "__main__":
    main()
