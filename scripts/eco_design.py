#!/usr/bin/env python3
"""ECO design description"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description="Point a design description at the patched copy of its sources")
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("source", help="folder of the patched copy, relative to the project's root")
    parser.add_argument("output", help="design.json to write")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="set a clock's period and target, as for a speed grade")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Move every source path into the copy
    def moved(path):
        moved_path = os.path.join(args.source, path)
        if not os.path.exists(moved_path):
            raise SystemExit(f"eco design: {moved_path} is missing from the patched copy")
        return moved_path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])

    # Set the clock periods of a speed grade
    for setting in args.period:
        port, _, value = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not value:
            raise SystemExit(f"eco design: --period {setting} names no single clock port")
        clocks[0]["period_ns"] = float(value)
        clocks[0]["target_ns"] = float(value)

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco design: {len(design['files'])} RTL and {len(design['bench']['files'])} testbench files in {args.output}")


if __name__ == "__main__":
    main()
