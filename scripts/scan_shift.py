#!/usr/bin/env python3
# Scan shift simulation of a netlist

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
RING_CHAIN = 15
ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "scan_shift_tb.sv"
FLAVOUR_SUFFIXES = ("_L", "_SL")


def fail(message):
    print(f"scan_shift: {message}")
    print("scan_shift: FAIL")
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "clock", "position", "instance"]:
            fail(f"{path} does not start with the chain, clock, position and instance columns")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{path} line {number} has {len(fields)} fields")
            chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
            members = chains.setdefault(chain, {"clock": clock, "instances": []})
            if position != len(members["instances"]) or clock != members["clock"]:
                fail(f"{path} line {number}: chain {chain} position {position} is out of order or changes clock")
            members["instances"].append(instance)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    if chains[RING_CHAIN]["clock"] != "ring_clk":
        fail(f"chain {RING_CHAIN} is clocked by {chains[RING_CHAIN]['clock']}, expected ring_clk")
    return chains


def verilog_name(instance):
    # The chain list keeps the database's escapes, the netlist escapes the whole name
    plain = instance.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def check_instances(netlist, chains):
    text = Path(netlist).read_text()
    scan_cells = set(re.findall(r"^\s*SDF[HL]x\d_ASAP7_75t_\w+\s+(\\\S+ |\w+)\s*\(", text, re.M))
    missing = []
    for chain, members in chains.items():
        for instance in members["instances"]:
            if verilog_name(instance) not in scan_cells:
                missing.append(instance)
    listed = sum(len(members["instances"]) for members in chains.values())
    print(f"scan_shift: {len(scan_cells)} scan flops in the netlist, {listed} in the chain list")
    if missing:
        fail(f"{len(missing)} listed flops are not scan flops of the netlist, such as {missing[0]}")
    if listed != len(scan_cells):
        fail(f"{len(scan_cells) - listed} scan flops of the netlist are on no chain")


def write_cell_models(model_dir, work):
    # The kit has RVT models only, so the LVT and SLVT ones are renamed copies
    sources = sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"no ASAP7 cell models in {model_dir}")
    files = [str(path) for path in sources]
    copies = work / "cell_models"
    copies.mkdir(parents=True, exist_ok=True)
    for path in sources:
        text = path.read_text()
        for suffix in FLAVOUR_SUFFIXES:
            copy = copies / path.name.replace("_RVT_", f"_{suffix[1:]}VT_")
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t{suffix}", text))
            files.append(str(copy))
    return files


def write_order_probe(path, chains):
    longest = max(len(members["instances"]) for members in chains.values())
    lines = ["// Scan order probe, written by scripts/scan_shift.py", "",
             "module scan_order_probe;", f"  wire qn [0:{CHAINS - 1}][0:{longest - 1}];"]
    for chain in range(CHAINS):
        for position, instance in enumerate(chains[chain]["instances"]):
            lines.append(f"  assign qn[{chain}][{position}] = scan_shift_tb.dut.{verilog_name(instance)}.QN;")
    lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="placed or final netlist")
    parser.add_argument("--chains", default="build/flow/scan_chains.tsv", help="chain list written by the stitch")
    parser.add_argument("--work", default="build/checks/scan_shift", help="folder for the file list and log")
    parser.add_argument("--cell-models", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro-models", default=str(ROOT / "macros"))
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files}, {top} and {plusargs} in place of its arguments")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()
    start = time.time()

    # Read the chains
    for path in (args.netlist, args.chains, TESTBENCH):
        if not Path(path).is_file():
            fail(f"{path} not found")
    chains = read_chains(args.chains)
    for chain in range(CHAINS):
        members = chains[chain]
        print(f"scan_shift: chain {chain:2d} {members['clock']:<8} {len(members['instances'])} flops")
    check_instances(args.netlist, chains)

    # Write the inputs of the run
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lengths = work / "lengths.hex"
    lengths.write_text("".join(f"{len(chains[chain]['instances']):x}\n" for chain in range(CHAINS)))
    files = write_cell_models(args.cell_models, work)
    macros = sorted(str(path.resolve()) for path in Path(args.macro_models).glob("fake*.v"))
    if not macros:
        fail(f"no macro models in {args.macro_models}")
    probe = work / "scan_order_probe.sv"
    write_order_probe(probe, chains)
    files += macros + [str(Path(args.netlist).resolve()), str(probe), str(TESTBENCH)]
    file_list = work / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    # Simulate
    command = args.simulator.format(files=shlex.quote(str(file_list)), top="scan_shift_tb",
                                    plusargs=shlex.quote(f"+lengths={lengths}"))
    log_path = work / "sim.log"
    print(f"scan_shift: simulating {args.netlist}, log in {log_path}")
    print(f"scan_shift: {command}")
    results = {}
    verdict = None
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, start_new_session=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan shift:"):
                    print(line.rstrip())
                    position = re.match(r"scan shift: chain (\d+) position (\d+) holds", line)
                    if position:
                        instance = chains[int(position.group(1))]["instances"][int(position.group(2))]
                        print(f"scan_shift:     that flop is {instance} in the chain list")
                match = re.match(r"CHAIN (\d+) length (\d+) first_known (-?\d+) compared (\d+) "
                                 r"mismatches (\d+) order_errors (\d+) (PASS|FAIL)", line)
                if match:
                    results[int(match.group(1))] = match.groups()[1:]
                elif line.strip() in ("SCAN SHIFT PASS", "SCAN SHIFT FAIL"):
                    verdict = line.split()[-1]
                if time.time() - start > args.timeout:
                    os.killpg(process.pid, 9)
                    fail(f"time-out after {args.timeout} s")
            status = process.wait()
        except OSError as error:
            fail(f"cannot start the simulator: {error}")

    # Judge each chain
    print(f"{'chain':>5} {'clock':<8} {'length':>6} {'first out':>9} {'bits':>5} {'errors':>6} {'order':>6}  result")
    failed = 0
    for chain in range(CHAINS):
        if chain not in results:
            print(f"{chain:>5} {chains[chain]['clock']:<8} {len(chains[chain]['instances']):>6} "
                  f"{'-':>9} {'-':>5} {'-':>6} {'-':>6}  no result")
            failed += 1
            continue
        length, first_known, compared, mismatches, order_errors, result = results[chain]
        print(f"{chain:>5} {chains[chain]['clock']:<8} {length:>6} {first_known:>9} {compared:>5} "
              f"{mismatches:>6} {order_errors:>6}  {result}")
        if result != "PASS":
            failed += 1
    elapsed = time.time() - start
    if status != 0 or verdict != "PASS" or failed:
        print(f"scan_shift: simulator exit {status}, testbench verdict {verdict}, {failed} chains failed "
              f"({elapsed:.0f} s)")
        print("scan_shift: FAIL")
        return 1
    print(f"scan_shift: PASS, {CHAINS} chains shift unchanged ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
