#!/usr/bin/env python3
# Port trace comparison against a frozen commit

import argparse
import json
import os
import re
import shlex
import shutil
import string
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEX_VALUE = re.compile(r"^[0-9a-fA-FxXzZ]+$")

# Payload length field of wr_data, from the interface specification
LENGTH_FIELD = (103, 88)

CACHE_OUTCOME = re.compile(r"^TRACE cache_outcome_differs (?:edge ([1-9][0-9]*)|none)$")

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


def write_recorder(path, bench_top, ports, forced, watch_requests=False):
    # Record the ports of the bench's dut at every rising edge of clk, with
    # the values that stand at the end of that time step.
    names = [name for name, _, _ in ports]
    values = ", ".join(f"bench.dut.{name}" for name in names)
    header = " ".join(f"{name}:{direction}{width}" for name, direction, width in ports)
    forces = "".join(f"    force bench.dut.{name} = '0;\n" for name in forced)
    watch = ""
    if watch_requests:
        # A request is taken to be sampled at the edge after the line that
        # shows it, which holds only while wr_valid and wr_data change in a
        # clk edge's time step. Count every change made between edges.
        watch = """
  realtime edge_time;
  longint request_changes_off_edge = 0;

  always @(posedge bench.clk) edge_time = $realtime;

  always @(bench.dut.wr_valid, bench.dut.wr_data) begin
    if (cycle > 0 && $realtime != edge_time) request_changes_off_edge++;
  end

  final begin
    $display("TRACE request_changes_off_edge %0d", request_changes_off_edge);
  end
"""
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
{watch}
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


def off_edge_changes(log_path):
    count = None
    for line in open(log_path, errors="replace"):
        fields = line.split()
        if len(fields) == 3 and fields[:2] == ["TRACE", "request_changes_off_edge"] and fields[2].isdigit():
            count = int(fields[2])
    return count


def cache_outcome_edge(log_path):
    # Read the clk edge that the bench names for its first lookup whose
    # outcome differs between 256 and 512 entries, None for none
    lines = [line.strip() for line in open(log_path, errors="replace")
             if line.split()[:2] == ["TRACE", "cache_outcome_differs"]]
    if len(lines) != 1:
        return None, f"{len(lines)} lines 'TRACE cache_outcome_differs' in {log_path.name}, expected one"
    match = CACHE_OUTCOME.match(lines[0])
    if not match:
        return None, f"cannot read '{lines[0]}' in {log_path.name}"
    if match.group(1) is None:
        return None, None
    return int(match.group(1)), None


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


def trace_lines(path, width):
    # Yield the cycle and the values of each line, and stop on a line that
    # cannot be read
    expected = 1
    with open(path) as trace:
        trace.readline()
        for text in trace:
            fields = text.split()
            if len(fields) != width + 1 or not fields[0].isdigit() or int(fields[0]) != expected \
                    or not all(HEX_VALUE.match(value) for value in fields[1:]):
                raise ValueError(f"{path.name} line {expected + 1} cannot be read: '{text.strip()[:80]}'")
            yield expected, fields[1:]
            expected += 1


def request_length(data, field):
    # Take the payload length out of a hex wr_data, or None where a bit of it is unknown
    high, low = field
    bits = "".join(format(int(digit, 16), "04b") if digit in string.hexdigits else "xxxx" for digit in data)
    length = bits[len(bits) - 1 - high:len(bits) - low] if len(bits) > high else ""
    if len(length) != high - low + 1 or "x" in length:
        return None
    return int(length, 2)


def compare_to_cut(reference_path, candidate_path, ports, limit):
    # Compare line by line up to the first clk edge that accepts a work
    # request above the limit. Line N holds the values after edge N, which
    # edge N + 1 samples, so a request shown in line N is accepted at edge
    # N + 1 and line N is the last one compared. Both traces are read to the
    # end, so that a broken trace fails, and the reference is searched for
    # its first long request even after a mismatch.
    names = [name for name, _, _ in ports]
    for name in ("wr_valid", "wr_ready", "wr_data"):
        if name not in names:
            return {"error": f"the top has no port {name}"}
    valid = names.index("wr_valid")
    ready = names.index("wr_ready")
    data = names.index("wr_data")
    header = "cycle " + " ".join(f"{name}:{direction}{width}" for name, direction, width in ports)
    for path in (reference_path, candidate_path):
        with open(path) as trace:
            if trace.readline().strip() != header:
                return {"error": f"{path.name} does not list the ports of the top"}

    result = {"cycles": 0, "over_edge": None, "over_length": None, "mismatch": None, "mismatch_cycle": None,
              "error": None}
    reference = trace_lines(reference_path, len(names))
    candidate = trace_lines(candidate_path, len(names))
    comparing = True
    try:
        while True:
            reference_line = next(reference, None)
            candidate_line = next(candidate, None)
            if reference_line is None and candidate_line is None:
                return result

            # Compare the line
            if comparing:
                if reference_line is None or candidate_line is None:
                    shorter = "reference" if reference_line is None else "candidate"
                    result["mismatch"] = f"the {shorter} trace ends after cycle {result['cycles']}"
                    result["mismatch_cycle"] = result["cycles"] + 1
                    comparing = False
                elif reference_line[1] != candidate_line[1]:
                    cycle, reference_values = reference_line
                    candidate_values = candidate_line[1]
                    differences = [f"    {name}: reference {reference_values[index]}, "
                                   f"candidate {candidate_values[index]}"
                                   for index, name in enumerate(names)
                                   if reference_values[index] != candidate_values[index]]
                    result["mismatch"] = f"first mismatch at clk cycle {cycle}\n" + "\n".join(differences)
                    result["mismatch_cycle"] = cycle
                    comparing = False
                else:
                    result["cycles"] = reference_line[0]

            # Look for the first long request in the reference
            if reference_line is None or result["over_edge"] is not None:
                continue
            cycle, values = reference_line
            if values[valid] != "1" or values[ready] != "1":
                continue
            length = request_length(values[data], LENGTH_FIELD)
            if length is None and comparing:
                result["error"] = f"the request accepted at clk edge {cycle + 1} has an unknown length"
                return result
            if length is not None and length > limit:
                result["over_edge"] = cycle + 1
                result["over_length"] = length
                comparing = False
    except ValueError as error:
        result["error"] = str(error)
    return result


def report_cut_run(run, verdicts, reference_path, candidate_path, ports, limit):
    # Print the run's row and return 1 where it differs
    result = compare_to_cut(reference_path, candidate_path, ports, limit)
    if result["error"]:
        fail(f"{run}: {result['error']}")
    over = "none" if result["over_edge"] is None else f"edge {result['over_edge']}"
    if result["mismatch"]:
        stopped = f"cycle {result['mismatch_cycle']}"
    elif result["over_edge"] is not None:
        stopped = f"edge {result['over_edge']}"
    else:
        stopped = "end"
    outcome = "MISMATCH" if result["mismatch"] else "PASS"
    print(f"{run:<24} {verdicts['reference']:>10} {verdicts['candidate']:>10} {over:>12} {stopped:>12} "
          f"{result['cycles']:>8}  {outcome}")
    if result["over_edge"] is not None:
        print(f"trace_compare: {run}: a {result['over_length']}-byte work request is accepted at clk edge "
              f"{result['over_edge']}, so at most cycles 1 to {result['over_edge'] - 1} are compared")
    if result["mismatch"]:
        print(f"trace_compare: {run}: {result['mismatch']}")
        return 1
    return 0


def compare_to_edge(reference_path, candidate_path, ports, edge):
    # Compare line by line up to line edge - 1, which holds the values that
    # edge samples, or whole where edge is None. Both traces are read to the
    # end, so that a broken trace fails.
    result = {"cycles": 0, "mismatch": None, "mismatch_cycle": None, "error": None}
    names = [name for name, _, _ in ports]
    for name in ("wr_valid", "wr_ready"):
        if name not in names:
            result["error"] = f"the top has no port {name}"
            return result
    valid = names.index("wr_valid")
    ready = names.index("wr_ready")
    header = "cycle " + " ".join(f"{name}:{direction}{width}" for name, direction, width in ports)
    for path in (reference_path, candidate_path):
        with open(path) as trace:
            if trace.readline().strip() != header:
                result["error"] = f"{path.name} does not list the ports of the top"
                return result

    last = None if edge is None else edge - 1
    reference = trace_lines(reference_path, len(names))
    candidate = trace_lines(candidate_path, len(names))
    comparing = True
    accepted = None
    try:
        while True:
            reference_line = next(reference, None)
            candidate_line = next(candidate, None)
            if reference_line is None and candidate_line is None:
                break
            if not comparing:
                continue
            if reference_line is None or candidate_line is None:
                shorter = "reference" if reference_line is None else "candidate"
                result["mismatch"] = f"the {shorter} trace ends after cycle {result['cycles']}"
                result["mismatch_cycle"] = result["cycles"] + 1
                comparing = False
                continue
            cycle, reference_values = reference_line
            candidate_values = candidate_line[1]
            if last is not None and cycle > last:
                comparing = False
                continue
            if reference_values != candidate_values:
                differences = [f"    {name}: reference {reference_values[index]}, "
                               f"candidate {candidate_values[index]}"
                               for index, name in enumerate(names)
                               if reference_values[index] != candidate_values[index]]
                result["mismatch"] = f"first mismatch at clk cycle {cycle}\n" + "\n".join(differences)
                result["mismatch_cycle"] = cycle
                comparing = False
                continue
            result["cycles"] = cycle
            if cycle == last:
                accepted = (reference_values[valid], reference_values[ready])
    except ValueError as error:
        result["error"] = str(error)
        return result

    # Hold the cut to a request that the traces show accepted at that edge
    if result["mismatch"] or last is None:
        return result
    if result["cycles"] < last:
        result["error"] = f"the traces end after cycle {result['cycles']}, before the cut at clk edge {edge}"
    elif accepted != ("1", "1"):
        result["error"] = (f"cycle {last} shows wr_valid {accepted[0] if accepted else '-'} and wr_ready "
                           f"{accepted[1] if accepted else '-'}, so clk edge {edge} accepts no work request")
    return result


def report_outcome_run(run, verdicts, outcomes, reference_path, candidate_path, ports):
    # Print the run's row and return 1 where it differs or cannot be cut.
    # Where the two logs name different edges, the earlier one is the cut.
    cut = "-"
    result = {"cycles": "-", "mismatch": None, "error": None}
    disagree = None
    errors = [error for _, error in outcomes.values() if error]
    if errors:
        result["error"] = "; ".join(errors)
    else:
        named = {side: "none" if edge is None else f"edge {edge}" for side, (edge, _) in outcomes.items()}
        known = [edge for edge, _ in outcomes.values() if edge is not None]
        edge = min(known) if known else None
        cut = "none" if edge is None else f"edge {edge}"
        if named["reference"] != named["candidate"]:
            disagree = (f"the reference log names {named['reference']} and the candidate log "
                        f"{named['candidate']}")
        result = compare_to_edge(reference_path, candidate_path, ports, edge)
        if disagree and not result["mismatch"] and not result["error"]:
            result["error"] = f"{disagree}, though the traces match up to {cut}"
            disagree = None
    if result["error"]:
        stopped = "-"
        outcome = "ERROR"
    elif result["mismatch"]:
        stopped = f"cycle {result['mismatch_cycle']}"
        outcome = "MISMATCH"
    else:
        stopped = "end" if cut == "none" else cut
        outcome = "PASS"
    print(f"{run:<24} {verdicts['reference']:>10} {verdicts['candidate']:>10} {cut:>12} {stopped:>12} "
          f"{result['cycles']:>8}  {outcome}")
    if cut.startswith("edge"):
        edge = int(cut.split()[1])
        print(f"trace_compare: {run}: the work request of the first lookup whose outcome differs is accepted at "
              f"clk edge {edge}, so at most cycles 1 to {edge - 1} are compared")
    if disagree:
        print(f"trace_compare: {run}: {disagree}")
    if result["error"]:
        print(f"trace_compare: {run}: {result['error']}")
        return 1
    if result["mismatch"]:
        print(f"trace_compare: {run}: {result['mismatch']}")
        return 1
    return 0


def read_expected(path):
    # Read run, first differing clk cycle, ports and reason, tab separated
    expected = {}
    if not Path(path).is_file():
        fail(f"{path} not found")
    text = Path(path).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[1].isdigit() or not fields[2] or not fields[3].strip():
            fail(f"{path} line {number}: expected run, clk cycle, ports and reason separated by tabs")
        if fields[0] in expected:
            fail(f"{path} line {number}: {fields[0]} is listed twice")
        expected[fields[0]] = (int(fields[1]), sorted(fields[2].split(",")), fields[3].strip())
    if not expected:
        fail(f"{path} lists no run")
    return expected


def judge_expected(run, mismatch, entry):
    # Return 1 unless the run differs first at exactly the listed cycle and ports
    cycle, ports, reason = entry
    if mismatch is None:
        print(f"trace_compare: {run}: listed to differ at clk cycle {cycle}, but matches")
        return 1
    found = re.match(r"first mismatch at clk cycle (\d+)", mismatch)
    seen = sorted(re.findall(r"^\s+(\S+): reference", mismatch, re.M))
    if found is None or int(found.group(1)) != cycle or seen != ports:
        print(f"trace_compare: {run}: listed to differ first at clk cycle {cycle} at {','.join(ports)}, "
              f"differs first at {found.group(1) if found else 'an unread cycle'} at {','.join(seen) or 'no port'}")
        return 1
    print(f"trace_compare: {run}: differs as listed ({reason})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run the full testbench of the current tree, or of --bench, on a "
                                                 "candidate RTL (the "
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
    parser.add_argument("--bench", metavar="FOLDER",
                        help="folder whose design.json names the testbench files and runs, relative to it, in place "
                             "of the current tree's")
    parser.add_argument("--cut-above-length", type=int, metavar="BYTES",
                        help="compare each run only up to the first clk edge that accepts a work request whose "
                             "payload length is above BYTES, and whole where it posts none")
    parser.add_argument("--cut-at-cache-outcome", action="store_true",
                        help="compare each run only up to the clk edge that the testbench names in its line "
                             "'TRACE cache_outcome_differs edge N', and whole where it names none")
    parser.add_argument("--expected-differences", metavar="FILE",
                        help="table of runs that must differ, each at its named clk cycle and ports, with the reason; "
                             "every other run must match")
    args = parser.parse_args()
    if args.cut_above_length is not None and args.cut_at_cache_outcome:
        fail("--cut-above-length and --cut-at-cache-outcome exclude each other")
    expected = {}
    if args.expected_differences:
        if args.cut_above_length is not None or args.cut_at_cache_outcome:
            fail("--expected-differences applies to whole runs only")
        expected = read_expected(args.expected_differences)
    start = time.time()

    # Read the bench from the current tree or the named folder
    design = json.loads((ROOT / "design.json").read_text())
    bench_design = design
    bench_root = ROOT
    if args.bench:
        bench_root = Path(args.bench).resolve()
        if not (bench_root / "design.json").is_file():
            fail(f"{bench_root / 'design.json'} not found")
        bench_design = json.loads((bench_root / "design.json").read_text())
    bench = bench_design["bench"]
    bench_files = [bench_root / name for name in bench["files"]]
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
    if args.bench:
        print(f"trace_compare: both trees run the testbench of the folder {args.bench}, {len(runs)} runs")
    else:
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
        if tree_design.get("top") != bench_design["top"]:
            fail(f"the {side} top is {tree_design.get('top')}, the bench expects {bench_design['top']}")
        sources = [tree / name for name in tree_design["files"]]
        missing = [str(path) for path in sources if not path.is_file()]
        if missing:
            fail(f"the {side} lacks {len(missing)} RTL files, such as {missing[0]}")
        models = sorted((tree / "macros").glob("*.v"))
        ports = top_ports(tree, tree_design)
        recorder = work / f"{side}_recorder.sv"
        write_recorder(recorder, bench["top"], ports, args.force_low,
                       watch_requests=args.cut_above_length is not None or args.cut_at_cache_outcome)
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
    cut = args.cut_above_length
    if args.cut_at_cache_outcome:
        print("trace_compare: each run is compared up to the clk edge that accepts the work request of its first "
              "lookup whose outcome differs between 256 and 512 entries, as the testbench names it, and whole "
              "where it names none")
        print(f"{'run':<24} {'reference':>10} {'candidate':>10} {'cut':>12} {'stopped':>12} {'cycles':>8}"
              f"  result")
    elif cut is None:
        print(f"{'run':<24} {'reference':>10} {'candidate':>10} {'cycles':>8}  result")
    else:
        print(f"trace_compare: each run is compared up to the first clk edge that accepts a work request above "
              f"{cut} bytes (wr_data[{LENGTH_FIELD[0]}:{LENGTH_FIELD[1]}]), and whole where it posts none")
        print(f"{'run':<24} {'reference':>10} {'candidate':>10} {'over-length':>12} {'stopped':>12} {'cycles':>8}"
              f"  result")
    unknown = sorted(set(expected) - set(runs))
    if unknown:
        fail(f"{args.expected_differences} names {len(unknown)} runs that the bench lacks, such as {unknown[0]}")
    failures = 0
    for run in runs:
        name = re.sub(r"[^A-Za-z0-9_]+", "_", run.lstrip("+"))
        verdicts = {}
        outcomes = {}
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
            if cut is not None or args.cut_at_cache_outcome:
                changes = off_edge_changes(log_path)
                if changes is None:
                    fail(f"{side} run {run} left no count of work request changes between clk edges, log in {log_path}")
                if changes:
                    fail(f"{side} run {run} changed wr_valid or wr_data {changes} times between clk edges, so the "
                         f"trace does not show what each edge accepts")
            if args.cut_at_cache_outcome:
                outcomes[side] = cache_outcome_edge(log_path)
        if args.cut_at_cache_outcome:
            failures += report_outcome_run(run, verdicts, outcomes, work / f"reference_{name}.trace",
                                           work / f"candidate_{name}.trace", ports)
            continue
        if cut is not None:
            failures += report_cut_run(run, verdicts, work / f"reference_{name}.trace",
                                       work / f"candidate_{name}.trace", ports, cut)
            continue
        cycles, mismatch = compare(work / f"reference_{name}.trace", work / f"candidate_{name}.trace", ports)
        result = "match" if mismatch is None else "MISMATCH"
        print(f"{run:<24} {verdicts['reference']:>10} {verdicts['candidate']:>10} {cycles if cycles is not None else '-':>8}"
              f"  {result}")
        if mismatch:
            print(f"trace_compare: {run}: {mismatch}")
        if run in expected:
            failures += judge_expected(run, mismatch, expected[run])
        elif mismatch:
            failures += 1

    elapsed = time.time() - start
    if failures and args.cut_at_cache_outcome:
        print(f"trace_compare: FAIL, {failures} of {len(runs)} runs differ at the ports before their first lookup "
              f"whose outcome differs, or cannot be cut there ({elapsed:.0f} s)")
        return 1
    if args.cut_at_cache_outcome:
        print(f"trace_compare: PASS, {len(runs)} runs match at every port up to their first lookup whose outcome "
              f"differs between 256 and 512 entries ({elapsed:.0f} s)")
        return 0
    if failures and cut is not None:
        print(f"trace_compare: FAIL, {failures} of {len(runs)} runs differ at the ports before their first work "
              f"request above {cut} bytes ({elapsed:.0f} s)")
        return 1
    if cut is not None:
        print(f"trace_compare: PASS, {len(runs)} runs match at every port up to their first work request above "
              f"{cut} bytes ({elapsed:.0f} s)")
        return 0
    if failures and expected:
        print(f"trace_compare: FAIL, {failures} of {len(runs)} runs differ at the ports other than as listed in "
              f"{args.expected_differences} ({elapsed:.0f} s)")
        return 1
    if failures:
        print(f"trace_compare: FAIL, {failures} of {len(runs)} runs differ at the ports ({elapsed:.0f} s)")
        return 1
    if expected:
        print(f"trace_compare: PASS, {len(runs) - len(expected)} runs match at every port in every clk cycle, and "
              f"{len(expected)} differ first exactly as listed in {args.expected_differences} ({elapsed:.0f} s)")
        return 0
    print(f"trace_compare: PASS, {len(runs)} runs match at every port in every clk cycle ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
