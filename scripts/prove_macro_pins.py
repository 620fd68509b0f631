#!/usr/bin/env python3
# Macro pins of a patched module against the original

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
NAME = "macro_pins"
STATE_TYPE = re.compile(r"dff|latch|mem|^\$_?ff|^\$_?sr", re.I)

ASSUMPTIONS = [
    "both versions start in the same state: every flip-flop of the module holds the same value in both, and so "
    "does the state inside each black box",
    "each black box is cut: its input pins are compared, and its outputs are free inputs shared by both versions, "
    "so any read data and any gated clock are covered",
    "each flip-flop is cut: its present value is a free input shared by both versions, and its next value and "
    "clock are compared, so every state is covered, reachable or not, and so is every clocking",
    "reset is a free input like any other and is not assumed",
    "logic is two-valued, so X is not modelled",
    "internal nets are not compared, only the points listed below",
]


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    say(message)
    say("FAIL")
    sys.exit(1)


def run_yosys(script, log_path, timeout, what):
    command = ["yosys", "-q", "-l", str(log_path), "-s", str(script)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout} s, log in {log_path}")
    except OSError as error:
        fail(f"{what} could not start: {error}")
    if result.returncode != 0:
        for line in (result.stdout + result.stderr).strip().splitlines()[-10:]:
            print(f"    {line}")
        fail(f"{what} failed (exit {result.returncode}), log in {log_path}")
    return log_path.read_text()


def read_module(netlist, name):
    modules = json.loads(netlist.read_text())["modules"]
    if name not in modules:
        fail(f"{netlist} has no module {name}")
    return modules, modules[name]


def width(port):
    return len(port["bits"])


def value(signal):
    # Value in the first step of a WaveJSON signal, as a bit string
    wave = signal.get("wave", "")
    if wave[:1] in ("0", "1"):
        return wave[0]
    if wave[:1] == "=" and signal.get("data"):
        bits = signal["data"][0]
        if re.fullmatch(r"[01]+", bits):
            return bits
    return None


def shown(bits):
    if len(bits) <= 8:
        return bits
    return "0x" + format(int(bits, 2), "x").zfill((len(bits) + 3) // 4)


def main():
    parser = argparse.ArgumentParser(description="Prove that a patch to one module leaves its outputs, the input "
                                                 "pins of every module it instantiates and its next state equal "
                                                 "to the original's in every state.")
    parser.add_argument("source", help="folder with a design.json and its RTL")
    parser.add_argument("--patch", required=True, help="patch applied with patch -p1 to a copy of the RTL")
    parser.add_argument("--module", default="ude_payload_buf", help="module under proof")
    parser.add_argument("--work", default="build/lp/checks/macro_pins", help="folder for the copy, scripts and logs")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each Yosys run")
    args = parser.parse_args()
    start = time.time()

    # Find the module and the rest of the design
    if shutil.which("yosys") is None:
        fail("yosys not found on the path")
    source = Path(args.source).resolve()
    design_file = source / "design.json"
    if not design_file.is_file():
        fail(f"{design_file} not found")
    design = json.loads(design_file.read_text())
    module_file = f"rtl/{args.module}.v"
    if module_file not in design.get("files", []):
        fail(f"{module_file} is not a file of {design_file}")
    for name in design["files"]:
        if not (source / name).is_file():
            fail(f"{source / name} not found")
    patch = Path(args.patch).resolve()
    if not patch.is_file():
        fail(f"{args.patch} not found")

    # Patch a copy of the RTL
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    tree = work / "patched"
    shutil.copytree(source / "rtl", tree / "rtl")
    result = subprocess.run(["patch", "-p1", "-s", "-d", str(tree), "-i", str(patch)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{args.patch} does not apply: {(result.stdout + result.stderr).strip()}")
    names = {path.name for path in (tree / "rtl").iterdir()} | {path.name for path in (source / "rtl").iterdir()}
    changed = sorted(f"rtl/{name}" for name in names
                     if not (tree / "rtl" / name).is_file() or not (source / "rtl" / name).is_file()
                     or (tree / "rtl" / name).read_bytes() != (source / "rtl" / name).read_bytes())
    if changed != [module_file]:
        fail(f"{args.patch} changes {', '.join(changed) or 'nothing'}, and the proof needs a change to "
             f"{module_file} alone")
    say(f"{module_file} of {args.source} against a copy patched with {args.patch}, work in {work}")

    # Read both versions, every other module as a black box
    netlist = work / "read.il"
    read_json = work / "read.json"
    others = [str(source / name) for name in design["files"] if name != module_file]
    read_script = work / "read.ys"
    read_script.write_text("\n".join([
        "read_verilog -lib " + " ".join(shlex.quote(name) for name in others),
        f"read_verilog {shlex.quote(str(source / module_file))}",
        f"rename {args.module} reference",
        f"read_verilog {shlex.quote(str(tree / module_file))}",
        f"rename {args.module} patched",
        "hierarchy -check",
        "proc",
        "opt_clean",
        f"write_rtlil {shlex.quote(str(netlist))}",
        f"write_json {shlex.quote(str(read_json))}",
    ]) + "\n")
    say(f"reading both versions, log in {work / 'read.log'}")
    run_yosys(read_script, work / "read.log", args.timeout, "reading the RTL")

    # List the black boxes and flip-flops of each version
    modules, reference = read_module(read_json, "reference")
    _, patched = read_module(read_json, "patched")
    boxes = {}
    flops = {}
    for label, module in (("reference", reference), ("patched", patched)):
        boxes[label] = {}
        flops[label] = 0
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if not kind.startswith("$"):
                if modules.get(kind, {}).get("attributes", {}).get("blackbox") is None:
                    fail(f"{label}: {cell_name} is an instance of {kind}, which is not a black box")
                boxes[label][cell_name] = kind
            elif kind == "$dff":
                flops[label] += int(cell["parameters"]["WIDTH"], 2)
            elif STATE_TYPE.search(kind):
                fail(f"{label}: {cell_name} is a {kind}, and the proof cuts plain flip-flops only")
    if boxes["reference"] != boxes["patched"]:
        fail("the two versions instantiate different black boxes")
    if flops["reference"] != flops["patched"]:
        fail(f"the reference has {flops['reference']} flip-flop bits and the patched copy {flops['patched']}")
    if not boxes["reference"]:
        fail(f"{args.module} instantiates no module, so it has no macro pins")
    box_types = sorted(set(boxes["reference"].values()))
    for instance, kind in sorted(boxes["reference"].items()):
        say(f"black box {instance} ({kind})")
    say(f"{flops['reference']} flip-flop bits in each version")

    # Cut the black boxes and flip-flops, and prove the miter
    cut_json = work / "cut.json"
    witness = work / "witness.json"
    evert = " ".join(f"{label}/t:{kind}" for label in ("reference", "patched") for kind in box_types)
    prove_script = work / "prove.ys"
    prove_script.write_text("\n".join([
        f"read_rtlil {shlex.quote(str(netlist))}",
        f"expose -evert {evert}",
        "expose -evert-dff reference/t:$dff patched/t:$dff",
        "opt_clean",
        f"write_json {shlex.quote(str(cut_json))}",
        "miter -equiv -flatten -make_outputs reference patched miter",
        "hierarchy -top miter",
        f"sat -prove trigger 0 -show-ports -timeout {args.timeout} -dump_json {shlex.quote(str(witness))} miter",
    ]) + "\n")
    say("assumptions:")
    for assumption in ASSUMPTIONS:
        print(f"    {assumption}")
    say(f"proving, log in {work / 'prove.log'}")
    proof_start = time.time()
    log = run_yosys(prove_script, work / "prove.log", args.timeout, "the proof")
    proof_time = time.time() - proof_start

    # Check the cut
    _, cut_reference = read_module(cut_json, "reference")
    _, cut_patched = read_module(cut_json, "patched")
    ports = {name: (port["direction"], width(port)) for name, port in cut_reference["ports"].items()}
    if ports != {name: (port["direction"], width(port)) for name, port in cut_patched["ports"].items()}:
        fail("the cut versions have different ports")
    used = {}
    for label, module in (("reference", cut_reference), ("patched", cut_patched)):
        for cell_name, cell in module["cells"].items():
            if not cell["type"].startswith("$") or STATE_TYPE.search(cell["type"]):
                fail(f"{label}: {cell_name} ({cell['type']}) is left after the cut")
        used[label] = set()
        for cell in module["cells"].values():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output":
                    used[label].update(bit for bit in bits if isinstance(bit, int))
        for port in module["ports"].values():
            if port["direction"] == "output":
                used[label].update(bit for bit in port["bits"] if isinstance(bit, int))
        state = sum(1 for name, port in module["ports"].items() if name.endswith(".q") and port["direction"] == "input"
                    for bit in port["bits"] if bit in used[label])
        if state != flops[label]:
            fail(f"{label}: {state} state inputs in use for {flops[label]} flip-flop bits")
    outputs = [name for name, port in reference["ports"].items() if port["direction"] == "output"]
    pins = {}
    for instance, kind in boxes["reference"].items():
        for pin, port in modules[kind]["ports"].items():
            name = f"{instance}.{pin}"
            expected = "output" if port["direction"] == "input" else "input"
            if ports.get(name) != (expected, width(port)):
                fail(f"{name} is not a cut {expected} of {width(port)} bits")
            if expected == "output":
                pins.setdefault(instance, []).append(name)
    compared = [name for name, (direction, _) in ports.items() if direction == "output"]
    pin_names = {name for group in pins.values() for name in group}
    next_state = [name for name in compared if name not in outputs and name not in pin_names]
    bits = sum(ports[name][1] for name in compared)
    say(f"compared points: {len(compared)} ({bits} bits)")
    print(f"    outputs of {args.module}: {' '.join(sorted(outputs))}")
    for instance in sorted(pins):
        print(f"    input pins of {instance}: " +
              " ".join(f"{name.split('.', 1)[1]}[{ports[name][1]}]" for name in pins[instance]))
    print(f"    next value and clock of each flip-flop: {len(next_state)} points")

    # Read the verdict
    problem = re.search(r"Solving problem with (\d+) variables and (\d+) clauses", log)
    proven = "SAT proof finished - no model found: SUCCESS!" in log
    refuted = "SAT proof finished - model found: FAIL!" in log
    if problem is None or proven == refuted:
        fail(f"the proof is undecided or its log is not understood, log in {work / 'prove.log'}")
    say(f"SAT problem of {problem.group(1)} variables and {problem.group(2)} clauses, solved in {proof_time:.1f} s")
    elapsed = time.time() - start
    if proven:
        say(f"PASS, from any state shared by both versions, every output, black-box input pin and next state of "
            f"{args.module} is equal ({elapsed:.1f} s)")
        return 0

    # Name the points that differ in the witness
    if not witness.is_file():
        fail(f"the proof failed and left no witness in {witness}")
    signals = {signal["name"]: signal for signal in json.loads(witness.read_text()).get("signal", [])}
    differing = []
    for name in compared:
        gold = value(signals.get(f"gold_{name}", {}))
        gate = value(signals.get(f"gate_{name}", {}))
        if gold is None or gate is None:
            fail(f"the witness gives no value for {name}")
        if gold != gate:
            differing.append((name, gold, gate))
    if not differing:
        fail("the witness shows no differing point")
    say(f"witness from one state shared by both versions, which need not be reachable: {len(differing)} "
        f"{'point differs' if len(differing) == 1 else 'points differ'}")
    for name, gold, gate in differing:
        print(f"    differs: {name}  reference {shown(gold)}  patched {shown(gate)}")

    # Leave out the names of flip-flops whose bits another name carries
    context = []
    for name in sorted(name for name, (direction, size) in ports.items() if direction == "input" and size <= 8
                       and any(bit in used["reference"] for bit in cut_reference["ports"][name]["bits"])):
        observed = value(signals.get(f"in_{name}", {}))
        if observed is None:
            fail(f"the witness gives no value for input {name}")
        context.append(f"{name}={shown(observed)}")
    say("witness inputs and state of 8 bits or fewer:")
    for first in range(0, len(context), 6):
        print("    " + " ".join(context[first:first + 6]))
    say(f"FAIL, {args.patch} changes {' '.join(name for name, _, _ in differing)} ({elapsed:.1f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
