#!/usr/bin/env python3
# Unknown control outputs after reset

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
TESTBENCH = ROOT / "tests" / "xcheck_tb.sv"
CONTROLS = 12


def fail(message):
    print(f"xcheck: {message}")
    print("xcheck: FAIL")
    sys.exit(1)


def write_cell_models(model_dir, work):
    # The kit has RVT models only, so the LVT and SLVT ones are renamed copies
    sources = sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"no ASAP7 cell models in {model_dir}")
    files = list(sources)
    copies = work / "cell_models"
    copies.mkdir(parents=True, exist_ok=True)
    for path in sources:
        text = path.read_text()
        for suffix in ("_L", "_SL"):
            copy = copies / path.name.replace("_RVT_", f"_{suffix[1:]}VT_")
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t{suffix}", text))
            files.append(copy)
    return files


def main():
    parser = argparse.ArgumentParser(description="Run the RTL from unknown state through reset and check that "
                                                 "no control output stays unknown.")
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--work", default="build/checks/xcheck", help="folder for the file list and log")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL before the run")
    parser.add_argument("--netlist", help="run this netlist with the kit's cell models in place of the RTL")
    parser.add_argument("--cell-models", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command with {files}, {top} and {plusargs} in place of its arguments")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_args()
    start = time.time()

    # Collect the RTL and the macro models
    design = json.loads(Path(args.design).read_text())
    sources = [ROOT / name for name in design["files"]]
    models = sorted((ROOT / "macros").glob("*.v"))
    for path in sources + models + [TESTBENCH]:
        if not path.is_file():
            fail(f"{path} not found")
    if not models:
        fail("no macro models in macros/")
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Patch a copy of the RTL
    if args.patch:
        copy = work / "tree"
        for path in sources:
            target = copy / path.relative_to(ROOT)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(path, target)
        result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(Path(args.patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout.rstrip())
        if result.returncode != 0:
            fail(f"{args.patch} does not apply: {result.stderr.strip()}")
        sources = [copy / path.relative_to(ROOT) for path in sources]
        print(f"xcheck: RTL patched with {args.patch}")

    # Swap the RTL for a netlist
    # The kit's own clock gate model replaces the one in macros/.
    if args.netlist:
        if args.patch:
            fail("a patch applies to the RTL, not to a netlist")
        if not Path(args.netlist).is_file():
            fail(f"{args.netlist} not found")
        sources = write_cell_models(args.cell_models, work) + [Path(args.netlist).resolve()]
        models = [path for path in models if path.name.startswith("fake")]
        print(f"xcheck: netlist {args.netlist} with the cell models of {args.cell_models}")
    else:
        print(f"xcheck: {len(sources)} RTL files from {args.design}")

    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in models + sources + [TESTBENCH]) + "\n")
    print(f"xcheck: {len(models)} macro models from macros/")

    # Simulate
    command = args.simulator.format(files=shlex.quote(str(file_list)), top="xcheck_tb", plusargs="")
    log_path = work / "sim.log"
    print(f"xcheck: {command}")
    print(f"xcheck: log in {log_path}")
    outputs = {}
    verdict = None
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, start_new_session=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith("xcheck:"):
                    print(line.rstrip())
                match = re.match(r"OUTPUT (\w+) (.*) (PASS|FAIL)$", line.strip())
                if match:
                    outputs[match.group(1)] = (match.group(2), match.group(3))
                elif line.strip() in ("XCHECK PASS", "XCHECK FAIL"):
                    verdict = line.split()[-1]
                if time.time() - start > args.timeout:
                    os.killpg(process.pid, 9)
                    fail(f"time-out after {args.timeout} s")
            status = process.wait()
        except OSError as error:
            fail(f"cannot start the simulator: {error}")

    # Report each control output
    print(f"{'output':<16} {'state after reset':<36} result")
    for name, (state, result) in outputs.items():
        print(f"{name:<16} {state:<36} {result}")
    failed = [name for name, (_, result) in outputs.items() if result != "PASS"]
    elapsed = time.time() - start
    if status != 0 or verdict != "PASS" or failed or len(outputs) != CONTROLS:
        print(f"xcheck: simulator exit {status}, testbench verdict {verdict}, {len(outputs)} of {CONTROLS} outputs "
              f"reported, {len(failed)} unknown ({elapsed:.0f} s)")
        print("xcheck: FAIL")
        return 1
    print(f"xcheck: PASS, no control output unknown after reset ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
