#!/usr/bin/env python3
"""Check the LEF abstract against the die outline of the layout."""

import argparse
import os
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same layout")
    parser.add_argument("--layers", nargs="+", required=True,
                        help="layers whose obstructions must cover the whole outline")
    parser.add_argument("--outline", choices=("L", "rect"), default=os.environ.get("OUTLINE", "L"),
                        help="outline that the layout must have, by default the OUTLINE of the environment")
    return parser.parse_args()


class CheckError(Exception):
    pass


def read_def(path):
    """Return the database units, the die outline and the pin shapes of a DEF."""
    units = None
    outline = None
    pins = {}
    pin_text = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                points = [db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
                if len(points) == 2:
                    outline = db.Polygon(db.Box(points[0], points[1]))
                else:
                    outline = db.Polygon(points)
            elif words[0] == "PINS":
                in_pins = True
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif in_pins:
                pin_text.append(line)
    if units is None or outline is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA line")
    if not in_pins:
        raise CheckError(f"{path} has no PINS section")

    # Place each port's shapes
    orientations = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                    "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135}
    for statement in " ".join(pin_text).split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise CheckError(f"unparsed pin statement in {path}: {statement.strip()[:80]}")
        name = tokens[1]
        ports = []
        shapes = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "PORT":
                if shapes:
                    ports.append(shapes)
                shapes = []
            elif token == "LAYER":
                layer = tokens[index + 1]
                values = [int(value) for value in tokens[index + 2:index + 6]]
                shapes.append([layer, db.Box(*values), None])
                index += 5
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y = int(tokens[index + 1]), int(tokens[index + 2])
                orientation = tokens[index + 3]
                if orientation not in orientations:
                    raise CheckError(f"pin {name} has orientation {orientation}")
                for shape in shapes:
                    if shape[2] is None:
                        shape[2] = db.Trans(db.Vector(x, y)) * orientations[orientation]
                index += 3
            index += 1
        if shapes:
            ports.append(shapes)
        placed = []
        for port in ports:
            for layer, box, trans in port:
                if trans is None:
                    raise CheckError(f"pin {name} has a shape without placement")
                placed.append((layer, trans * box))
        pins[name] = placed
    return units, outline, pins


def read_lef(path):
    """Return the size, the pin shapes and the obstructions of a LEF macro."""
    size = None
    units = None
    pins = {}
    obstructions = {}
    section = None
    pin_name = None
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "DATABASE" and words[1] == "MICRONS":
                units = int(words[2])
            elif keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and section is None:
                section = "pin"
                pin_name = words[1]
                pins[pin_name] = []
            elif keyword == "OBS" and section is None:
                section = "obs"
            elif keyword == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
            elif keyword == "RECT" and section in ("pin", "obs"):
                if layer is None or len(words) != 5:
                    raise CheckError(f"{path}:{number}: unparsed rectangle: {line.strip()}")
                values = [float(value) for value in words[1:]]
                if section == "pin":
                    pins[pin_name].append((layer, values))
                else:
                    obstructions.setdefault(layer, []).append(values)
            elif keyword == "END" and section == "pin" and words[1:2] == [pin_name]:
                section = None
                layer = None
            elif keyword == "END" and section == "obs" and len(words) == 1:
                section = None
                layer = None
            elif section == "obs":
                raise CheckError(f"{path}:{number}: unparsed obstruction line: {line.strip()}")
    if size is None:
        raise CheckError(f"{path} has no SIZE")
    if units is None:
        raise CheckError(f"{path} has no DATABASE MICRONS")
    return units, size, pins, obstructions


def to_box(values, units):
    return db.Box(*[round(value * units) for value in values])


def main():
    args = parse_args()
    try:
        def_units, outline, def_pins = read_def(args.def_file)
        lef_units, size, lef_pins, obstructions = read_lef(args.lef)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"abstract: cannot check, {error}")
        print("abstract: FAIL")
        return 1
    if def_units != lef_units:
        print(f"abstract: cannot check, DEF units {def_units} and LEF units {lef_units} differ")
        print("abstract: FAIL")
        return 1
    units = def_units
    faults = 0

    # Compare the size with the die
    die = outline.bbox()
    notch = db.Region(die) - db.Region(outline)
    print(f"abstract: die {die.width() / units:.3f} x {die.height() / units:.3f} um, "
          f"notch {notch.area() / units ** 2:.1f} um2 in {notch.count()} rectangles")
    if (round(size[0] * units), round(size[1] * units)) != (die.width(), die.height()) or die.p1 != db.Point(0, 0):
        print(f"size: {size[0]} x {size[1]} um does not match the die, FAIL")
        faults += 1

    # Hold the die to its outline
    corners = outline.num_points_hull()
    expected = 4 if args.outline == "rect" else 6
    shape = "a plain rectangle" if args.outline == "rect" else "an L"
    if corners == expected and outline.is_box() == (args.outline == "rect"):
        print(f"outline: {corners} corners, {shape}")
    else:
        print(f"outline: {corners} corners, not {shape}, FAIL")
        faults += 1

    # Keep the notch free on every layer
    for layer in sorted(obstructions):
        region = db.Region()
        for values in obstructions[layer]:
            region.insert(to_box(values, units))
        region.merge()
        inside = region & notch
        outside = region - db.Region(die)
        if not inside.is_empty():
            box = inside.bbox()
            print(f"notch: {layer} obstructs {inside.area() / units ** 2:.3f} um2 of the notch, "
                  f"within ({box.left / units:.3f} {box.bottom / units:.3f}) "
                  f"({box.right / units:.3f} {box.top / units:.3f}), FAIL")
            faults += 1
        if not outside.is_empty():
            print(f"notch: {layer} obstructs {outside.area() / units ** 2:.3f} um2 outside the die, FAIL")
            faults += 1

    # Leave the layers above the covered ones free for the chip
    levels = [int(match.group(1)) for match in map(re.compile(r"M(\d+)$").match, args.layers) if match]
    top = max(levels, default=0)
    above = []
    for layer in sorted(obstructions):
        match = re.fullmatch(r"([MV])(\d+)", layer)
        if match is None or int(match.group(2)) >= top + (match.group(1) == "M"):
            above.append(layer)
    if above:
        print(f"free: {', '.join(above)} obstructed above M{top}, FAIL")
        faults += 1
    else:
        print(f"free: no obstruction above M{top}")

    # Cover the outline on each routing layer
    for layer in args.layers:
        region = db.Region()
        for values in obstructions.get(layer, []):
            region.insert(to_box(values, units))
        open_area = db.Region(outline) - region
        if open_area.is_empty():
            print(f"cover: {layer} covers the outline")
        else:
            box = open_area.bbox()
            print(f"cover: {layer} leaves {open_area.area() / units ** 2:.3f} um2 of the outline open, "
                  f"within ({box.left / units:.3f} {box.bottom / units:.3f}) "
                  f"({box.right / units:.3f} {box.top / units:.3f}), FAIL")
            faults += 1

    # Keep every pin of the layout, with its shapes
    notch_edges = db.Region(outline).edges() & notch.edges()
    on_notch = 0
    for name, shapes in sorted(def_pins.items()):
        if name not in lef_pins:
            print(f"pins: {name} is missing, FAIL")
            faults += 1
            continue
        for layer, box in shapes:
            written = db.Region()
            for lef_layer, values in lef_pins[name]:
                if lef_layer == layer:
                    written.insert(to_box(values, units))
            if not (db.Region(box) - written).is_empty():
                print(f"pins: {name} lost part of its {layer} shape at {box}, FAIL")
                faults += 1
        if any(not notch_edges.interacting(db.Region(box)).is_empty() for _, box in shapes):
            on_notch += 1
    extra = sorted(set(lef_pins) - set(def_pins))
    if extra:
        print(f"pins: {len(extra)} pins that the layout lacks, first {extra[0]}, FAIL")
        faults += 1
    print(f"pins: {len(lef_pins)} written, {len(def_pins)} in the layout, {on_notch} on the notch edges")
    if def_pins and on_notch == 0 and not notch.is_empty():
        print("pins: none on the notch edges, FAIL")
        faults += 1

    print("abstract: PASS" if faults == 0 else f"abstract: FAIL, {faults} faults")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
