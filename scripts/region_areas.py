#!/usr/bin/env python3
"""Cell area against free rows by region."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Layout, read_lef  # noqa: E402


def read_plan(settings):
    """Region plan and library files from the flow's settings."""
    names = ["region_plan", "tech_lef", "cell_lefs", "macro_lefs"]
    script = "proc set_thread_count {args} {}\n"
    script += f"source {{{settings}}}\n"
    script += "if {![info exists region_plan]} { error \"the settings hold no region_plan\" }\n"
    for name in names:
        script += f"puts \"{name}\\t[set {name}]\"\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"region areas: cannot read {settings}: {result.stderr.strip()}")
    values = dict(line.partition("\t")[::2] for line in result.stdout.splitlines())
    words = tcl_words(values["region_plan"])
    if len(words) % 3:
        raise SystemExit("region areas: region_plan is not a list of name, boxes and units")
    regions = []
    for index in range(0, len(words), 3):
        numbers = [float(value) for value in words[index + 1].split()]
        if not numbers or len(numbers) % 4:
            raise SystemExit(f"region areas: region {words[index]} has no whole boxes")
        boxes = [tuple(numbers[k:k + 4]) for k in range(0, len(numbers), 4)]
        regions.append((words[index], boxes, words[index + 2].split()))
    lefs = [values["tech_lef"]] + values["cell_lefs"].split() + values["macro_lefs"].split()
    return regions, lefs


def tcl_words(text):
    """Split a flat Tcl list whose elements may be braced."""
    words = []
    for match in re.finditer(r"\{([^{}]*)\}|(\S+)", text):
        words.append(match.group(1) if match.group(1) is not None else match.group(2))
    return words


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def inside(point, boxes):
    return any(box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3] for box in boxes)


def unit_of(name):
    head = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]
    return head if head.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="layout at global placement")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    regions, lefs = read_plan(args.settings)
    masters, vias, sites = {}, {}, {}
    for lef in lefs:
        read_lef(lef, masters, vias, sites)
    print(f"reading {args.def_file}", flush=True)
    layout = Layout(args.def_file)
    dbu = float(layout.dbu)
    die_x = [x / dbu for x, _ in layout.die]
    die_y = [y / dbu for _, y in layout.die]
    die_area = (max(die_x) - min(die_x)) * (max(die_y) - min(die_y))

    # Rows, macros and cells in microns
    rows = []
    for _, site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        width, height = sites[site]
        rows.append((x / dbu, y / dbu, x / dbu + count_x * max(step_x / dbu, width), y / dbu + count_y * height))
    macros = []
    cells = []
    unknown = set()
    for name, component in layout.components.items():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        if component["location"] is None:
            raise SystemExit(f"region areas: {name} is not placed")
        width, height = master["size"]
        x, y = component["location"][0] / dbu, component["location"][1] / dbu
        box = (x, y, x + width, y + height)
        if master["class"].startswith("BLOCK"):
            macros.append(box)
        else:
            cells.append((name, box, width * height))
    if unknown:
        raise SystemExit(f"region areas: {len(unknown)} cell types without a LEF, such as {sorted(unknown)[0]}")

    unit_total = {}
    for name, _, area in cells:
        unit_total[unit_of(name)] = unit_total.get(unit_of(name), 0.0) + area

    # One line a region
    print(f"die {die_area:.1f} um2, {len(cells)} cells of {sum(a for _, _, a in cells):.1f} um2, {len(macros)} macros")
    print("region   area um2  share  macros um2  free rows um2  cells in it um2  density  its units um2  of them in it")
    claimed = set()
    for name, boxes, units in regions:
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        macro_area = sum(overlap(m, b) for m in macros for b in boxes)
        free = sum(overlap(r, b) for r in rows for b in boxes)
        here = [(cell, box, a) for cell, box, a in cells if inside(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), boxes)]
        here_area = sum(a for _, _, a in here)
        own = sum(unit_total.get(unit, 0.0) for unit in units)
        own_here = sum(a for cell, _, a in here if unit_of(cell) in units)
        claimed.update(units)
        print(f"{name:8s} {area:9.1f}  {100 * area / die_area:4.1f}%  {macro_area:10.1f}  {free:13.1f}  "
              f"{here_area:15.1f}  {100 * here_area / free if free else 0:6.1f}%  {own:13.1f}  "
              f"{100 * own_here / own if own else 0:5.1f}%")
    covered = sum((b[2] - b[0]) * (b[3] - b[1]) for _, boxes, _ in regions for b in boxes)
    if abs(covered - die_area) > 1.0:
        print(f"regions cover {covered:.1f} of {die_area:.1f} um2")

    # Each unit's share by region
    print("unit             area um2  " + "  ".join(f"{name:>8s}" for name, _, _ in regions))
    for unit in sorted(unit_total, key=lambda u: -unit_total[u]):
        shares = []
        for _, boxes, _ in regions:
            part = sum(a for cell, box, a in cells
                       if unit_of(cell) == unit and inside(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), boxes))
            shares.append(f"{100 * part / unit_total[unit]:7.1f}%")
        print(f"{unit:16s} {unit_total[unit]:8.1f}  " + "  ".join(shares))
    return 0


if __name__ == "__main__":
    sys.exit(main())
