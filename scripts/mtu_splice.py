#!/usr/bin/env python3
"""Splice the routed nets of a metal-only ECO into the grade's DEF"""

import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*- (\S+)\s")


def net_entries(lines):
    """Yield (name, first line, last line) of each entry in the NETS section"""
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            return
        if not inside:
            continue
        match = ENTRY_START.match(line)
        if match and start is None:
            start = number
            name = match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            yield name, start, number
            start = None
    raise SystemExit("splice: no END NETS")


def read_change(path):
    kinds = {}
    taps = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("new", "rerouted") and len(fields) == 2:
                kinds[fields[1]] = fields[0]
            elif fields[0] == "tapped" and len(fields) == 4:
                kinds[fields[1]] = "tapped"
                taps.setdefault(fields[1], []).append((fields[2], fields[3]))
            else:
                raise SystemExit(f"splice: cannot read change line: {line.strip()}")
    return kinds, taps


def routing(text, name):
    """The routing statements of one entry, without the closing semicolon"""
    position = text.find("+ ROUTED")
    if position < 0:
        raise SystemExit(f"splice: net {name} has no routing in the routed change")
    body = text[position + len("+ ROUTED"):].rstrip()
    if not body.endswith(";"):
        raise SystemExit(f"splice: net {name} does not end with a semicolon")
    return body[:-1].rstrip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the grade's routed layout")
    parser.add_argument("routed", help="DEF of the session that routed the change")
    parser.add_argument("change", help="nets of the change, as the ECO stage wrote them")
    parser.add_argument("output", help="DEF to write")
    args = parser.parse_args()

    kinds, taps = read_change(args.change)
    with open(args.routed) as handle:
        routed_lines = handle.readlines()
    routed = {}
    for name, first, last in net_entries(routed_lines):
        if name in kinds:
            routed[name] = "".join(routed_lines[first:last + 1])
    missing = sorted(set(kinds) - set(routed))
    if missing:
        raise SystemExit(f"splice: nets missing from the routed change: {' '.join(missing)}")

    with open(args.base) as handle:
        base_lines = handle.readlines()
    output = []
    seen = set()
    cursor = 0
    for name, first, last in net_entries(base_lines):
        if name not in kinds:
            continue
        output.extend(base_lines[cursor:first])
        cursor = last + 1
        seen.add(name)
        kind = kinds[name]
        if kind == "new":
            raise SystemExit(f"splice: new net {name} is already in the base layout")
        if kind == "rerouted":
            output.append(routed[name])
            print(f"splice: {name} rerouted")
            continue

        # Add the new pins and the branch to the present wiring
        entry = "".join(base_lines[first:last + 1])
        pins = "".join(f" ( {instance} {pin} )" for instance, pin in taps[name])
        marker = " + USE SIGNAL"
        if marker not in entry:
            raise SystemExit(f"splice: tapped net {name} has no USE SIGNAL")
        entry = entry.replace(marker, pins + marker, 1)
        entry = entry.rstrip()
        if not entry.endswith(";"):
            raise SystemExit(f"splice: tapped net {name} does not end with a semicolon")
        branch = routing(routed[name], name)
        entry = entry[:-1].rstrip() + "\n      NEW" + branch + " ;\n"
        output.append(entry)
        print(f"splice: {name} keeps its wiring and gains a branch to{pins}")

    # Add the new nets at the end of the section
    end = next(number for number, line in enumerate(base_lines) if line.startswith("END NETS"))
    output.extend(base_lines[cursor:end])
    added = 0
    for name, kind in kinds.items():
        if kind == "new":
            output.append(routed[name])
            added += 1
            print(f"splice: {name} added")
    output.extend(base_lines[end:])
    absent = sorted(name for name, kind in kinds.items() if kind != "new" and name not in seen)
    if absent:
        raise SystemExit(f"splice: nets missing from the base layout: {' '.join(absent)}")

    # Count the new nets in the section header
    for number, line in enumerate(output):
        match = re.match(r"^NETS (\d+) ;", line)
        if match:
            output[number] = f"NETS {int(match.group(1)) + added} ;\n"
            break
    else:
        raise SystemExit("splice: no NETS header")

    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"splice: {len(kinds)} nets of the change in {args.output}, {added} of them new")
    return 0


if __name__ == "__main__":
    sys.exit(main())
