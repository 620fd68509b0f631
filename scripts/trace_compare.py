#!/usr/bin/env python3
# Port trace comparison against a frozen commit

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire|reg|logic)?\s*(?:signed\s+)?(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")


def fail(message):
    print(f"trace_compare: {message}")
    print("trace_compare: FAIL")
    sys.exit(1)


def copy_design(source, target, design):
    for name in ["design.json"] + design["files"]:
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(source / name, destination)
    shutil.copytree(source / "macros", target / "macros")


def unpack_commit(reference, target):
    result = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--verify", "--quiet", f"{reference}^{{commit}}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{reference} is neither a folder nor a commit")
    commit = result.stdout.strip()
    target.mkdir(parents=True)
    archive = subprocess.Popen(["git", "-C", str(ROOT), "archive", commit], stdout=subprocess.PIPE)
    subprocess.run(["tar", "-x", "-C", str(target)], stdin=archive.stdout, check=True)
    if archive.wait() != 0:
        fail(f"git archive {commit} failed")
    return commit


def top_ports(tree, design):
    # Read the port list of the top from its ANSI header
    top = design["top"]
    for name in design["files"]:
        text = (tree / name).read_text()
        match = re.search(rf"^\s*module\s+{top}\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S | re.M)
        if not match:
            continue
        ports = []
        for line in match.group(1).splitlines():
            if not line.strip() or line.strip().startswith("//"):
                continue
            port = PORT.match(line)
            if not port:
                fail(f"cannot read the port line '{line.strip()}' of {top} in {name}")
            ports.append((port.group(3), port.group(1), port.group(2) or ""))
        return ports
    fail(f"module {top} not found in the files of {tree / 'design.json'}")


def write_recorder(path, bench_top, ports, forced):
    # Record the ports of the bench's dut at every rising edge of clk, with
    # the values that stand at the end of that time step.
    names = [name for name, _, _ in ports]
    values = ", ".join(f"bench.dut.{name}" for name in names)
    header = " ".join(f"{name}:{direction}{width}" for name, direction, width in ports)
    forces = "".join(f"    force bench.dut.{name} = '0;\n" for name in forced)
    path.write_text(f"""`timescale 1ns/1ps

// Port recorder around the testbench, written by scripts/trace_compare.py

module trace_top;

  {bench_top} bench ();

  integer trace_file;
  longint cycle;
  string trace_path;

  initial begin
{forces}    cycle = 0;
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $display("TRACE no +trace=FILE given");
      $finish;
    end
    trace_file = $fopen(trace_path, "w");
    $fdisplay(trace_file, "cycle {header}");
  end

  always @(posedge bench.clk) begin
    cycle++;
    $fstrobe(trace_file, "%0d{' %h' * len(names)}", cycle, {values});
  end

  final begin
    $fclose(trace_file);
  end

endmodule
""")


def simulate(template, file_list, plusargs, log_path, timeout):
    command = template.format(files=shlex.quote(str(file_list)), top="trace_top",
                              plusargs=" ".join(shlex.quote(argument) for argument in plusargs))
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            return None, command
    return status, command


def bench_verdict(log_path):
    verdict = None
    for line in open(log_path, errors="replace"):
        if line.strip() in ("BENCH PASS", "BENCH FAIL"):
            verdict = line.split()[-1]
    return verdict


def compare(reference_path, candidate_path, ports):
    with open(reference_path) as reference, open(candidate_path) as candidate:
        reference_header = reference.readline().split()
        candidate_header = candidate.readline().split()
        if not reference_header or reference_header != candidate_header:
            return None, "the traces list different ports"
        cycles = 0
        while True:
            reference_line = reference.readline()
            candidate_line = candidate.readline()
            if not reference_line and not candidate_line:
                return cycles, None
            if not reference_line or not candidate_line:
                shorter = "reference" if not reference_line else "candidate"
                return cycles, f"the {shorter} trace ends after cycle {cycles}"
            if reference_line != candidate_line:
                reference_values = reference_line.split()
                candidate_values = candidate_line.split()
                differences = []
                for index, (name, _, _) in enumerate(ports, start=1):
                    if reference_values[index] != candidate_values[index]:
                        differences.append(f"    {name}: reference {reference_values[index]}, "
                                           f"candidate {candidate_values[index]}")
                return cycles, f"first mismatch at clk cycle {reference_values[0]}\n" + "\n".join(differences)
            cycles += 1


def main():
    parser = argparse.ArgumentParser(description="Run the current tree's full testbench on a candidate RTL (the "
                                                 "current tree unless --candidate names another) and on the RTL of "
                                                 "a commit or folder, and compare the ports of the design cycle by "
                                                 "cycle.")
    parser.add_argument("reference", help="commit of the frozen RTL, or a folder holding a copy of that tree")
    parser.add_argument("--candidate", help="folder with a design.json and its RTL, in place of the current tree")
    parser.add_argument("--patch", help="patch applied to a copy of the candidate RTL before the run")
    parser.add_argument("--force-low", action="append", default=[], metavar="NAME",
                        help="signal below the design top held at 0 from time zero in both trees")
    parser.add_argument("--work", default="build/checks/trace_compare", help="folder for the trees, traces and logs")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files}, {top} and {plusargs} in place of its arguments")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()
    start = time.time()

    # Read the bench from the current tree
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]
    bench_files = [ROOT / name for name in bench["files"]]
    for path in bench_files:
        if not path.is_file():
            fail(f"{path} not found")
    runs = bench["plusargs"]
    if not runs:
        fail("design.json lists no bench runs")
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Prepare both trees
    reference_tree = work / "reference"
    if Path(args.reference).is_dir():
        shutil.copytree(Path(args.reference), reference_tree, ignore=shutil.ignore_patterns(".git", "build"))
        print(f"trace_compare: reference is the folder {args.reference}")
    else:
        commit = unpack_commit(args.reference, reference_tree)
        print(f"trace_compare: reference is commit {commit}")
    candidate_tree = work / "candidate"
    if args.candidate:
        candidate_source = Path(args.candidate).resolve()
        candidate_file = candidate_source / "design.json"
        if not candidate_file.is_file():
            fail(f"{candidate_file} not found")
        copy_design(candidate_source, candidate_tree, json.loads(candidate_file.read_text()))
        print(f"trace_compare: candidate is the folder {args.candidate}")
    else:
        copy_design(ROOT, candidate_tree, design)
        print("trace_compare: candidate is the current tree")
    print(f"trace_compare: both trees run the current tree's testbench, {len(runs)} runs")
    if args.patch:
        result = subprocess.run(["patch", "-p1", "-d", str(candidate_tree), "-i", str(Path(args.patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout.rstrip())
        if result.returncode != 0:
            fail(f"{args.patch} does not apply: {result.stderr.strip()}")
        print(f"trace_compare: candidate patched with {args.patch}")

    # Write a recorder and a file list for each tree
    sides = {}
    for side, tree in (("reference", reference_tree), ("candidate", candidate_tree)):
        # Take the current file list where the tree has none of its own
        design_file = tree / "design.json"
        if design_file.is_file():
            tree_design = json.loads(design_file.read_text())
        else:
            tree_design = design
            print(f"trace_compare: the {side} has no design.json, so the current list of RTL files is used")
        if tree_design.get("top") != design["top"]:
            fail(f"the {side} top is {tree_design.get('top')}, the bench expects {design['top']}")
        sources = [tree / name for name in tree_design["files"]]
        missing = [str(path) for path in sources if not path.is_file()]
        if missing:
            fail(f"the {side} lacks {len(missing)} RTL files, such as {missing[0]}")
        models = sorted((tree / "macros").glob("*.v"))
        ports = top_ports(tree, tree_design)
        recorder = work / f"{side}_recorder.sv"
        write_recorder(recorder, bench["top"], ports, args.force_low)
        file_list = work / f"{side}_files.f"
        file_list.write_text("\n".join(str(path) for path in models + sources + bench_files + [recorder]) + "\n")
        sides[side] = (file_list, ports)
        print(f"trace_compare: {side}: {len(sources)} RTL files, {len(models)} macro models, {len(ports)} ports")
    if sides["reference"][1] != sides["candidate"][1]:
        fail("the two trees give the top different ports")
    ports = sides["candidate"][1]
    for name in args.force_low:
        print(f"trace_compare: {design['top']}.{name} is held at 0 in both trees")

    # Run every bench run on both trees and compare
    print(f"{'run':<24} {'reference':>10} {'candidate':>10} {'cycles':>8}  result")
    failures = 0
    for run in runs:
        name = re.sub(r"[^A-Za-z0-9_]+", "_", run.lstrip("+"))
        verdicts = {}
        for side, (file_list, _) in sides.items():
            trace = work / f"{side}_{name}.trace"
            log_path = work / f"{side}_{name}.log"
            status, command = simulate(args.simulator, file_list, [run, f"+trace={trace}"], log_path, args.timeout)
            if status is None:
                fail(f"{side} run {run} timed out after {args.timeout} s, log in {log_path}")
            verdict = bench_verdict(log_path)
            if verdict is None or not trace.is_file():
                print(f"trace_compare: {command}")
                fail(f"{side} run {run} did not reach the end of the bench (exit {status}), log in {log_path}")
            verdicts[side] = verdict
        cycles, mismatch = compare(work / f"reference_{name}.trace", work / f"candidate_{name}.trace", ports)
        result = "match" if mismatch is None else "MISMATCH"
        print(f"{run:<24} {verdicts['reference']:>10} {verdicts['candidate']:>10} {cycles if cycles is not None else '-':>8}"
              f"  {result}")
        if mismatch:
            print(f"trace_compare: {run}: {mismatch}")
            failures += 1

    elapsed = time.time() - start
    if failures:
        print(f"trace_compare: FAIL, {failures} of {len(runs)} runs differ at the ports ({elapsed:.0f} s)")
        return 1
    print(f"trace_compare: PASS, {len(runs)} runs match at every port in every clk cycle ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
