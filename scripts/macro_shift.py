#!/usr/bin/env python3
"""Macro enables while scan_en is high."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MONITOR = ROOT / "tests" / "macro_shift" / "macro_shift_top.sv"
TOP = "macro_shift_top"


def main():
    parser = argparse.ArgumentParser(description="Run a testbench run with scan_en forced high for a window and "
                                                 "count the macro port enables at the macros' clock edges in it.")
    parser.add_argument("source", help="folder with a design.json, its RTL, testbench and macro models")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files}, {top} and {plusargs} in place of its arguments")
    parser.add_argument("--run", default="+test=mixed", help="testbench run, as in design.json")
    parser.add_argument("--shift-start", type=int, default=3000, help="clk edge at which scan_en goes high")
    parser.add_argument("--shift-cycles", type=int, default=2000, help="clk edges that scan_en stays high")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL before the run")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    start = time.time()

    source = Path(args.source).resolve()
    design = json.loads((source / "design.json").read_text())
    if args.run not in design["bench"]["plusargs"]:
        raise SystemExit(f"macro_shift: {args.run} is not a run of {source / 'design.json'}")
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    tree = work / "tree"
    shutil.copytree(source, tree, ignore=shutil.ignore_patterns("design.json"))
    if args.patch:
        result = subprocess.run(["patch", "-p1", "-d", str(tree), "-i", str(Path(args.patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(f"macro_shift: {args.patch} does not apply: {result.stderr.strip()}")
            print("macro_shift: FAIL")
            return 1
        print(f"macro_shift: RTL patched with {args.patch}", flush=True)

    # Name the copy's files by their place in the copy
    def copied(name):
        path = Path(name)
        try:
            return tree / path.relative_to(Path(args.source))
        except ValueError:
            return tree / path
    sources = [copied(name) for name in design["files"]]
    bench = [copied(name) for name in design["bench"]["files"]]
    models = sorted((tree / "macros").glob("*.v"))
    missing = [str(path) for path in sources + bench if not path.is_file()]
    if missing:
        print(f"macro_shift: {len(missing)} files missing from the copy, such as {missing[0]}")
        print("macro_shift: FAIL")
        return 1
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in models + sources + bench + [MONITOR]) + "\n")

    plusargs = [args.run, f"+shift_start={args.shift_start}", f"+shift_cycles={args.shift_cycles}"]
    command = args.simulator.format(files=shlex.quote(str(file_list)), top=TOP,
                                    plusargs=" ".join(shlex.quote(argument) for argument in plusargs))
    print(f"macro_shift: {args.run}, scan_en high from clk edge {args.shift_start} for {args.shift_cycles} edges",
          flush=True)
    log_path = work / "sim.log"
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            print(f"macro_shift: the run took more than {args.timeout} s")
            print("macro_shift: FAIL")
            return 1

    # Read the counts and the first enables
    text = log_path.read_text(errors="replace")
    counts = re.findall(r"^MACRO_SHIFT shift_edges (\d+) enabled_edges (\d+)$", text, re.M)
    for line in re.findall(r"^MACRO_SHIFT (?:enabled|scan_en) .*$", text, re.M)[:12]:
        print(f"    {line}")
    if len(counts) != 1:
        print(f"macro_shift: the simulator (exit {status}) printed {len(counts)} count lines, log in {log_path}")
        print("macro_shift: FAIL")
        return 1
    shift_edges, enabled = (int(value) for value in counts[0])
    if shift_edges == 0:
        print(f"macro_shift: the run ended before scan_en went high, log in {log_path}")
        print("macro_shift: FAIL")
        return 1
    verdict = "PASS" if enabled == 0 else "FAIL"
    print(f"macro_shift: {shift_edges} clk edges with scan_en high, {enabled} macro port enables at the macros' "
          f"clock edges in them ({time.time() - start:.0f} s)")
    print(f"macro_shift: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
