#!/usr/bin/env python3
"""Planted faults for scripts/power_corners.py, each of which must fail.

Without --runs, the cases need no layout. A fixture stands in for a level's
final DEF and sign-off run folder (report.json naming the DEF's digest, the
activity file and the three corners' parasitics). The script must accept
the fixture's inputs (--check-inputs), and must fail, with its own message,
when the activity file is missing, when the FF corner has no parasitics,
when the final layout is not built, and when the sign-off run was made on
another layout.

With --runs, the cases run the TT corner on a built level and its sign-off
run, through a folder that links to the run's parasitics: once with a
power_mw in report.json 1 mW above the run's, which the TT total must miss,
and once with an activity file that names every other pin, under the 95%
that the script asks for.
"""

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPT = [sys.executable, "scripts/power_corners.py"]


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def run(arguments, log):
    result = subprocess.run(SCRIPT + arguments, capture_output=True, text=True)
    Path(log).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def fixture(work):
    """A final DEF and a sign-off run folder that pass the input checks."""
    layout = work / "layout"
    layout.mkdir(parents=True)
    def_file = layout / "6_final.def"
    def_file.write_text("VERSION 5.8 ;\nDESIGN fixture ;\nEND DESIGN\n")
    run_dir = work / "run"
    (run_dir / "activity").mkdir(parents=True)
    (run_dir / "activity" / "activity.tcl").write_text("namespace eval ::so {}\n")
    (run_dir / "parasitics").mkdir()
    for corner in ("SS", "TT", "FF"):
        (run_dir / "parasitics" / f"{corner}.spef").write_text('*SPEF "IEEE 1481-1998"\n*DIVIDER /\n')
    (run_dir / "report.json").write_text(json.dumps(
        {"inputs": {str(def_file): sha256(def_file)}, "figures": {"power_mw": 1.0}}))
    return def_file, run_dir


def input_cases(args):
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    def_file, run_dir = fixture(work / "fixture")
    common = ["--level", "rotorua_ude", "--config", "signoff/rotorua_ude.toml",
              "--kit-liberty", "unused", "--check-inputs"]

    status, out = run(common + ["--def", str(def_file), "--signoff", str(run_dir), "--work", str(work / "out")],
                      work / "fixture.log")
    if status != 0 or "inputs complete" not in out:
        print(f"fixture: the unchanged inputs did not pass (exit {status})\n{out}")
        return 1
    print("fixture: the unchanged inputs pass the input checks")

    def plant(name, change):
        case = work / name
        shutil.copytree(work / "fixture", case)
        case_def = case / "layout" / "6_final.def"
        case_run = case / "run"
        report = json.loads((case_run / "report.json").read_text())
        report["inputs"] = {str(case_def): sha256(case_def)}
        (case_run / "report.json").write_text(json.dumps(report))
        return change(case_def, case_run) or (case_def, case_run)

    def no_activity(case_def, case_run):
        (case_run / "activity" / "activity.tcl").unlink()

    def no_ff_parasitics(case_def, case_run):
        (case_run / "parasitics" / "FF.spef").unlink()

    def layout_not_built(case_def, case_run):
        return case_def.parent / "missing" / "6_final.def", case_run

    def other_layout(case_def, case_run):
        with open(case_def, "a") as handle:
            handle.write("# moved after the sign-off run\n")

    cases = [
        ("activity file missing", no_activity, "no activity file"),
        ("FF corner without parasitics", no_ff_parasitics, "the FF corner has no parasitics"),
        ("final layout not built", layout_not_built, "is not built"),
        ("sign-off run made on another layout", other_layout, "was made on another"),
    ]
    failures = 0
    for index, (name, change, message) in enumerate(cases):
        case_def, case_run = plant(f"case{index}", change)
        status, out = run(common + ["--def", str(case_def), "--signoff", str(case_run),
                                    "--work", str(work / f"case{index}" / "out")], work / f"case{index}.log")
        if status == 0:
            print(f"case {name}: passed, expected a failure")
            failures += 1
        elif message not in out:
            print(f"case {name}: failed without the message '{message}':\n{out}")
            failures += 1
        else:
            line = next(line for line in out.splitlines() if message in line)
            print(f"case {name}: caught, {line.strip()}")
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


def run_cases(args):
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    source = Path(args.signoff)
    for needed in (source / "report.json", source / "parasitics" / "TT.spef", source / "activity" / "activity.tcl"):
        if not needed.exists():
            print(f"power corner runs: no {needed}; build the level and run its sign-off first")
            return 1
    report = json.loads((source / "report.json").read_text())

    def mirror(name):
        case = work / name
        case.mkdir(parents=True)
        (case / "parasitics").symlink_to((source / "parasitics").resolve())
        (case / "activity").mkdir()
        (case / "report.json").write_text(json.dumps(report))
        return case

    high = mirror("power_above")
    raised = dict(report, figures=dict(report["figures"], power_mw=report["figures"]["power_mw"] + 1.0))
    (high / "report.json").write_text(json.dumps(raised))
    (high / "activity" / "activity.tcl").symlink_to((source / "activity" / "activity.tcl").resolve())

    half = mirror("half_activity")
    lines = (source / "activity" / "activity.tcl").read_text().splitlines(keepends=True)
    kept = []
    settings = 0
    for line in lines:
        if line.startswith('set "::so::activity('):
            settings += 1
            if settings % 2:
                continue
        kept.append(line)
    (half / "activity" / "activity.tcl").write_text("".join(kept))

    cases = [("power_mw 1 mW above the run's", high, "differs from sign-off's power_mw"),
             ("activity on every other pin", half, "under 95%")]
    processes = []
    for index, (name, case_run, message) in enumerate(cases):
        arguments = ["--level", args.level, "--config", f"signoff/{args.level}.toml", "--def", args.def_file,
                     "--signoff", str(case_run), "--kit-liberty", args.kit_liberty, "--corners", "TT",
                     "--work", str(work / f"out{index}")]
        log = open(work / f"case{index}.log", "w")
        processes.append((name, message, log, subprocess.Popen(SCRIPT + arguments, stdout=log,
                                                               stderr=subprocess.STDOUT, text=True)))
    failures = 0
    for name, message, log, process in processes:
        status = process.wait()
        log.close()
        out = Path(log.name).read_text()
        if status == 0:
            print(f"case {name}: passed, expected a failure")
            failures += 1
        elif message not in out:
            print(f"case {name}: failed without the message '{message}', log {log.name}")
            failures += 1
        else:
            line = next(line for line in out.splitlines() if message in line)
            print(f"case {name}: caught, {line.strip()}")
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", action="store_true", help="the cases that run a corner on a built level")
    parser.add_argument("--level")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--signoff")
    parser.add_argument("--kit-liberty")
    args = parser.parse_args()
    if args.runs:
        if not all((args.level, args.def_file, args.signoff, args.kit_liberty)):
            parser.error("--runs needs --level, --def, --signoff and --kit-liberty")
        return run_cases(args)
    return input_cases(args)


if __name__ == "__main__":
    sys.exit(main())
