#!/usr/bin/env python3
"""Draw the floorplan of a routed DEF without its routing."""

import argparse
import fnmatch
import re
import functools
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Port groups by interface, in match order, with their label and colour
PIN_GROUPS = [
    ("clk, rst_n, ring_clk, ring_rst_n", ["clk", "rst_n", "ring_clk", "ring_rst_n"], 0xd62728),
    ("wr_, fill_", ["wr_*", "fill_*"], 0x1f5fb4),
    ("db_", ["db_*"], 0x1f5fb4),
    ("dma_", ["dma_*"], 0x1f5fb4),
    ("cq_ completions", ["cq_*"], 0xd96500),
    ("scan_", ["scan_*"], 0x555555),
    ("ring_in_, ring_out_", ["ring_in_*", "ring_out_*"], 0x8a3fb8),
    ("tx_ stream", ["tx_*"], 0x1e8c2e),
    ("rx_ stream", ["rx_*"], 0x0b8794),
]

PHYSICAL_CELLS = ["FILLER*", "DECAP*", "TAPCELL*"]

ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135}

INK = 0x1a1a1a
MARK = 0xd62728
HOT = 0xff8c00


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cell and macro sizes")
    parser.add_argument("--out", required=True, help="PNG file to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--mark", help="instance pattern to draw in red, such as spare_*, or @FILE for the "
                        "instances in the second column of a list such as an ECO's spares_used.tsv")
    parser.add_argument("--mark-label", default="spare cells", help="label of the marked instances")
    parser.add_argument("--hot", help="congestion report of the global router, whose gcells are drawn in orange")
    return parser.parse_args()


def read_lef_sizes(paths):
    """Return the size in microns and the class of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = [None, None, "CORE"]
                elif name and words[0] == "SIZE":
                    sizes[name][0:2] = [float(words[1]), float(words[3])]
                elif name and words[0] == "CLASS":
                    sizes[name][2] = words[1]
                elif name and words[0] == "END" and words[1:2] == [name]:
                    name = None
    return sizes


def def_statements(stream, section):
    """Yield the tokens of each statement in one DEF section."""
    tokens = []
    for line in stream:
        words = line.split()
        if words[:2] == ["END", section]:
            return
        tokens.extend(words)
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    raise ValueError(f"section {section} has no end")


def read_def(path):
    """Return the units, outline, placed components and pin shapes of a DEF."""
    units = None
    outline = None
    components = []
    pins = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(word) for word in words if word.lstrip("-").isdigit()]
                points = [db.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
                outline = db.Polygon(db.Box(*points)) if len(points) == 2 else db.Polygon(points)
            elif words[0] == "COMPONENTS":
                for tokens in def_statements(stream, "COMPONENTS"):
                    status = next((word for word in ("PLACED", "FIXED") if word in tokens), None)
                    if status:
                        index = tokens.index(status)
                        x, y = int(tokens[index + 2]), int(tokens[index + 3])
                        components.append((tokens[1], tokens[2], x, y, tokens[index + 5]))
            elif words[0] == "PINS":
                for tokens in def_statements(stream, "PINS"):
                    status = next((word for word in ("PLACED", "FIXED") if word in tokens), None)
                    if "LAYER" not in tokens or not status:
                        continue
                    layer_index = tokens.index("LAYER")
                    box = db.Box(*[int(tokens[layer_index + i]) for i in (3, 4, 7, 8)])
                    index = tokens.index(status)
                    x, y = int(tokens[index + 2]), int(tokens[index + 3])
                    trans = db.Trans(db.Vector(x, y)) * ORIENTATIONS[tokens[index + 5]]
                    pins.append((tokens[1], trans * box))
    if units is None or outline is None:
        raise ValueError(f"{path} has no UNITS or DIEAREA")
    return units, outline, components, pins


def short_name(instance):
    """Name a macro by its wrapper (u_ah_tag for u_ah_cache.u_ah_tag.u_macro)."""
    parts = instance.replace("/", ".").split(".")
    return parts[-2] if len(parts) > 1 else parts[0]


def ordered_box(x1, y1, x2, y2):
    return db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


@functools.lru_cache(maxsize=None)
def render_text(text, large):
    """Render text in the viewer's bitmap font and return the pixels it sets."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("text")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 600000, 50000))
    cell.shapes(layout.layer(2, 0)).insert(db.Text(text, db.Trans(db.Vector(10000, 20000))))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    node = lay.LayerPropertiesNode()
    node.source = "2/0@1"
    node.frame_color = 0x000000
    view.insert_layer(view.end_layers(), node)
    # A resolution of 0.5 selects the font of twice the size
    pixels = view.get_pixels_with_options(600, 50, 0, 1, 0.5 if large else 1.0, db.DBox(0, 0, 600, 50))
    return {(x, y) for y in range(pixels.height()) for x in range(pixels.width())
            if pixels.pixel(x, y) & 0xffffff != 0xffffff}


def text_pixels(text, large):
    """Return the ink pixels of text, from its top left corner, and their extent."""
    # Drop the marker that the viewer draws at the text origin
    ink = render_text(text, large) - render_text(" ", large)
    if not ink:
        raise ValueError(f"text {text!r} rendered empty")
    left = min(x for x, _ in ink)
    top = min(y for _, y in ink)
    ink = [(x - left, y - top) for x, y in ink]
    return ink, max(x for x, _ in ink) + 1, max(y for _, y in ink) + 1


def stamp(pixels, text, centre, colour, vertical=False, large=False, room=None):
    """Write text into the picture, centred on a pixel, reading upwards when vertical.

    Text that has room across, in pixels, is written across even where vertical is asked.
    """
    ink, width, height = text_pixels(text, large)
    if vertical and not (room and width + 8 <= room):
        ink = [(y, width - 1 - x) for x, y in ink]
        width, height = height, width
    left = round(centre[0] - width / 2)
    top = round(centre[1] - height / 2)
    for x, y in ink:
        if 0 <= left + x < pixels.width() and 0 <= top + y < pixels.height():
            pixels.set_pixel(left + x, top + y, 0xff000000 | colour)


def with_comment(png, text):
    """Add a text chunk after the PNG header."""
    data = b"Comment\0" + text.encode()
    chunk = struct.pack(">I", len(data)) + b"tEXt" + data + struct.pack(">I", zlib.crc32(b"tEXt" + data))
    header_end = 8 + 25
    return png[:header_end] + chunk + png[header_end:]


def main():
    args = parse_args()
    sizes = read_lef_sizes(args.lef)
    units, outline, components, pins = read_def(args.def_file)
    print(f"floorplan image: {len(components)} components and {len(pins)} pins in {args.def_file}")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("floorplan")
    um = units
    die = outline.bbox()
    notch = db.Region(die) - db.Region(outline)
    notch_box = notch.bbox()
    layer_names = ["notch", "cells", "macros", "outline", "scale", "marked", "hot"] + [group[0] for group in PIN_GROUPS]
    layers = {name: layout.layer(number, 0) for number, name in enumerate(layer_names)}
    labels = []

    # Leave room for the east edge's labels, a third row of south labels
    # and the band above a rectangle
    if notch.is_empty():
        picture_box = db.Box(die.left - 14 * um, die.bottom - 21 * um, die.right + 14 * um, die.top + 14 * um)
    else:
        picture_box = db.Box(die.left - 14 * um, die.bottom - 16 * um, die.right + 4 * um, die.top + 4 * um)
    pixels_per_um = args.width * um / picture_box.width()

    # Draw the outline and the notch
    # A rectangle has no notch, so its notes and scale bar stand in a band
    # above the north edge, which carries no pins.
    top.shapes(layers["outline"]).insert(outline)
    if notch.is_empty():
        note_band = die.top + 8 * um
    else:
        top.shapes(layers["notch"]).insert(notch)
        labels.append(("notch", notch_box.center() + db.Vector(0, 14 * um), INK, False, True, None))
        labels.append(("transport and ICRC block", notch_box.center() + db.Vector(0, 5 * um), INK, False, False, None))

    # Draw the cells, merged, and the macros with their names
    # Fill, decap and tap cells are left out, so the grey shows where logic
    # is placed.
    cells = db.Region()
    marked = db.Region()
    legend = []
    mark_names = None
    if args.mark and args.mark.startswith("@"):
        with open(args.mark[1:]) as handle:
            mark_names = {line.split("\t")[1] for line in handle if line.strip() and not line.startswith("#")}
    macros = 0
    missing = set()
    for instance, master, x, y, orientation in components:
        if master not in sizes or sizes[master][0] is None:
            missing.add(master)
            continue
        width, height, kind = sizes[master]
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * um), y + round(height * um))
        if kind == "BLOCK":
            macros += 1
            top.shapes(layers["macros"]).insert(box)
            labels.append((short_name(instance), box.center(), INK, box.height() > box.width(), False, box.width()))
        elif not any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL_CELLS):
            cells.insert(box)
            if args.mark and (instance in mark_names if mark_names is not None else fnmatch.fnmatch(instance, args.mark)):
                marked.insert(box)
    if missing:
        print(f"floorplan image: no LEF size for {len(missing)} cell types, first {sorted(missing)[0]}")
        return 1
    cells.merge()
    top.shapes(layers["cells"]).insert(cells)

    # Draw the marked instances as clusters, widened so that they show
    if args.mark:
        if marked.is_empty():
            print(f"floorplan image: no instance matches {args.mark}")
            return 1
        clusters = marked.sized(2 * um).merged()
        top.shapes(layers["marked"]).insert(clusters)
        print(f"floorplan image: {args.mark} drawn as {clusters.count()} clusters")
        if notch.is_empty():
            labels.append((f"red: {args.mark_label}", db.Point(die.left + 40 * um, note_band), MARK, False, False, None))
        else:
            legend.append((f"red: {args.mark_label}", MARK))
    print(f"floorplan image: {macros} macros, standard cells merged into {cells.count()} polygons")

    # Draw the router's congested gcells, widened so that they show
    if args.hot:
        hot = db.Region()
        with open(args.hot) as report:
            for line in report:
                match = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
                if match:
                    x0, y0, x1, y1 = (round(float(value) * um) for value in match.groups())
                    hot.insert(db.Box(x0, y0, x1, y1))
        if hot.is_empty():
            print(f"floorplan image: no gcell in {args.hot}")
            return 1
        print(f"floorplan image: {hot.count()} congested gcells from {args.hot}")
        top.shapes(layers["hot"]).insert(hot.sized(um).merged())
        if notch.is_empty():
            labels.append(("orange: gcells over capacity", db.Point(die.left + 40 * um, die.top + 3 * um), HOT, False, False, None))
        else:
            legend.append(("orange: gcells over capacity", HOT))

    # Draw each pin as a bar out of its edge
    spans = {}
    bar_length = 3 * um
    bar_half_width = 120
    for name, box in pins:
        group = next((g for g in PIN_GROUPS if any(fnmatch.fnmatch(name, p) for p in g[1])), None)
        if group is None:
            continue
        centre = box.center()
        outward = None
        for direction in (db.Vector(-1, 0), db.Vector(1, 0), db.Vector(0, -1), db.Vector(0, 1)):
            if not outline.inside(centre + direction * (box.width() + box.height())):
                outward = direction
                break
        if outward is None:
            print(f"floorplan image: pin {name} is not on an edge")
            return 1
        if outward.x != 0:
            edge = box.left if outward.x < 0 else box.right
            pin_bar = ordered_box(edge, centre.y - bar_half_width, edge + outward.x * bar_length, centre.y + bar_half_width)
            along = centre.y
        else:
            edge = box.bottom if outward.y < 0 else box.top
            pin_bar = ordered_box(centre.x - bar_half_width, edge, centre.x + bar_half_width, edge + outward.y * bar_length)
            along = centre.x
        top.shapes(layers[group[0]]).insert(pin_bar)
        key = (PIN_GROUPS.index(group), outward.x, outward.y)
        low, high, _ = spans.get(key, (along, along, None))
        spans[key] = (min(low, along), max(high, along), pin_bar)
    print(f"floorplan image: {len(spans)} pin groups")

    # Label each group beside its stretch of edge
    # South labels alternate between two rows, because the clock group is
    # too short for its name. The rectangle's south groups stand closer, so
    # each of its labels takes the first of three rows where it clears the
    # labels already placed.
    south_row = 0
    south_rows = [[], [], []]
    for (index, dx, dy), (low, high, pin_bar) in sorted(spans.items(), key=lambda item: (item[0][1:], item[1][0])):
        group = PIN_GROUPS[index]
        middle = (low + high) // 2
        if dx < 0:
            position, vertical = db.Point(pin_bar.left - 3 * um, middle), True
        elif dx > 0:
            position, vertical = db.Point(pin_bar.right + 3 * um, middle), True
        elif dy < 0:
            if notch.is_empty():
                half = round((text_pixels(group[0], False)[1] / pixels_per_um / 2 + 2) * um)
                row = next((number for number, taken in enumerate(south_rows)
                            if all(middle + half < left or middle - half > right for left, right in taken)),
                           len(south_rows) - 1)
                south_rows[row].append((middle - half, middle + half))
            else:
                row = south_row % 2
                south_row += 1
            position, vertical = db.Point(middle, pin_bar.bottom - round((3.5 + 5 * row) * um)), False
        else:
            position, vertical = db.Point(middle, pin_bar.top + 3 * um), False
        labels.append((group[0], position, group[2], vertical, False, None))

    # Draw a scale bar in the notch, or above a rectangle with its label beside it
    if notch.is_empty():
        scale_left = die.right - 50 * um
        scale_bottom = note_band - um // 2
        scale_label = db.Point(scale_left - 8 * um, note_band)
    else:
        scale_left = notch_box.center().x - 25 * um
        scale_bottom = notch_box.bottom + 17 * um
        scale_label = db.Point(scale_left + 25 * um, scale_bottom - round(3.5 * um))
        # The legend stands in lines of its own between the notch's notes
        # and the scale bar, so that no line is drawn over another
        for line, (text, colour) in enumerate(legend):
            position = notch_box.center() + db.Vector(0, -(10 + 6 * line) * um)
            if position.y - 3 * um < scale_bottom + um:
                raise ValueError(f"legend line {text!r} does not fit above the scale bar")
            labels.append((text, position, colour, False, False, None))
    top.shapes(layers["scale"]).insert(db.Box(scale_left, scale_bottom, scale_left + 50 * um, scale_bottom + um))
    labels.append(("50 um", scale_label, INK, False, False, None))

    # Render the shapes
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = {
        "notch": (0xf3ead8, 0xb89a5e, 0, 1),
        "cells": (0xc8c8c8, 0xc8c8c8, 0, 0),
        "macros": (0xd6e6f5, 0x2b5c8a, 0, 1),
        "outline": (0xffffff, 0x000000, 1, 2),
        "scale": (INK, INK, 0, 0),
        "marked": (MARK, MARK, 0, 1),
        "hot": (HOT, HOT, 0, 1),
    }
    for group in PIN_GROUPS:
        styles[group[0]] = (group[2], group[2], 0, 0)
    for name, (fill, frame, dither, width) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)
    target = picture_box.to_dtype(layout.dbu)
    width = args.width
    height = round(width * target.height() / target.width())
    pixels = view.get_pixels_with_options(width, height, 0, 1, 1.0, target)

    # Write the labels in the bitmap font
    # The font is drawn upright only, so vertical names are rotated here.
    scale = width / target.width()
    for text, point, colour, vertical, large, across in labels:
        centre = ((point.x * layout.dbu - target.left) * scale, (target.top - point.y * layout.dbu) * scale)
        room = across * layout.dbu * scale if across else None
        stamp(pixels, text, centre, colour, vertical, large, room)
    note = f"Generated by scripts/floorplan_image.py from {args.def_file}, routing left out"
    with open(args.out, "wb") as stream:
        stream.write(with_comment(pixels.to_png_data(), note))
    print(f"floorplan image: wrote {args.out}, {width} x {height} px, {len(labels)} labels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
