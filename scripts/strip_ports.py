#!/usr/bin/env python3
"""Remove output ports from the top module of a gate netlist."""

import argparse
import re
import sys


def strip_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"{top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]

    # Turn each declaration into a wire, so the logic behind it stays
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    try:
        text = strip_ports(text, args.top, args.port)
    except ValueError as error:
        print(f"strip_ports: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as target:
        target.write(text)
    print(f"strip_ports: removed {', '.join(args.port)} from {args.top} into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
