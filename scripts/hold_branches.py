#!/usr/bin/env python3
"""Hold buffers in front of macro inputs, on a branch or on a shared stem."""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Layout  # noqa: E402

REPEATER_PREFIXES = ("BUF", "HB")
OUTPUTS = ("Y",)
INPUTS = ("A",)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--macro", action="append", required=True, metavar="PATTERN",
                        help="macro instances whose inputs are traced, such as '*u_ah_entry*'")
    parser.add_argument("--pins", default="wd_in*", help="macro input pins traced")
    parser.add_argument("--hold-prefix", default="hold", help="name prefix of hold buffers")
    args = parser.parse_args()

    print(f"reading {args.def_file}", flush=True)
    layout = Layout(args.def_file)
    master = {name: item["master"] for name, item in layout.components.items()}
    driver_net = {}
    loads = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if pin in OUTPUTS or pin in ("QN", "Q"):
                driver_net[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of_input = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            net_of_input[(instance, pin)] = net

    def is_repeater(instance):
        return master.get(instance, "").startswith(REPEATER_PREFIXES)

    def cone(instance, seen):
        # Loads reached through repeaters from a repeater's output
        reached = []
        net = driver_net.get((instance, "Y"))
        for load, pin in loads.get(net, []) if net else []:
            if is_repeater(load) and pin in INPUTS and load not in seen:
                seen.add(load)
                reached += cone(load, seen)
            else:
                reached.append((load, pin))
        return reached

    macros = [name for name in layout.components
              if any(fnmatch.fnmatch(name.replace("\\", ""), pattern) for pattern in args.macro)]
    if not macros:
        raise SystemExit(f"hold branches: no instance matches {' '.join(args.macro)}")

    # Walk back from each macro pin through repeaters
    driver_of = {net: (instance, pin) for (instance, pin), net in driver_net.items()}
    hold_buffers = set()
    traced = 0
    for macro in sorted(macros):
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance != macro or not fnmatch.fnmatch(pin, args.pins):
                    continue
                traced += 1
                current = net
                for _ in range(64):
                    source = driver_of.get(current)
                    if source is None or not is_repeater(source[0]):
                        break
                    if source[0].startswith(args.hold_prefix):
                        hold_buffers.add(source[0])
                    current = net_of_input.get((source[0], "A"))
    if traced == 0:
        raise SystemExit(f"hold branches: no pin {args.pins} on {' '.join(macros)}")

    # Sort the hold buffers by what else they drive
    branch = []
    stem = []
    for buffer in sorted(hold_buffers):
        reached = cone(buffer, {buffer})
        others = [(load, pin) for load, pin in reached if load not in macros]
        (stem if others else branch).append((buffer, others))
    print(f"hold branches: {traced} pins {args.pins} on {len(macros)} macros, {len(hold_buffers)} hold buffers "
          f"in front of them, {len(branch)} on branches to macros alone, {len(stem)} on stems shared with other loads")
    for buffer, others in stem[:20]:
        print(f"    stem {buffer} {master[buffer]} also reaches {len(others)} loads, such as {others[0][0]}/{others[0][1]}")


if __name__ == "__main__":
    main()
