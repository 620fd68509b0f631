#!/usr/bin/env python3
"""Floorplan and scan check."""

import argparse
import os
import re
import subprocess
import sys

# Targets
UTILIZATION_PCT = 48.0
UTILIZATION_TOLERANCE_PCT = 1.0
NOTCH_WIDTH_SHARE = 1.0 / 3.0
NOTCH_HEIGHT_SHARE = 0.4
SCAN_CHAINS = 16
SCAN_CLOCKS = ("clk", "ring_clk")
ASYNCHRONOUS_INPUTS = ("rst_n", "ring_rst_n")
SCAN_ENABLE_FANOUT = 32
ALLOWED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
ALLOWED_ORIENTATIONS = ("N", "FN")
SUPPLY_PIN_LAYER = "M7"

# Pin sides: prefix, edge, and the stretch of that edge as shares of its length
PIN_SIDES = [
    (("wr_", "fill_"), "west", 0.5, 1.0),
    (("db_",), "west", 0.25, 0.75),
    (("dma_",), "west", 0.0, 0.5),
    (("cq_",), "south", 0.0, 0.5),
    (("ring_in_", "ring_out_"), "south", 0.5, 1.0),
    (("scan_",), "south", 0.0, 1.0),
    (("clk", "rst_n", "ring_clk", "ring_rst_n"), "south", 0.4, 0.6),
    (("tx_",), "notch_west", 0.0, 1.0),
    (("rx_",), "notch_south", 0.0, 1.0),
]

# Targets of the compact derivative
RECT_UTILIZATION_PCT = 60.0
RECT_ASPECT_RATIO = (1.0, 1.25)
RECT_DIE_AREA_UM2 = 38100.0
SITE_WIDTH_UM = 0.054
ROW_HEIGHT_UM = 0.27
RECT_PIN_SIDES = [
    (("wr_", "fill_"), "west", 0.0, 1.0),
    (("db_",), "west", 0.0, 1.0),
    (("dma_",), "west", 0.0, 1.0),
    (("tx_",), "east", 0.0, 1.0),
    (("rx_",), "east", 0.0, 1.0),
    (("cq_",), "south", 0.0, 1.0),
    (("ring_in_", "ring_out_"), "south", 0.0, 1.0),
    (("scan_",), "south", 0.0, 1.0),
    (("clk", "rst_n", "ring_clk", "ring_rst_n"), "south", 0.0, 1.0),
]

# Groups that share an edge, from north to south
RECT_PIN_ORDER = [
    ("west", [("wr_", "fill_"), ("db_",), ("dma_",)]),
    ("east", [("tx_",), ("rx_",)]),
]

REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Report:
    def __init__(self):
        self.failures = []
        self.listings = []

    def listed(self, name, detail):
        print(f"LISTED {name}: {detail}", flush=True)
        self.listings.append(name)

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok:
            self.failures.append(name)


# LEF reading

def read_lef(path, masters, vias, sites):
    macro = None
    pin = None
    via = None
    site = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and macro is None:
                site = words[1]
            elif site is not None and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site is not None and words[0] == "END" and len(words) > 1 and words[1] == site:
                site = None
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = macro
            elif macro is not None and words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "xs": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["xs"].append((float(words[1]) + float(words[3])) / 2)
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                pin = None
            elif macro is not None and words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None
            elif words[0] == "VIA" and macro is None:
                via = words[1]
                vias[via] = set()
            elif via is not None and words[0] == "LAYER":
                vias[via].add(words[1])
            elif via is not None and words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None


# DEF reading

def def_statements(path):
    """Yield (section, tokens) for each statement, and header statements."""
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            if line.lstrip().startswith("#"):
                continue
            for token in line.split():
                if not statement and token == "END" and section is not None:
                    statement = ["END"]
                    continue
                if statement == ["END"]:
                    section = None
                    statement = []
                    continue
                statement.append(token)
                if token == ";":
                    if section is None and statement[0] in (
                            "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
                        section = statement[0]
                    else:
                        yield section, statement
                    statement = []


def points_of(tokens):
    """Parse ( x y ) groups, where * repeats the last value."""
    points = []
    index = 0
    last = [0, 0]
    while index < len(tokens):
        if tokens[index] == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            point = []
            for axis in range(2):
                point.append(last[axis] if values[axis] == "*" else int(values[axis]))
            last = point
            points.append(tuple(point))
            index = close + 1
        else:
            index += 1
    return points


def parse_routing(tokens, special):
    """Return (layer, rect) wire pieces and (via, point) vias of the routing in a statement."""
    wires = []
    vias = []
    layer = None
    width = 0
    last = None
    index = 0
    while index < len(tokens) and tokens[index] not in ("ROUTED", "FIXED", "COVER"):
        index += 1
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            index += 2
            width = 0
            if special and index < len(tokens) and re.fullmatch(r"-?\d+", tokens[index]):
                width = int(tokens[index])
                index += 1
            last = None
        elif token == "+":
            if tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
            elif tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index += 1
            else:
                break
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            previous = last if last is not None else (0, 0)
            point = (previous[0] if values[0] == "*" else int(values[0]),
                     previous[1] if values[1] == "*" else int(values[1]))
            if last is not None:
                half = width // 2
                x0, x1 = sorted((last[0], point[0]))
                y0, y1 = sorted((last[1], point[1]))
                if y0 == y1:
                    wires.append((layer, (x0, y0 - half, x1, y1 + half)))
                else:
                    wires.append((layer, (x0 - half, y0, x1 + half, y1)))
            else:
                wires.append((layer, (point[0], point[1], point[0], point[1])))
            last = point
            index = close + 1
        elif token == "RECT" and last is not None:
            close = tokens.index(")", index)
            offsets = [int(t) for t in tokens[index + 2:close]]
            wires.append((layer, (last[0] + offsets[0], last[1] + offsets[1],
                                  last[0] + offsets[2], last[1] + offsets[3])))
            index = close + 1
        elif token == "MASK":
            index += 2
        elif token in (";", "VIRTUAL"):
            index += 1
        elif last is not None:
            vias.append((token, last))
            index += 1
        else:
            index += 1
    return wires, vias


class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = 1000
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_wires = []
        self.special_vias = []
        self.wires = []
        self.vias = []
        self.via_layers = {}
        self.blockages = []
        for section, tokens in def_statements(path):
            if section is None:
                self.header(tokens)
            elif section == "COMPONENTS":
                self.component(tokens)
            elif section == "PINS":
                self.pin(tokens)
            elif section == "NETS":
                self.net(tokens)
            elif section == "SPECIALNETS":
                wires, vias = parse_routing(tokens, True)
                self.special_wires += wires
                self.special_vias += vias
            elif section == "VIAS":
                name = tokens[1]
                layers = set()
                for index, token in enumerate(tokens):
                    if token == "LAYERS":
                        layers.update(tokens[index + 1:index + 4])
                    elif token == "RECT":
                        layers.add(tokens[index + 1])
                self.via_layers[name] = layers
            elif section == "BLOCKAGES":
                self.blockages.append(tokens)

    def header(self, tokens):
        if tokens[0] == "UNITS":
            self.dbu = int(tokens[3])
        elif tokens[0] == "DIEAREA":
            self.die = points_of(tokens)
            if len(self.die) == 2:
                (x0, y0), (x1, y1) = self.die
                self.die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
        elif tokens[0] == "ROW":
            x, y = int(tokens[3]), int(tokens[4])
            count_x, count_y = int(tokens[7]), int(tokens[9])
            step_x, step_y = int(tokens[11]), int(tokens[12])
            self.rows.append((tokens[1], tokens[2], x, y, count_x, count_y, step_x, step_y))

    def component(self, tokens):
        name, master = tokens[1], tokens[2]
        location = None
        orientation = None
        status = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = token
                location = (int(tokens[index + 2]), int(tokens[index + 3]))
                orientation = tokens[index + 5]
        self.components[name] = {"master": master, "location": location,
                                 "orientation": orientation, "status": status}

    def pin(self, tokens):
        name = tokens[1]
        pin = {"net": None, "direction": None, "use": "SIGNAL", "shapes": [], "location": None}
        pending = []
        for index, token in enumerate(tokens):
            if token == "NET":
                pin["net"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "LAYER":
                close = tokens.index(")", tokens.index(")", index) + 1)
                corners = points_of(tokens[index + 2:close + 1])
                pending.append((tokens[index + 1], corners))
            elif token in ("FIXED", "PLACED", "COVER"):
                location = (int(tokens[index + 2]), int(tokens[index + 3]))
                for layer, ((x0, y0), (x1, y1)) in pending:
                    pin["shapes"].append((layer, (location[0] + x0, location[1] + y0,
                                                  location[0] + x1, location[1] + y1)))
                pin["location"] = location
                pending = []
        self.pins[name] = pin

    def net(self, tokens):
        name = tokens[1]
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            inner = tokens[index + 1:close]
            if len(inner) >= 2:
                connections.append((inner[0], inner[1]))
            index = close + 1
        self.nets[name] = connections
        if "ROUTED" in tokens or "FIXED" in tokens or "COVER" in tokens:
            wires, vias = parse_routing(tokens[index:], False)
            self.wires += wires
            self.vias += vias


# Geometry

def polygon_area(points):
    area = 0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(layout, masters, name):
    component = layout.components[name]
    width, height = masters[component["master"]]["size"]
    x, y = component["location"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * layout.dbu), y + round(height * layout.dbu))


# Settings

def read_settings(path):
    """Evaluate the flow's settings in tclsh and return its variables."""
    names = ["platform_dir", "tech_lef", "cell_lefs", "macro_lefs", "die_width", "die_height",
             "min_routing_layer", "max_routing_layer", "notch_layers", "scan_chain_count",
             "macro_halo", "ring_scan_chain", "outline_shape", "floorplan_utilization_pct", "released_pins"]
    script = "proc set_thread_count {args} {}\n"
    script += f"source {{{path}}}\n"
    for name in names:
        script += f"puts \"{name}\\t[set {name}]\"\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"cannot read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    missing = [name for name in names if name not in values]
    if missing:
        raise RuntimeError(f"{path} does not set {', '.join(missing)}")
    return values


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# Checks

def check_settings(report, settings):
    low = layer_number(settings["min_routing_layer"])
    high = layer_number(settings["max_routing_layer"])
    report.check("settings.routing_layers", low is not None and high is not None and 1 <= low <= high <= 7,
                 f"signal routing on {settings['min_routing_layer']} to {settings['max_routing_layer']}, allowed M1 to M7")
    if settings["outline_shape"] != "rect":
        covered = set(settings["notch_layers"].split())
        report.check("settings.notch_layers", covered >= set(ALLOWED_LAYERS),
                     f"the notch is obstructed on {' '.join(sorted(covered))}")
    report.check("settings.scan_chains", settings["scan_chain_count"] == str(SCAN_CHAINS),
                 f"{settings['scan_chain_count']} chains planned, {SCAN_CHAINS} required")


def outline(report, layout):
    xs = sorted({x for x, _ in layout.die})
    ys = sorted({y for _, y in layout.die})
    width = xs[-1] - xs[0]
    height = ys[-1] - ys[0]
    is_l = len(layout.die) == 6 and len(xs) == 3 and len(ys) == 3
    notch = None
    if is_l:
        # The reflex corner is the vertex that is neither on the box's
        # outer x nor its outer y.
        inner = [(x, y) for x, y in layout.die if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
        corners = {(x, y) for x, y in layout.die}
        if len(inner) == 1 and (xs[-1], ys[-1]) not in corners:
            notch = (inner[0][0], inner[0][1], xs[-1], ys[-1])
    report.check("outline.shape", notch is not None,
                 f"die is {'an L' if notch else 'not an L with its notch at the north-east'} "
                 f"of {width / layout.dbu:.3f} x {height / layout.dbu:.3f} um")
    if notch is None:
        return None
    notch_width = (notch[2] - notch[0]) / width
    notch_height = (notch[3] - notch[1]) / height
    tolerance_x = 0.054 * layout.dbu / width
    tolerance_y = 0.27 * layout.dbu / height
    report.check("outline.notch",
                 abs(notch_width - NOTCH_WIDTH_SHARE) <= tolerance_x and abs(notch_height - NOTCH_HEIGHT_SHARE) <= tolerance_y,
                 f"notch is {notch_width:.4f} of the width and {notch_height:.4f} of the height, "
                 f"{NOTCH_WIDTH_SHARE:.4f} and {NOTCH_HEIGHT_SHARE:.4f} required")
    return notch


def rect_outline(report, layout):
    xs = sorted({x for x, _ in layout.die})
    ys = sorted({y for _, y in layout.die})
    width = xs[-1] - xs[0]
    height = ys[-1] - ys[0]
    is_rect = len(layout.die) == 4 and len(xs) == 2 and len(ys) == 2 and width > 0 and height > 0
    report.check("outline.shape", is_rect,
                 f"die is {'a rectangle' if is_rect else f'not a rectangle but {len(layout.die)} corners'} "
                 f"of {width / layout.dbu:.3f} x {height / layout.dbu:.3f} um")
    if not is_rect:
        return None

    site = round(SITE_WIDTH_UM * layout.dbu)
    row = round(ROW_HEIGHT_UM * layout.dbu)
    off_grid = [x / layout.dbu for x in xs if x % site] + [y / layout.dbu for y in ys if y % row]
    report.check("outline.grid", not off_grid,
                 f"{width / site:g} sites of {SITE_WIDTH_UM} um by {height / row:g} rows of {ROW_HEIGHT_UM} um" +
                 (f", {len(off_grid)} edges off the grid, such as {off_grid[0]:.3f} um" if off_grid else ""))

    ratio = width / height
    low, high = RECT_ASPECT_RATIO
    report.check("outline.aspect_ratio", low <= ratio <= high,
                 f"W/H is {ratio:.4f}, {low:.2f} to {high:.2f} required")

    area = width * height / layout.dbu ** 2
    report.check("outline.area", area <= RECT_DIE_AREA_UM2,
                 f"die area {area:.1f} um2, at most {RECT_DIE_AREA_UM2:.0f} um2 required")
    return (xs[0], ys[0], xs[-1], ys[-1])


def utilization_verdict(value, listed, target=UTILIZATION_PCT):
    # Below the band is allowed only where a level lists its cause
    if abs(value - target) <= UTILIZATION_TOLERANCE_PCT:
        return "PASS"
    if value < target - UTILIZATION_TOLERANCE_PCT and listed:
        return "LISTED"
    return "FAIL"


def utilization(report, layout, masters, listed_cause=None, target=UTILIZATION_PCT, area_name="L core"):
    core = polygon_area(layout.die) / layout.dbu ** 2
    cells = 0.0
    macros = 0.0
    unknown = set()
    for component in layout.components.values():
        master = masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"].startswith("CORE"):
            cells += area
    report.check("utilization.masters", not unknown,
                 f"{len(unknown)} cell types without a LEF" + (f", such as {sorted(unknown)[0]}" if unknown else ""))
    value = 100.0 * (cells + macros) / core
    detail = (f"{value:.2f}% ({cells:.1f} um2 of cells and taps, {macros:.1f} um2 of macros, "
              f"{core:.1f} um2 of {area_name}), {target:g} +/- {UTILIZATION_TOLERANCE_PCT:.0f}% required")
    verdict = utilization_verdict(value, listed_cause is not None, target)
    if verdict == "LISTED":
        report.listed("utilization.global_placement", f"{detail}; below the band, listed: {listed_cause}")
    else:
        report.check("utilization.global_placement", verdict == "PASS", detail)


def placed(report, layout, masters):
    unknown = sorted({c["master"] for c in layout.components.values() if c["master"] not in masters})
    report.check("placement.masters", not unknown,
                 f"{len(unknown)} cell types without a LEF" + (f", such as {unknown[0]}" if unknown else ""))
    loose = [name for name, c in layout.components.items() if c["location"] is None]
    report.check("placement.placed", not loose and layout.components,
                 f"{len(layout.components)} instances, {len(loose)} unplaced" + (f", such as {loose[0]}" if loose else ""))


def keep_outs(report, layout, masters, sites, notch, halo):
    inside = []
    for name in layout.components:
        if layout.components[name]["location"] is None:
            continue
        if overlaps(component_box(layout, masters, name), notch):
            inside.append(name)
    report.check("notch.cells", not inside,
                 f"{len(inside)} instances in the notch" + (f", such as {inside[0]}" if inside else ""))

    rows = []
    for name, site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        site_width, site_height = (round(size * layout.dbu) for size in sites[site])
        box = (x, y, x + count_x * site_width, y + count_y * site_height)
        if overlaps(box, notch):
            rows.append(name)
    report.check("notch.rows", not rows, f"{len(rows)} rows reach into the notch" + (f", such as {rows[0]}" if rows else ""))

    grid = [rect for _, rect in layout.special_wires if overlaps(rect, notch)]
    grid += [point for _, point in layout.special_vias if overlaps((*point, point[0] + 1, point[1] + 1), notch)]
    report.check("notch.grid", not grid, f"{len(grid)} supply shapes in the notch")

    wires = [rect for _, rect in layout.wires if overlaps(rect, notch)]
    wires += [point for _, point in layout.vias if overlaps((*point, point[0] + 1, point[1] + 1), notch)]
    report.check("notch.wires", not wires, f"{len(wires)} signal wires or vias in the notch")

    pins = [name for name, pin in layout.pins.items() for _, rect in pin["shapes"] if overlaps(rect, notch)]
    report.check("notch.pins", not pins, f"{len(pins)} pin shapes inside the notch" + (f", such as {pins[0]}" if pins else ""))
    halo_keep_outs(report, layout, masters, halo, notch)


def halo_keep_outs(report, layout, masters, halo, notch=None, die=None):
    # Keep cells out of the macro halos
    margin = round(halo * layout.dbu) - 1
    macro_boxes = []
    for name, component in layout.components.items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("BLOCK") and component["location"]:
            x0, y0, x1, y1 = component_box(layout, masters, name)
            macro_boxes.append((name, (x0 - margin, y0 - margin, x1 + margin, y1 + margin), (x0, y0, x1, y1)))
    crowded = []
    for name, component in layout.components.items():
        master = masters.get(component["master"])
        if not master or not master["class"].startswith("CORE") or component["location"] is None:
            continue
        box = component_box(layout, masters, name)
        for macro, halo_box, _ in macro_boxes:
            if overlaps(box, halo_box):
                crowded.append((name, macro))
    report.check("halo.cells", not crowded,
                 f"{len(crowded)} cells inside a {halo} um macro halo" + (f", such as {crowded[0][0]} at {crowded[0][1]}" if crowded else ""))

    clashes = [(a[0], b[0]) for i, a in enumerate(macro_boxes) for b in macro_boxes[i + 1:] if overlaps(a[2], b[2])]
    if notch is not None:
        outside = [name for name, _, box in macro_boxes if overlaps(box, notch)]
        where = "in the notch"
    else:
        outside = [name for name, _, box in macro_boxes
                   if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]]
        where = "outside the die"
    report.check("macros.overlap", not clashes and not outside,
                 f"{len(clashes)} overlapping pairs, {len(outside)} {where}")


def port_of(name):
    return re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


def matches(port, prefixes):
    return any(port == prefix or (prefix.endswith("_") and port.startswith(prefix)) for prefix in prefixes)


def pin_sides(report, layout, notch, rules=PIN_SIDES):
    xs = [x for x, _ in layout.die]
    ys = [y for _, y in layout.die]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)
    wrong = []
    unplaced = []
    counted = 0
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port = port_of(name)
        rule = next(((edge, low, high) for prefixes, edge, low, high in rules if matches(port, prefixes)), None)
        if rule is None:
            wrong.append(f"{name} has no side")
            continue
        if not pin["shapes"]:
            unplaced.append(name)
            continue
        counted += 1
        edge, low, high = rule
        ok = True
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if edge == "west":
                ok &= x0 == 0 and low * height <= cy <= high * height
            elif edge == "south":
                ok &= y0 == 0 and low * width <= cx <= high * width
            elif edge == "east":
                ok &= x1 == max(xs) and low * height <= cy <= high * height
            elif edge == "notch_west":
                span = notch[3] - notch[1]
                ok &= x1 == notch[0] and notch[1] + low * span <= cy <= notch[1] + high * span
            elif edge == "notch_south":
                span = notch[2] - notch[0]
                ok &= y1 == notch[1] and notch[0] + low * span <= cx <= notch[0] + high * span
        if not ok:
            wrong.append(f"{name} is off the {edge} edge stretch {low:g} to {high:g}")
    report.check("pins.placed", not unplaced, f"{len(unplaced)} signal ports without a pin shape")
    report.check("pins.sides", not wrong,
                 f"{counted} signal pins, {len(wrong)} on the wrong side" + (f", such as {wrong[0]}" if wrong else ""))

    supply = [(name, layer) for name, pin in layout.pins.items() if pin["use"] in ("POWER", "GROUND")
              for layer, _ in pin["shapes"] if layer != SUPPLY_PIN_LAYER]
    supply_count = sum(1 for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND") and pin["shapes"])
    report.check("pins.supply", supply_count >= 2 and not supply,
                 f"{supply_count} supply pins, {len(supply)} shapes off {SUPPLY_PIN_LAYER}")


def rect_pin_plan(report, layout, die):
    north = [name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")
             for _, rect in pin["shapes"] if rect[1] <= die[3] <= rect[3]]
    report.check("pins.north_edge", not north,
                 f"{len(north)} signal pin shapes on the north edge, none allowed" + (f", such as {north[0]}" if north else ""))

    # Compare the groups that share an edge, by pin centre
    heights = {}
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        centre = sum((y0 + y1) / 2 for _, (_, y0, _, y1) in pin["shapes"]) / len(pin["shapes"])
        for _, groups in RECT_PIN_ORDER:
            for prefixes in groups:
                if matches(port_of(name), prefixes):
                    heights.setdefault(prefixes, []).append((centre, name))
    faults = []
    order = []
    for edge, groups in RECT_PIN_ORDER:
        order.append(f"{' over '.join('/'.join(prefixes) for prefixes in groups)} on the {edge} edge")
        for prefixes in groups:
            if prefixes not in heights:
                faults.append(f"no {'/'.join(prefixes)} pin")
        for upper, lower in zip(groups, groups[1:]):
            if upper in heights and lower in heights:
                low_pin = min(heights[upper])
                high_pin = max(heights[lower])
                if low_pin[0] <= high_pin[0]:
                    faults.append(f"{high_pin[1]} at {high_pin[0] / layout.dbu:.3f} um is not south of "
                                  f"{low_pin[1]} at {low_pin[0] / layout.dbu:.3f} um")
    report.check("pins.order", not faults,
                 ", ".join(order) + (f", {len(faults)} faults: {faults[0]}" if faults else ""))


def released_pins(report, layout, path):
    # Compare every signal pin's layer and shape with the released listing
    try:
        with open(path) as listing:
            released = {line.strip() for line in listing if line.strip() and not line.startswith("#")}
    except OSError as error:
        report.check("pins.released", False, f"cannot read {path}: {error.strerror}")
        return
    current = set()
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            current.add(f"{name} {layer} {x0} {y0} {x1} {y1}")
    moved = sorted({line.split()[0] for line in released ^ current})
    report.check("pins.released", released and not moved,
                 f"{len(current)} signal pin shapes against {len(released)} released in {path}, {len(moved)} pins differ"
                 + (f", such as {moved[0]}" if moved else ""))


def layers(report, layout):
    bad = set()
    for pin in layout.pins.values():
        for layer, _ in pin["shapes"]:
            if layer not in ALLOWED_LAYERS:
                bad.add(layer)
    for layer, _ in layout.wires + layout.special_wires:
        if layer not in ALLOWED_LAYERS:
            bad.add(layer)
    for via, _ in layout.vias + layout.special_vias:
        for layer in layout.via_layers.get(via, set()) | LEF_VIAS.get(via, set()):
            if layer.startswith("M") and layer not in ALLOWED_LAYERS:
                bad.add(layer)
    report.check("layers", not bad, "pins, wires and vias on M1 to M7" if not bad else f"shapes on {' '.join(sorted(bad))}")


def macro_orientation(report, layout, masters, facing_listed=None):
    wrong = []
    facing_away = []
    listed_notes = []
    facing_listed = facing_listed or {}
    for name, component in layout.components.items():
        master = masters.get(component["master"])
        if not master or not master["class"].startswith("BLOCK"):
            continue
        if component["orientation"] not in ALLOWED_ORIENTATIONS:
            wrong.append(f"{name} is {component['orientation']}")
            continue
        # Find the side of the signal pins and the cells that they reach
        signal_xs = [x for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND") for x in pin["xs"]]
        pins_left = sum(signal_xs) / len(signal_xs) < master["size"][0] / 2
        if component["orientation"] == "FN":
            pins_left = not pins_left
        box = component_box(layout, masters, name)
        centre = (box[0] + box[2]) / 2
        xs = []
        for net_pins in MACRO_NETS.get(name, []):
            for instance, _ in net_pins:
                if instance != name and instance in layout.components and layout.components[instance]["location"]:
                    other = component_box(layout, masters, instance)
                    xs.append((other[0] + other[2]) / 2)
        if not xs:
            facing_away.append(f"{name} reaches no placed cell")
            continue
        logic = sum(xs) / len(xs)
        if (logic < centre) != pins_left:
            offset = abs(logic - centre) / layout.dbu
            text = (f"{name} faces {'west' if pins_left else 'east'} but its logic lies "
                    f"{offset:.1f} um {'west' if logic < centre else 'east'}")
            if name in facing_listed and offset <= facing_listed[name]:
                listed_notes.append(f"{text}, listed up to {facing_listed[name]:.1f} um")
            else:
                facing_away.append(text + (f", listed up to {facing_listed[name]:.1f} um" if name in facing_listed else ""))
    report.check("macros.orientation", not wrong, f"{len(wrong)} macros not R0 or MY" + (f", such as {wrong[0]}" if wrong else ""))
    report.check("macros.pins_facing_logic", not facing_away,
                 f"{len(facing_away)} macros with pins away from their logic" + (f": {facing_away[0]}" if facing_away else "")
                 + (f"; listed: {'; '.join(listed_notes)}" if listed_notes else ""))


def scan_chains(report, layout, masters):
    net_of = {}
    loads = {}
    for net, connections in layout.nets.items():
        loads[net] = connections
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    port_net = {name: pin["net"] for name, pin in layout.pins.items()}
    net_ports = {}
    for name, pin in layout.pins.items():
        net_ports.setdefault(pin["net"], []).append(name)

    def master(instance):
        return layout.components[instance]["master"]

    def is_output(instance, pin):
        lef_pin = masters.get(master(instance), {}).get("pins", {}).get(re.sub(r"\[\d+\]$", "", pin))
        return lef_pin is not None and lef_pin["direction"] == "OUTPUT"

    def driver(net):
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                if layout.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("port", pin)
            elif is_output(instance, pin):
                return ("cell", instance, pin)
        return None

    def leads_on(net, depth=0):
        """Whether a net reaches a scan input or a scan output port through repeaters."""
        for instance, pin in loads.get(net, []):
            if instance == "PIN" and pin.startswith("scan_out") or pin == "SI":
                return True
            if instance != "PIN" and pin == "A" and REPEATER.match(master(instance)) and depth < 8:
                if leads_on(net_of.get((instance, "Y")), depth + 1):
                    return True
        return False

    def trace_back(net):
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "port":
                return source
            instance = source[1]
            name = master(instance)
            if REPEATER.match(name):
                net = net_of.get((instance, "A"))
            elif CLOCK_GATE.match(name):
                net = net_of.get((instance, "CLK"))
            else:
                return source
        return None

    flops = [name for name, component in layout.components.items() if component["master"].startswith("SDF")]
    clock = {}
    for flop in flops:
        source = trace_back(net_of.get((flop, "CLK")))
        clock[flop] = source[1] if source and source[0] == "port" else None
    unclocked = [flop for flop in flops if clock[flop] not in SCAN_CLOCKS]
    report.check("scan.clocks", not unclocked,
                 f"{len(flops)} scan flops, {len(unclocked)} clocked by neither clk nor ring_clk" +
                 (f", such as {unclocked[0]}" if unclocked else ""))

    pins_of = {}
    for (instance, pin), net in net_of.items():
        pins_of.setdefault(instance, []).append((pin, net))

    def is_input(instance, pin):
        lef_pin = masters.get(master(instance), {}).get("pins", {}).get(re.sub(r"\[\d+\]$", "", pin))
        return lef_pin is not None and lef_pin["direction"] == "INPUT" and lef_pin["use"] not in ("POWER", "GROUND")

    def cone(net, depth):
        """Ports and flops in the data cone of a net, up to depth gates back."""
        source = driver(net)
        if source is None:
            return set()
        if source[0] == "port":
            return {source}
        instance = source[1]
        if instance in clock or masters.get(master(instance), {}).get("class", "").startswith("BLOCK"):
            return {("flop", instance)}
        found = set()
        if depth > 0:
            for pin, input_net in pins_of.get(instance, []):
                if is_input(instance, pin):
                    found |= cone(input_net, depth - 1)
        return found

    def first_stage(flop):
        # A flop whose data cone, three gates deep, holds an asynchronous
        # reset pin or a flop of the other clock
        for kind, item in cone(net_of.get((flop, "D")), 3):
            if kind == "port" and item in ASYNCHRONOUS_INPUTS:
                return True
            if kind == "flop" and item in clock and clock[item] != clock[flop]:
                return True
        return False

    # Walk each chain from its scan input
    seen = {}
    problems = []
    summary = []
    for chain in range(SCAN_CHAINS):
        start = port_net.get(f"scan_in[{chain}]") or port_net.get(f"scan_in\\[{chain}\\]")
        end_port = None
        members = []
        net = start
        inversions = 0
        for _ in range(len(flops) + 1000):
            if net is None:
                break
            ports = [p for p in net_ports.get(net, []) if re.fullmatch(rf"scan_out\\?\[{chain}\\?\]", p)]
            if ports:
                end_port = ports[0]
                break
            next_net = None
            followers = []
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    continue
                if pin == "SI":
                    followers.append(("flop", instance))
                elif REPEATER.match(master(instance)) and pin == "A":
                    followers.append(("repeater", instance))
            flop_steps = [f for f in followers if f[0] == "flop"]
            if len(flop_steps) == 1:
                members.append(flop_steps[0][1])
                next_net = net_of.get((flop_steps[0][1], "QN"))
                inversions += 1
            elif len(flop_steps) > 1:
                problems.append(f"chain {chain} forks at net {net}")
                break
            else:
                # Follow the repeater that leads on to the chain
                for kind, repeater in followers:
                    candidate = net_of.get((repeater, "Y"))
                    if kind == "repeater" and leads_on(candidate):
                        next_net = candidate
                        if INVERTER.match(master(repeater)):
                            inversions += 1
                        break
            net = next_net
        if end_port is None:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
            continue
        for member in members:
            if member in seen:
                problems.append(f"{member} is in chains {seen[member]} and {chain}")
            seen[member] = chain
        clocks = {clock.get(member) for member in members}
        if not members:
            problems.append(f"chain {chain} holds no flop")
        elif len(clocks) != 1:
            problems.append(f"chain {chain} mixes {' and '.join(sorted(str(c) for c in clocks))}")
        elif first_stage(members[-1]):
            problems.append(f"chain {chain} ends on synchronizer first stage {members[-1]}")
        if inversions % 2:
            problems.append(f"chain {chain} inverts its data")
        summary.append(f"{chain}:{next(iter(clocks)) if len(clocks) == 1 else 'mixed'}/{len(members)}")
    missing = [flop for flop in flops if flop not in seen]
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")
    print("     chains " + " ".join(summary), flush=True)
    report.check("scan.chains", not problems,
                 f"{SCAN_CHAINS} chains over {len(seen)} flops" if not problems else f"{len(problems)} faults: {problems[0]}")

    # Scan enable tree
    enable = port_net.get("scan_en")
    reached = set()
    widest = 0
    logic = []
    pending = [enable]
    while pending:
        net = pending.pop()
        sinks = [(i, p) for i, p in loads.get(net, []) if i != "PIN"]
        widest = max(widest, len(sinks))
        for instance, pin in sinks:
            if REPEATER.match(master(instance)) and pin == "A" and not INVERTER.match(master(instance)):
                pending.append(net_of.get((instance, "Y")))
            elif pin == "SE":
                reached.add(instance)
    unreached = [flop for flop in flops if flop not in reached]
    report.check("scan.enable_tree", not unreached and widest <= SCAN_ENABLE_FANOUT,
                 f"scan_en reaches {len(reached)} scan enables through buffers, "
                 f"at most {widest} loads a net ({SCAN_ENABLE_FANOUT} allowed), {len(unreached)} unreached")


MACRO_NETS = {}
MACRO_NET_FANOUT = 32
LEF_VIAS = {}


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--global-def", default="build/flow/3_1_global.def",
                        help="layout at global placement, for utilization")
    parser.add_argument("--placed-def", default="build/flow/3_place.def",
                        help="placed and stitched layout")
    parser.add_argument("--low-utilization-listed", metavar="FILE",
                        help="file stating why the level's utilization at global placement lies below the band; "
                             "a value above the band still fails")
    parser.add_argument("--pins-facing-listed", metavar="FILE",
                        help="file of macros whose logic may lie on the side away from their pins, each with the "
                             "largest offset in um and the reason; a larger offset still fails")
    args = parser.parse_args()
    facing_listed = {}
    if args.pins_facing_listed:
        with open(args.pins_facing_listed) as listed_file:
            for number, line in enumerate(listed_file, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.split(None, 2)
                try:
                    bound = float(fields[1]) if len(fields) == 3 else None
                except ValueError:
                    bound = None
                if bound is None:
                    print(f"FAIL inputs: {args.pins_facing_listed} line {number} gives no macro, bound and reason",
                          flush=True)
                    print("floorplan check: 1 failed", flush=True)
                    return 1
                facing_listed[fields[0]] = bound
        if not facing_listed:
            print(f"FAIL inputs: {args.pins_facing_listed} lists no macro", flush=True)
            print("floorplan check: 1 failed", flush=True)
            return 1
    listed_cause = None
    if args.low_utilization_listed:
        with open(args.low_utilization_listed) as cause_file:
            listed_cause = " ".join(cause_file.read().split())
        if not listed_cause:
            print(f"FAIL inputs: {args.low_utilization_listed} states no cause", flush=True)
            print("floorplan check: 1 failed", flush=True)
            return 1
    report = Report()

    print(f"reading {args.settings}", flush=True)
    settings = read_settings(args.settings)
    shape = settings["outline_shape"]
    if shape not in ("L", "rect"):
        report.check("inputs", False, f"{args.settings} gives the outline as {shape}, not L or rect")
        print(f"floorplan check: {len(report.failures)} failed", flush=True)
        return 1
    # The rectangle's band leaves no room for a listed shortfall
    if shape == "rect" and listed_cause is not None:
        report.check("inputs", False, "the rectangle's utilization band takes no listed cause")
        print(f"floorplan check: {len(report.failures)} failed", flush=True)
        return 1
    print(f"outline {shape}", flush=True)
    check_settings(report, settings)

    masters = {}
    sites = {}
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    for lef in lefs:
        read_lef(lef, masters, LEF_VIAS, sites)
    print(f"read {len(lefs)} LEF files, {len(masters)} cells", flush=True)

    for path in (args.global_def, args.placed_def):
        if not os.path.isfile(path):
            report.check("inputs", False, f"{path} is missing")
            print(f"floorplan check: {len(report.failures)} failed", flush=True)
            return 1

    print(f"reading {args.global_def}", flush=True)
    global_layout = Layout(args.global_def)
    if shape == "rect":
        utilization(report, global_layout, masters, None, RECT_UTILIZATION_PCT, "rectangle")
    else:
        utilization(report, global_layout, masters, listed_cause, float(settings["floorplan_utilization_pct"]))

    print(f"reading {args.placed_def}", flush=True)
    layout = Layout(args.placed_def)
    placed(report, layout, masters)
    if shape == "rect":
        die = rect_outline(report, layout)
        if die is not None:
            halo_keep_outs(report, layout, masters, float(settings["macro_halo"]), die=die)
            pin_sides(report, layout, None, RECT_PIN_SIDES)
            rect_pin_plan(report, layout, die)
    else:
        notch = outline(report, layout)
        if notch is not None:
            keep_outs(report, layout, masters, sites, notch, float(settings["macro_halo"]))
            pin_sides(report, layout, notch)
            if settings["released_pins"]:
                released_pins(report, layout, settings["released_pins"])
    layers(report, layout)

    # Collect the nets of each macro, leaving out wide ones such as the clock
    for net, connections in layout.nets.items():
        if len(connections) > MACRO_NET_FANOUT:
            continue
        for instance, _ in connections:
            component = layout.components.get(instance)
            if component and masters.get(component["master"], {}).get("class", "").startswith("BLOCK"):
                MACRO_NETS.setdefault(instance, []).append(connections)
    macro_orientation(report, layout, masters, facing_listed)
    scan_chains(report, layout, masters)

    checked = len(report.failures)
    listed = f", {len(report.listings)} listed: {', '.join(report.listings)}" if report.listings else ""
    print(f"floorplan check: {'passed' if not report.failures else str(checked) + ' failed: ' + ', '.join(report.failures)}"
          f"{listed}", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
