#!/usr/bin/env python3
"""Power of one level's final layout at the kit's SS, TT and FF corners.

The script reads a level's routed layout (its final DEF), the run folder of
the level's sign-off (its report.json, the parasitics that it extracted at
each corner and the activity of its workload run on the final netlist) and
the level's sign-off configuration (the limits' power for each macro). For
each corner it writes copies of the macros' Liberty files, runs
flow/power_corners.tcl in OpenROAD, and sums the instance table by group and
by component. It then adds the limits' power to each macro instance, as
sign-off does, and checks the TT total against the power_mw of the sign-off
run whose activity and parasitics it read.

The Liberty copies of the macros: the kit's macro views give the read data
pins rising_edge arcs from clk. With them, the timer gives the nets that
those pins drive no switching power (0 mW on the base at TT, against
0.137 mW with the copy), though the workload's activity names
every such pin. The copy makes these arcs combinational, which leaves
delays and energies as they are. The power session defines no clock (every
pin has its activity from the workload), and the clock networks are found
afterwards with the macros' arcs disabled, so that read data does not count
as a clock.

The macro views are typical only: the same view is read at every corner,
and each figure is an estimate.

Every missing input ends the script with an error: a final DEF that is not
built, a sign-off run made on another layout, a corner without its
parasitics, a missing activity file, a Liberty file that is not found or
whose arcs are not where they are looked for, a corner's run that fails or
writes no table, or a TT total away from sign-off's.
"""

import argparse
import concurrent.futures
import csv
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
GROUPS = ("macro", "clock", "sequential", "combinational")
COMPONENTS = ("internal", "switching", "leakage")


class PowerError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_config(path, seen=None):
    """Read a sign-off configuration and the files it includes."""
    seen = seen or set()
    path = Path(path)
    if path in seen:
        raise PowerError(f"{path} includes itself")
    seen.add(path)
    if not path.exists():
        raise PowerError(f"no sign-off configuration {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    merged = {"macro_mw": {}, "macros": []}
    include = config.get("include")
    for name in [include] if isinstance(include, str) else (include or []):
        inner = read_config(name, seen)
        merged["macro_mw"].update(inner["macro_mw"])
        merged["macros"] += inner["macros"]
    merged["macro_mw"].update(config.get("power", {}).get("macro_mw", {}))
    merged["macros"] += config.get("macro", [])
    if "name" in config:
        merged["name"] = config["name"]
    return merged


def liberty_lines(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read().splitlines(keepends=True)


def group_walk(lines):
    """Yield each line with the stack of Liberty groups that hold it."""
    stack = []
    for line in lines:
        yield line, tuple(stack)
        code = line.split("/*")[0]
        opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", code)
        if opened:
            stack.append((opened.group(1), opened.group(2).strip().strip('"')))
            code = code[opened.end():]
        for _ in range(code.count("}")):
            if stack:
                stack.pop()


def copy_macro_liberty(source, target):
    """Make the read data arcs from clk combinational; return how many."""
    changed = 0
    out = []
    for line, stack in group_walk(liberty_lines(source)):
        names = [group for group, _ in stack]
        if names and names[-1] == "timing" and re.match(r"\s*timing_type\s*:\s*rising_edge\s*;", line):
            line = re.sub(r"rising_edge", "combinational", line)
            changed += 1
        out.append(line)
    if changed == 0:
        raise PowerError(f"{source}: no rising_edge arc found to make combinational")
    Path(target).write_text("".join(out))
    return changed


def corner_conditions(path):
    """Voltage and temperature that a Liberty file states."""
    text = "".join(liberty_lines(path)[:400])
    volts = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", text)
    if not volts or not temperature:
        raise PowerError(f"{path}: no nom_voltage or nom_temperature")
    return float(volts.group(1)), float(temperature.group(1))


def run_corner(corner, args, liberty_dir, work, macro_cells):
    """Run the corner's session and return its table's rows."""
    spef = Path(args.signoff) / "parasitics" / f"{corner}.spef"
    if not spef.exists() or spef.stat().st_size == 0:
        raise PowerError(f"{corner}: no parasitics in {spef}")
    corner_dir = work / corner
    corner_dir.mkdir(parents=True, exist_ok=True)

    # The settings' Liberty list names the SS files; the session finds this
    # corner's by name, and the copies stand in for the kit's macro files.
    kit = Path(args.kit_liberty)
    copies = {}
    for cell in macro_cells:
        source = kit / f"{cell}.lib"
        if not source.exists():
            raise PowerError(f"{corner}: no Liberty for macro {cell} in {kit}")
        copies[source.name] = copy_macro_liberty(source, corner_dir / source.name)

    table = corner_dir / "instances.tsv"
    log = corner_dir / "power.log"
    if table.exists():
        table.unlink()
    env = dict(os.environ)
    env.update({
        "POWER_CORNER": corner,
        "POWER_DEF": str(args.def_file),
        "POWER_SPEF": str(spef),
        "POWER_ACTIVITY": str(Path(args.signoff) / "activity" / "activity.tcl"),
        "POWER_LIBERTY_DIR": str(corner_dir),
        "POWER_TABLE": str(table),
    })
    with open(log, "w") as handle:
        status = subprocess.run(args.openroad + ["-no_init", "-exit", "flow/power_corners.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    text = log.read_text(errors="replace")
    if status != 0 or re.search(r"^(Error|\[ERROR)", text, re.M) or f"power corners: {corner} table in" not in text:
        tail = "\n".join(text.splitlines()[-8:])
        raise PowerError(f"{corner}: the power session failed (exit {status}), log {log}\n{tail}")
    annotated = re.search(r"power corners: \w+, (\d+) instances, (\d+) of (\d+) pins", text)
    if not annotated or not table.exists():
        raise PowerError(f"{corner}: the power session wrote no table, log {log}")
    instances, pins_annotated, pins = (int(value) for value in annotated.groups())
    if pins == 0 or pins_annotated < 0.95 * pins:
        raise PowerError(f"{corner}: {pins_annotated} of {pins} pins carry the workload's activity, under 95%")
    with open(table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if len(rows) != instances:
        raise PowerError(f"{corner}: the table has {len(rows)} rows for {instances} instances")
    return {"rows": rows, "pins": pins, "annotated": pins_annotated, "copies": copies, "log": str(log)}


def summarize(rows, macro_mw):
    """Sum a corner's table by group and component, in mW."""
    sums = {group: {part: 0.0 for part in COMPONENTS} for group in GROUPS}
    macros = {}
    for row in rows:
        group = row["group"]
        if group not in sums:
            raise PowerError(f"instance {row['instance']} has no known group: {group}")
        for part in COMPONENTS:
            value = float(row[f"{part}_w"])
            if value != value:
                raise PowerError(f"instance {row['instance']}: {part} power is not a number")
            sums[group][part] += value * 1e3
        if group == "macro":
            macros[row["cell"]] = macros.get(row["cell"], 0) + 1
    adder = 0.0
    for cell, count in macros.items():
        if cell not in macro_mw:
            raise PowerError(f"macro {cell} has no power in the limits' [power] macro_mw")
        adder += count * macro_mw[cell]
    result = {"groups": {group: dict(parts, total=sum(parts.values())) for group, parts in sums.items()}}
    for part in COMPONENTS:
        result[part] = sum(sums[group][part] for group in GROUPS)
    result["macro_adder"] = adder
    result["macro_instances"] = sum(macros.values())
    result["groups"]["macro"]["total"] += adder
    result["groups"]["macro"]["adder"] = adder
    result["total"] = sum(result[part] for part in COMPONENTS) + adder
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--level", required=True, help="sign-off name of the level")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--record", default="runs/signoff.csv", help="recorded sign-off figures")
    parser.add_argument("--kit-liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--work", required=True, help="folder for the copies, tables and logs")
    parser.add_argument("--tolerance-mw", type=float, default=0.005,
                        help="largest difference of the TT total from sign-off's power_mw")
    parser.add_argument("--openroad", default="openroad", help="command that runs OpenROAD")
    parser.add_argument("--jobs", type=int, default=3, help="corners run side by side")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS,
                        help="corners to run; TT always, for the comparison with sign-off")
    parser.add_argument("--check-inputs", action="store_true",
                        help="check the inputs and stop before the corners' runs")
    args = parser.parse_args()
    if "TT" not in args.corners:
        parser.error("--corners must hold TT")
    corners = [corner for corner in CORNERS if corner in args.corners]
    args.openroad = args.openroad.split()
    work = Path(args.work)
    say = lambda text: print(f"power corners: {text}", flush=True)

    try:
        # The layout, and the sign-off run made on it
        if not Path(args.def_file).exists():
            raise PowerError(f"{args.level}: the final layout {args.def_file} is not built")
        report_path = Path(args.signoff) / "report.json"
        if not report_path.exists():
            raise PowerError(f"{args.level}: no sign-off run in {args.signoff} (no report.json)")
        report = json.loads(report_path.read_text())
        inputs = report.get("inputs", {})
        if args.def_file not in inputs:
            raise PowerError(f"{args.level}: the sign-off run in {args.signoff} names no input {args.def_file}")
        if inputs[args.def_file] != sha256(args.def_file):
            raise PowerError(f"{args.level}: the sign-off run in {args.signoff} was made on another "
                             f"{args.def_file}; run its parasitics and power checks again")
        signoff_mw = report.get("figures", {}).get("power_mw")
        if signoff_mw is None:
            raise PowerError(f"{args.level}: the sign-off run in {args.signoff} has no power_mw")
        activity = Path(args.signoff) / "activity" / "activity.tcl"
        if not activity.exists() or activity.stat().st_size == 0:
            raise PowerError(f"{args.level}: no activity file {activity}")
        for corner in corners:
            spef = Path(args.signoff) / "parasitics" / f"{corner}.spef"
            if not spef.exists() or spef.stat().st_size == 0:
                raise PowerError(f"{args.level}: the {corner} corner has no parasitics in {spef}")
        config = read_config(args.config)
        macro_cells = sorted({macro["name"] for macro in config["macros"]})
        if not macro_cells:
            raise PowerError(f"{args.config} names no macro")
        recorded = None
        with open(args.record) as handle:
            for row in csv.DictReader(handle):
                if row["name"] == args.level and row["figure"] == "power_mw":
                    recorded = float(row["value"])

        say(f"{args.level}: {args.def_file} (sha256 {inputs[args.def_file][:12]}), sign-off run {args.signoff}")
        if args.check_inputs:
            say(f"{args.level}: inputs complete for {', '.join(corners)}; no corner run")
            return 0
        work.mkdir(parents=True, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {corner: pool.submit(run_corner, corner, args, Path(args.kit_liberty), work, macro_cells)
                       for corner in corners}
            runs = {corner: future.result() for corner, future in futures.items()}

        results = {}
        for corner in corners:
            kit = Path(args.kit_liberty)
            reference = sorted(kit.glob(f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*"))
            if not reference:
                raise PowerError(f"{corner}: no buffer Liberty in {kit}")
            volts, temperature = corner_conditions(reference[0])
            result = summarize(runs[corner]["rows"], config["macro_mw"])
            result.update(volts=volts, temperature_c=temperature, pins=runs[corner]["pins"],
                          annotated=runs[corner]["annotated"], liberty_copies=runs[corner]["copies"])
            results[corner] = result

        # The TT total against sign-off's
        difference = results["TT"]["total"] - signoff_mw
        say(f"{args.level}: TT total {results['TT']['total']:.4f} mW, sign-off's power_mw {signoff_mw:.4f} mW "
            f"in {args.signoff}, difference {difference:+.4f} mW (at most {args.tolerance_mw} mW)")
        if recorded is not None:
            say(f"{args.level}: recorded power_mw {recorded} ({args.record}), "
                f"difference {results['TT']['total'] - recorded:+.4f} mW")
        else:
            say(f"{args.level}: no power_mw of {args.level} in {args.record}")
        if abs(difference) > args.tolerance_mw:
            raise PowerError(f"{args.level}: the TT total differs from sign-off's power_mw by {difference:+.4f} mW")

        worst = max(corners, key=lambda corner: results[corner]["total"])
        summary = {"level": args.level, "def": args.def_file, "def_sha256": inputs[args.def_file],
                   "signoff": args.signoff, "signoff_power_mw": signoff_mw, "recorded_power_mw": recorded,
                   "worst_corner": worst, "corners": results}
        (work / "summary.json").write_text(json.dumps(summary, indent=1))
        header = (f"{'corner':<7}{'V':>6}{'C':>6}{'total':>10}{'internal':>10}{'switching':>10}{'leakage':>9}"
                  f"{'macros':>9}{'clock':>8}{'seq':>8}{'comb':>8}")
        say(f"{args.level}: mW, estimates; macros include {results['TT']['macro_adder']:.1f} mW for "
            f"{results['TT']['macro_instances']} macro instances")
        print(header)
        for corner in corners:
            result = results[corner]
            groups = result["groups"]
            print(f"{corner:<7}{result['volts']:>6.2f}{result['temperature_c']:>6.0f}{result['total']:>10.3f}"
                  f"{result['internal']:>10.3f}{result['switching']:>10.3f}{result['leakage']:>9.3f}"
                  f"{groups['macro']['total']:>9.3f}{groups['clock']['total']:>8.3f}"
                  f"{groups['sequential']['total']:>8.3f}{groups['combinational']['total']:>8.3f}")
        say(f"{args.level}: worst corner {worst}, {results[worst]['total']:.3f} mW; summary in {work / 'summary.json'}")
        say(f"{args.level}: PASS")
        return 0
    except PowerError as error:
        say(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
