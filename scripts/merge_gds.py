#!/usr/bin/env python3
"""Merge a routed DEF and its cell layouts into GDS."""

import argparse
import fnmatch
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--gds", action="append", required=True, help="GDS file of a cell library")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="pattern of cells that may stay without a layout (abstract macros)")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def main():
    args = parse_args()

    # Read the layer map from the technology
    # The LEF files are given by full path, because the technology's own
    # paths count from the DEF's folder, and a missing technology LEF drops
    # every via with only a warning.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    # Keep cells as empty references for the library layouts to fill
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.dbu = tech.dbu
    print(f"merge_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"merge_gds: expected one top cell, found {len(top_cells)}")
    top = top_cells[0]
    print(f"merge_gds: top cell {top.name}, {top.child_instances()} instances")

    for gds in args.gds:
        print(f"merge_gds: merging {gds}")
        layout.read(gds)

    # Check that every placed cell has a layout
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
                empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, first {sorted(empty)[:10]}")

    # Drop library cells that the design does not use
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    if len(layout.top_cells()) != 1:
        sys.exit(f"merge_gds: {len(layout.top_cells())} top cells after pruning")

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} ({layout.cells()} cells, top {top.name})")


if __name__ == "__main__":
    main()
