#!/usr/bin/env python3
"""Fault cases for the floorplan check."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402


def run_check(settings, global_def, placed_def, facing_listed=None):
    result = subprocess.run(
        [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py"),
         "--settings", settings, "--global-def", global_def, "--placed-def", placed_def]
        + (["--pins-facing-listed", facing_listed] if facing_listed else []),
        capture_output=True, text=True)
    outcome = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(PASS|FAIL) (\S+):", line)
        if match:
            outcome[match.group(2)] = match.group(1)
    return result.returncode, outcome, result.stdout + result.stderr


# Edits on the text of a DEF

def move_cell_into_notch(text, layout, case):
    xs = [x for x, _ in layout.die]
    notch = next((x, y) for x, y in layout.die if x not in (min(xs), max(xs)) and y not in (0, max(y for _, y in layout.die)))
    target = ((notch[0] + max(xs)) // 2, (notch[1] + max(y for _, y in layout.die)) // 2)
    match = re.search(r"^(\s+- \S+ \S+ \+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)$", text, re.M)
    return text[:match.start()] + f"{match.group(1)}{target[0]} {target[1]}{match.group(4)}" + text[match.end():]


def add_strap_into_notch(text, layout, case):
    xs = [x for x, _ in layout.die]
    ys = [y for _, y in layout.die]
    x = (max(xs) * 5) // 6
    stripe = f"+ ROUTED {case['layer']} 120 + SHAPE STRIPE ( {x} {min(ys)} ) ( {x} {max(ys)} )\n      NEW "
    start = text.index("\nSPECIALNETS")
    index = text.index("+ ROUTED ", start)
    return text[:index] + stripe + text[index + len("+ ROUTED "):]


def orient_macro(text, layout, case):
    name = next(name for name, component in layout.components.items()
                if case["macro"] in name and MASTERS.get(component["master"], {}).get("class", "").startswith("BLOCK"))
    pattern = re.compile(rf"^(\s+- {re.escape(name)} \S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)( ;)$", re.M)
    match = pattern.search(text)
    return text[:match.start()] + match.group(1) + case["orientation"] + match.group(3) + text[match.end():]


def move_pin_west(text, layout, case):
    height = max(y for _, y in layout.die)
    pattern = re.compile(rf"(- {re.escape(case['pin'])} \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.S)
    match = pattern.search(text)
    return text[:match.start()] + f"{match.group(1)}96 {height * 3 // 4}{match.group(4)}" + text[match.end():]


def move_pin_north(text, layout, case):
    xs = [x for x, _ in layout.die]
    top = max(y for _, y in layout.die)
    pin = layout.pins[case["pin"]]
    reach = max(rect[3] for _, rect in pin["shapes"]) - pin["location"][1]
    pattern = re.compile(rf"(- {re.escape(case['pin'])} \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.S)
    match = pattern.search(text)
    return text[:match.start()] + f"{match.group(1)}{(min(xs) + max(xs)) // 2} {top - reach}{match.group(4)}" + text[match.end():]


def move_pin_along(text, layout, case):
    height = max(y for _, y in layout.die)
    pattern = re.compile(rf"(- {re.escape(case['pin'])} \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.S)
    match = pattern.search(text)
    return text[:match.start()] + f"{match.group(1)}{match.group(2)} {round(height * case['share'])}{match.group(4)}" + \
        text[match.end():]


def shift_pin(text, layout, case):
    pattern = re.compile(rf"(- {re.escape(case['pin'])} \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))", re.S)
    match = pattern.search(text)
    x = int(match.group(2)) + case.get("dx", 0)
    y = int(match.group(3)) + case.get("dy", 0)
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]


def stack_macro(text, layout, case):
    # Put one macro at the place of another
    def component(part):
        return next(name for name, item in layout.components.items()
                    if part in name and MASTERS.get(item["master"], {}).get("class", "").startswith("BLOCK"))
    mover = component(case["macro"])
    target = layout.components[component(case["onto"])]["location"]
    pattern = re.compile(rf"^(\s+- {re.escape(mover)} \S+ \+ (?:FIXED|PLACED|FIRM) \( )-?\d+ -?\d+( \) \w+ ;)$", re.M)
    match = pattern.search(text)
    return text[:match.start()] + f"{match.group(1)}{target[0]} {target[1]}{match.group(2)}" + text[match.end():]


def resize_placed_die(text, layout, case):
    width = round(case["sites"] * check_floorplan.SITE_WIDTH_UM * layout.dbu)
    height = round(case["rows"] * check_floorplan.ROW_HEIGHT_UM * layout.dbu)
    match = re.search(r"^DIEAREA .* ;$", text, re.M)
    return text[:match.start()] + f"DIEAREA ( 0 0 ) ( {width} {height} ) ;" + text[match.end():]


def add_wire(text, layout, case):
    match = re.search(r"^(\s+- \S+ \( \S+ \S+ \) .*\+ USE SIGNAL) ;$", text, re.M)
    wire = f" + ROUTED {case['layer']} ( 10000 10000 ) ( 20000 10000 )"
    return text[:match.start()] + match.group(1) + wire + " ;" + text[match.end():]


def move_clock_pin(text, layout, case):
    source = next(net for net, pins in layout.nets.items() if ("PIN", case["from"]) in pins)
    target = next(net for net, pins in layout.nets.items() if ("PIN", case["to"]) in pins)
    flop = next(instance for instance, pin in layout.nets[source]
                if pin == "CLK" and layout.components[instance]["master"].startswith("SDF"))
    text = text.replace(f" ( {flop} CLK )", "", 1)
    anchor = f"- {target} ( PIN {case['to']} )"
    return text.replace(anchor, f"{anchor} ( {flop} CLK )", 1)


def scale_global_die(text, layout, case):
    match = re.search(r"^DIEAREA (.*) ;$", text, re.M)
    scaled = re.sub(r"-?\d+", lambda number: str(round(int(number.group(0)) * case["factor"])), match.group(1))
    return text[:match.start()] + f"DIEAREA {scaled} ;" + text[match.end():]


PLACED_EDITS = {
    "move_cell_into_notch": move_cell_into_notch,
    "add_strap_into_notch": add_strap_into_notch,
    "orient_macro": orient_macro,
    "move_pin_west": move_pin_west,
    "add_wire": add_wire,
    "move_clock_pin": move_clock_pin,
    "move_pin_north": move_pin_north,
    "move_pin_along": move_pin_along,
    "resize_placed_die": resize_placed_die,
    "shift_pin": shift_pin,
    "stack_macro": stack_macro,
}
GLOBAL_EDITS = {"scale_global_die": scale_global_die}
MASTERS = {}


def main():
    parser = argparse.ArgumentParser(description="Show that the floorplan check fails on each fault case.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--global-def", default="build/flow/3_1_global.def")
    parser.add_argument("--placed-def", default="build/flow/3_place.def")
    parser.add_argument("--cases", help="fault cases; by default those of the settings' outline")
    parser.add_argument("--work", default="build/flow/check_cases")
    parser.add_argument("--pins-facing-listed", metavar="FILE", help="the level's listed macros, passed to every run")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # Verdicts on the utilization bands, with and without a listed cause
    rect = check_floorplan.RECT_UTILIZATION_PCT
    verdicts = [(48.0, False, 48.0, "PASS"), (46.9, False, 48.0, "FAIL"), (46.9, True, 48.0, "LISTED"),
                (49.2, True, 48.0, "FAIL"), (47.5, True, 48.0, "PASS"), (60.0, False, rect, "PASS"),
                (58.9, False, rect, "FAIL"), (61.1, False, rect, "FAIL"), (48.0, False, rect, "FAIL")]
    for value, listed, target, expected in verdicts:
        got = check_floorplan.utilization_verdict(value, listed, target)
        print(f"utilization {value}% against {target:g}% {'listed' if listed else 'not listed'}: "
              f"{got}, {expected} expected", flush=True)
        if got != expected:
            print("0 passed, 1 failed")
            return 1

    print(f"clean run on {args.placed_def}", flush=True)
    status, clean, output = run_check(args.settings, args.global_def, args.placed_def, args.pins_facing_listed)
    if not clean:
        print(output)
        print("0 passed, 1 failed")
        return 1
    print(f"clean run: {sum(1 for v in clean.values() if v == 'PASS')} checks pass, "
          f"{sum(1 for v in clean.values() if v == 'FAIL')} fail", flush=True)

    with open(args.placed_def) as placed_file:
        placed_text = placed_file.read()
    with open(args.global_def) as global_file:
        global_text = global_file.read()
    with open(args.settings) as settings_file:
        settings_text = settings_file.read()
    layout = check_floorplan.Layout(args.placed_def)
    settings = check_floorplan.read_settings(args.settings)
    cases_path = args.cases or {"L": "tests/cases/floorplan_faults.json",
                                "rect": "tests/cases/floorplan_rect_faults.json"}[settings["outline_shape"]]
    print(f"outline {settings['outline_shape']}, cases from {cases_path}", flush=True)
    for lef in [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split():
        check_floorplan.read_lef(lef, MASTERS, {}, {})

    with open(cases_path) as cases_file:
        cases = json.load(cases_file)
    passed = 0
    failed = 0
    for number, case in enumerate(cases):
        settings = args.settings
        global_def = args.global_def
        placed_def = args.placed_def
        stem = os.path.join(args.work, f"case{number}")
        if case["edit"] in PLACED_EDITS:
            placed_def = stem + "_placed.def"
            with open(placed_def, "w") as out:
                out.write(PLACED_EDITS[case["edit"]](placed_text, layout, case))
        elif case["edit"] in GLOBAL_EDITS:
            global_def = stem + "_global.def"
            with open(global_def, "w") as out:
                out.write(GLOBAL_EDITS[case["edit"]](global_text, layout, case))
        elif case["edit"] == "setting":
            settings = stem + "_settings.tcl"
            pattern = rf"^set {case['variable']} .*$"
            edited, count = re.subn(pattern, f"set {case['variable']} {case['value']}", settings_text, flags=re.M)
            if count != 1:
                raise RuntimeError(f"{args.settings} does not set {case['variable']} once")
            with open(settings, "w") as out:
                out.write(edited)

            # Copy the files that the settings source beside themselves
            folder = os.path.dirname(os.path.abspath(args.settings))
            for name in re.findall(r"\[file join \[file dirname \[info script\]\] (\S+?)\]", settings_text):
                shutil.copy(os.path.join(folder, name), args.work)
        else:
            raise RuntimeError(f"unknown edit {case['edit']}")

        status, outcome, output = run_check(settings, global_def, placed_def, args.pins_facing_listed)
        check = case["fails"]
        if clean.get(check) != "PASS":
            verdict = f"inconclusive, {check} does not pass on the clean layout"
            failed += 1
        elif status == 1 and outcome.get(check) == "FAIL":
            verdict = f"caught by {check}"
            passed += 1
        else:
            verdict = f"missed, {check} gave {outcome.get(check, 'nothing')} and the check exited {status}"
            failed += 1
        print(f"case {case['name']}: {verdict}", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
