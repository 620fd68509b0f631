#!/usr/bin/env python3
# Power survey of a signed-off layout

import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Macro instances and the enables that their wrappers give them
MACROS = [
    ("u_ah_cache.u_ah_tag", ("ce_in",)),
    ("u_ah_cache.u_ah_entry_lo", ("ce_in",)),
    ("u_ah_cache.u_ah_entry_hi", ("ce_in",)),
    ("u_qp_ctx.u_ctx_send", ("ce_in",)),
    ("u_qp_ctx.u_ctx_recv", ("ce_in",)),
    ("u_mcast_table.u_mcast_group", ("ce_in",)),
    ("u_claim.u_idx_prod", ("ren_in", "wen_in")),
    ("u_claim.u_idx_cons", ("ren_in", "wen_in")),
    ("u_payload_buf.u_pbuf0_even", ("ce_in",)),
    ("u_payload_buf.u_pbuf0_odd", ("ce_in",)),
    ("u_payload_buf.u_pbuf1_even", ("ce_in",)),
    ("u_payload_buf.u_pbuf1_odd", ("ce_in",)),
    ("u_cmpl.u_cq_stage", ("ce_in",)),
]

# Power groups of sign-off's report
GROUPS = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
          "leakage_power_mw", "internal_power_mw", "switching_power_mw", "workload_ns")
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")

# Flop classes by the cell that the register becomes
EVERY_CYCLE = {"$dff", "$sdff", "$adff"}
ENABLED = {"$dffe", "$sdffe", "$sdffce", "$adffe"}

# Cells of the layout
FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^clkbuf_")
HOLD_BUFFER = re.compile(r"^hold\d")
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


class SurveyError(Exception):
    pass


def say(message):
    print(f"power_survey: {message}", flush=True)


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise SurveyError(f"{what} is not a number: {text!r}")


# Sign-off's power figures and instances

def read_instances(path):
    # Read power/instances.tsv: one instance a line, its power in W
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        wanted = ("instance", "cell") + COLUMNS
        if any(name not in header for name in wanted):
            raise SurveyError(f"{path} lacks a column of {', '.join(wanted)}: {header}")
        rows = []
        for line_number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SurveyError(f"{path} line {line_number} has {len(fields)} fields, the header {len(header)}")
            row = dict(zip(header, fields))
            for column in COLUMNS:
                row[column] = number(row[column], f"{column} of {row['instance']} (line {line_number})") * 1e3
            rows.append(row)
    if not rows:
        raise SurveyError(f"{path} lists no instance")
    return rows


def instance_group(name):
    # Group an instance by its leading hierarchical prefix, and a cell of the
    # top by its name without the number
    name = name.lstrip("\\")
    if name.startswith("u_"):
        return name.split(".")[0]
    if CLOCK_BUFFER.match(name):
        return "clock tree"
    if HOLD_BUFFER.match(name):
        return "hold buffers"
    return re.sub(r"\d.*$", "", name) or "(unnamed)"


def clock_shares(netlist_path, power_by_instance):
    # Spread each clock buffer's power evenly over the clock pins below it
    text = Path(netlist_path).read_text()
    drivers = {}
    sinks = collections.defaultdict(list)
    buffers = {}
    for cell, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        if CLOCK_BUFFER.match(name):
            if "A" not in pins or "Y" not in pins:
                raise SurveyError(f"clock buffer {name} ({cell}) in {netlist_path} has no A and Y pins")
            buffers[name] = pins["A"]
            drivers[pins["Y"]] = name
            continue
        for pin in CLOCK_PINS:
            if pin in pins:
                sinks[pins[pin]].append(name)
    if not buffers:
        raise SurveyError(f"no clock buffer (clkbuf_*) in {netlist_path}")
    children = collections.defaultdict(list)
    for name, net in buffers.items():
        if net in drivers:
            children[drivers[net]].append(name)
    outputs = {driver: net for net, driver in drivers.items()}
    shares = collections.Counter()
    for name in buffers:
        found = list(sinks.get(outputs[name], []))
        stack = list(children[name])
        while stack:
            child = stack.pop()
            found.extend(sinks.get(outputs[child], []))
            stack.extend(children[child])
        if name not in power_by_instance:
            raise SurveyError(f"clock buffer {name} is not in power/instances.tsv")
        if not found:
            raise SurveyError(f"clock buffer {name} drives no clock pin")
        for sink in found:
            shares[sink] += power_by_instance[name] / len(found)
    sink_count = sum(len(names) for net, names in sinks.items() if net in drivers)
    say(f"{netlist_path}: {len(buffers)} clock buffers over {sink_count} clock pins")
    return shares


def survey_power(run, macro_adder_mw, tolerance_mw, netlist=None):
    run = Path(run)
    report_path = run / "report.json"
    table_path = run / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            raise SurveyError(f"{path} not found")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    missing = [name for name in GROUPS if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise SurveyError(f"{report_path} lacks the figures {', '.join(missing)}")
    figures = {name: float(figures[name]) for name in GROUPS}
    say(f"{report_path}: power_mw {figures['power_mw']:.3f}, workload {figures['workload_ns']:.0f} ns")
    rows = read_instances(table_path)
    say(f"{table_path}: {len(rows)} instances")

    # Take the macros out, and sum the standard cells by group
    macros = {}
    groups = collections.defaultdict(collections.Counter)
    power_by_instance = {}
    for row in rows:
        name = row["instance"].lstrip("\\")
        power_by_instance[name] = row["total_w"]
        macro = next((path for path, _ in MACROS if name == f"{path}.u_macro"), None)
        if macro:
            macros[macro] = {column: row[column] for column in COLUMNS}
            macros[macro]["cell"] = row["cell"]
            continue
        group = instance_group(name)
        values = groups[group]
        values["instances"] += 1
        for column in COLUMNS:
            values[column] += row[column]
        if FLOP_CELL.match(row["cell"]):
            values["flops"] += 1
            values["sequential_mw"] += row["total_w"]
        elif CLOCK_GATE_CELL.match(row["cell"]):
            values["clock_gate_mw"] += row["total_w"]
    absent = [path for path, _ in MACROS if path not in macros]
    if absent:
        raise SurveyError(f"{table_path} lacks the macros {', '.join(absent)}")

    # Give each unit its share of the clock tree
    if netlist:
        shares = clock_shares(netlist, power_by_instance)
        for sink, share in shares.items():
            macro = next((path for path, _ in MACROS if sink == f"{path}.u_macro"), None)
            if macro:
                macros[macro]["clock_tree_mw"] = macros[macro].get("clock_tree_mw", 0.0) + share
            else:
                groups[instance_group(sink)]["clock_tree_mw"] += share

    # Compare the instances with the report
    instance_sum = sum(values["total_w"] for values in groups.values()) + \
        sum(values["total_w"] for values in macros.values())
    adder = macro_adder_mw * len(MACROS)
    expected = figures["power_mw"] - adder
    difference = instance_sum - expected
    say(f"instances sum to {instance_sum:.3f} mW, power_mw less {adder:.1f} mW for the macros is "
        f"{expected:.3f} mW: {difference:+.3f} mW")
    result = {
        "run": str(run),
        "figures": figures,
        "macros": macros,
        "groups": {name: dict(values) for name, values in groups.items()},
        "instance_sum_mw": instance_sum,
        "macro_adder_mw": adder,
        "difference_mw": difference,
        "flops": sum(values["flops"] for values in groups.values()),
        "sequential_mw": sum(values["sequential_mw"] for values in groups.values()),
        "clock_gate_mw": sum(values["clock_gate_mw"] for values in groups.values()),
        "clock_tree_mw": groups["clock tree"]["total_w"] if "clock tree" in groups else 0.0,
        "clock_split": bool(netlist),
    }
    if abs(difference) > tolerance_mw:
        raise SurveyError(f"the instances differ from power_mw less the macro adder by {difference:+.3f} mW, "
                          f"more than {tolerance_mw} mW")
    return result


def print_power(result):
    figures = result["figures"]
    print()
    print(f"Power groups ({result['run']}/report.json)")
    for name in GROUPS:
        value = figures[name]
        share = "" if name in ("power_mw", "workload_ns") else f"{100.0 * value / figures['power_mw']:6.1f}%"
        print(f"  {name:<24} {value:10.3f} {share}")

    print()
    print("Macros (power/instances.tsv, mW, without the adder)")
    print(f"  {'macro':<30}{'cell':<20}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>9}")
    for path, pins in MACROS:
        values = result["macros"][path]
        print(f"  {path:<30}{values['cell']:<20}{values['internal_w']:>10.3f}{values['switching_w']:>11.4f}"
              f"{values['leakage_w']:>10.3f}{values['total_w']:>9.3f}")
    total = sum(values["total_w"] for values in result["macros"].values())
    print(f"  {'all 13':<50}{total:>40.3f}")

    print()
    print("Standard cells by unit and by name (power/instances.tsv, mW)")
    split = result["clock_split"]
    header = f"  {'group':<22}{'instances':>10}{'flops':>7}{'total':>9}{'sequential':>12}{'logic':>9}"
    print(header + (f"{'clock tree':>12}{'seq+clock':>11}" if split else ""))
    ordered = sorted(result["groups"].items(), key=lambda item: -item[1]["total_w"])
    for name, values in ordered:
        logic = values["total_w"] - values.get("sequential_mw", 0.0) - values.get("clock_gate_mw", 0.0)
        line = (f"  {name:<22}{int(values['instances']):>10}{int(values.get('flops', 0)):>7}"
                f"{values['total_w']:>9.3f}{values.get('sequential_mw', 0.0):>12.3f}{logic:>9.3f}")
        if split:
            seq_clock = values.get("sequential_mw", 0.0) + values.get("clock_gate_mw", 0.0) + \
                values.get("clock_tree_mw", 0.0)
            line += f"{values.get('clock_tree_mw', 0.0):>12.3f}{seq_clock:>11.3f}"
        print(line)
    print(f"  clock tree {result['clock_tree_mw']:.3f} mW with clock gates {result['clock_gate_mw']:.3f} mW "
          f"(clock_power_mw {figures['clock_power_mw']:.3f}), {100.0 * result['clock_tree_mw'] / figures['power_mw']:.1f}% "
          f"of power_mw and {100.0 * result['clock_tree_mw'] / result['instance_sum_mw']:.1f}% of the instances")
    print(f"  flops {result['flops']}, {result['sequential_mw']:.3f} mW (sequential_power_mw "
          f"{figures['sequential_power_mw']:.3f})")
    if split:
        macro_tree = sum(values.get("clock_tree_mw", 0.0) for values in result["macros"].values())
        print(f"  of the clock tree, {macro_tree:.3f} mW is the macros' share")


# Registers of the RTL by class and unit

def design_files(design_path):
    design = json.loads(Path(design_path).read_text())
    files = [ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    missing = [str(path) for path in files + bench if not path.is_file()]
    if missing:
        raise SurveyError(f"{design_path} names {len(missing)} missing files, such as {missing[0]}")
    return design, files, bench


def run_logged(command, log_path, timeout, what):
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, shell=isinstance(command, str), stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True, cwd=ROOT)
        except OSError as error:
            raise SurveyError(f"{what} could not start: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            raise SurveyError(f"{what} timed out after {timeout} s, log in {log_path}")
    return status


def elaborate(design, files, models, work, timeout):
    # Read the RTL with its hierarchy and turn each process into registers.
    # The macro models are read as black boxes, so their arrays are not
    # counted, and the RTL's own arrays become one register a word.
    script = work / "registers.ys"
    netlist = work / "registers.json"
    model_files = sorted(Path(models).glob("*.v"))
    if not model_files:
        raise SurveyError(f"no macro models in {models}")
    script.write_text("\n".join([
        "read_verilog -lib " + " ".join(shlex.quote(str(path)) for path in model_files),
        f"read_slang --keep-hierarchy --top {design['top']} " + " ".join(shlex.quote(str(path)) for path in files),
        f"hierarchy -top {design['top']}",
        "proc",
        "opt_expr -mux_bool -fine",
        "opt_clean",
        "memory -nordff",
        "opt_clean",
        "opt_dff",
        "setattr -set keep 1 t:$*dff*",
        "opt_merge",
        "opt_clean",
        f"write_json {shlex.quote(str(netlist))}",
    ]) + "\n")
    say(f"reading the RTL of {len(files)} files into registers, log in {work / 'registers.log'}")
    status = run_logged(["yosys", "-q", "-l", str(work / "registers.log"), "-s", str(script)],
                        work / "registers.stdout", timeout, "reading the RTL")
    if status != 0 or not netlist.is_file():
        raise SurveyError(f"reading the RTL failed (exit {status}), log in {work / 'registers.log'}")
    return json.loads(netlist.read_text())


def instance_path(module_name, top):
    # Modules kept with their hierarchy are named MODULE$TOP.PATH
    if module_name == top:
        return ""
    if f"${top}." not in module_name:
        return None
    return module_name.split(f"${top}.", 1)[1]


def public_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net["hide_name"]:
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, index, len(net["bits"])))
    return names


def bit_label(entry):
    name, index, width = entry
    return name if width == 1 else f"{name}[{index}]"


class Module:
    def __init__(self, name, body, path):
        self.name = name
        self.body = body
        self.path = path
        self.names = public_names(body)
        self.drivers = {}
        for cell_name, cell in body["cells"].items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) == "output" or port in ("Y", "Q"):
                    for bit in bits:
                        if isinstance(bit, int):
                            self.drivers[bit] = (cell_name, cell, port)
        self.ports = {}
        for port, info in body.get("ports", {}).items():
            for index, bit in enumerate(info["bits"]):
                if isinstance(bit, int):
                    self.ports[bit] = (port, index)

    def canonical(self, bit, memo=None):
        # Give bits that compute the same function of the same nets one key,
        # so that the bits of a wide enable made bit by bit fall into one bank
        memo = {} if memo is None else memo
        if not isinstance(bit, int):
            return bit
        if bit in memo:
            return memo[bit]
        memo[bit] = ("net", bit)
        key = ("net", bit)
        if bit in self.drivers:
            cell_name, cell, port = self.drivers[bit]
            kind = cell["type"]
            index = cell["connections"][port].index(bit)
            inputs = cell["connections"]
            bitwise = kind in ("$and", "$or", "$xor", "$not", "$mux") and \
                len(inputs.get("A", [])) == len(inputs[port])
            if kind == "$mux" and bitwise:
                low, high = inputs["A"][index], inputs["B"][index]
                select = self.canonical(inputs["S"][0], memo)
                if (low, high) == ("0", "1"):
                    key = select
                elif (low, high) == ("1", "0"):
                    key = ("not", select)
                elif low == high:
                    key = self.canonical(low, memo)
                else:
                    key = ("mux", select, self.canonical(low, memo), self.canonical(high, memo))
            elif kind == "$not" and bitwise:
                key = ("not", self.canonical(inputs["A"][index], memo))
            elif bitwise and len(inputs.get("B", [])) == len(inputs[port]):
                pair = sorted([self.canonical(inputs["A"][index], memo), self.canonical(inputs["B"][index], memo)],
                              key=repr)
                key = (kind, *pair)
            else:
                key = ("cell", cell_name, port, index)
        memo[bit] = key
        return key

    def label(self, bit):
        if not isinstance(bit, int):
            return str(bit)
        entries = self.names.get(bit)
        if not entries:
            return None
        # Prefer the name with the fewest levels, then the shortest
        entries = sorted(entries, key=lambda entry: (entry[0].count("."), len(entry[0])))
        return bit_label(entries[0])

    def vector(self, bits, depth):
        if all(bit in ("0", "1") for bit in bits):
            return f"{len(bits)}'b" + "".join(reversed(bits))
        if len(bits) == 1:
            return self.expression(bits[0], depth)
        for name, net in self.body["netnames"].items():
            if net["hide_name"]:
                continue
            net_bits = net["bits"]
            for start in range(len(net_bits) - len(bits) + 1):
                if net_bits[start:start + len(bits)] == bits:
                    if len(bits) == len(net_bits):
                        return name
                    return f"{name}[{start + len(bits) - 1}:{start}]"
        drivers = {self.drivers.get(bit, (None,))[0] for bit in bits}
        if len(drivers) == 1 and None not in drivers:
            return self.expression(bits[0], depth, whole=True)
        return "{...}"

    def expression(self, bit, depth=3, whole=False):
        # Write the logic behind a bit as a short expression, for the reader
        if bit in ("0", "1"):
            return bit
        label = self.label(bit)
        if label and not whole:
            return label
        if depth == 0 or bit not in self.drivers:
            return label or "..."
        _, cell, _ = self.drivers[bit]
        kind = cell["type"]
        inputs = {port: bits for port, bits in cell["connections"].items() if port not in ("Y", "Q")}
        operators = {"$and": "&", "$or": "|", "$xor": "^", "$logic_and": "&&", "$logic_or": "||", "$eq": "==",
                     "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">=", "$add": "+", "$sub": "-"}
        if kind in operators:
            return f"({self.vector(inputs['A'], depth - 1)} {operators[kind]} {self.vector(inputs['B'], depth - 1)})"
        if kind in ("$not", "$logic_not"):
            return f"!{self.vector(inputs['A'], depth - 1)}"
        if kind in ("$reduce_or", "$reduce_bool"):
            return f"|{self.vector(inputs['A'], depth - 1)}"
        if kind == "$reduce_and":
            return f"&{self.vector(inputs['A'], depth - 1)}"
        if kind == "$mux":
            return (f"({self.vector(inputs['S'], depth - 1)} ? {self.vector(inputs['B'], depth - 1)} : "
                    f"{self.vector(inputs['A'], depth - 1)})")
        return f"{kind[1:]}(...)"


def resolve_clock(modules, by_path, module, bit):
    # Follow a clock bit up through the ports to the net that drives it
    while True:
        if bit in module.ports and module.path:
            port, index = module.ports[bit]
            parent_path, _, instance = module.path.rpartition(".")
            parent = by_path[parent_path]
            cell = parent.body["cells"].get(instance) or parent.body["cells"].get("\\" + instance)
            if cell is None:
                raise SurveyError(f"instance {module.path} not found in {parent.name}")
            bit = cell["connections"][port][index]
            module = parent
            continue
        label = module.label(bit) or f"net {bit}"
        return f"{module.path}.{label}" if module.path else label


def classify_registers(netlist, top):
    modules = {}
    by_path = {}
    for name, body in netlist["modules"].items():
        if body.get("attributes", {}).get("blackbox"):
            continue
        path = instance_path(name, top)
        if path is None:
            raise SurveyError(f"module {name} is not named by its instance path")
        module = Module(name, body, path)
        modules[name] = module
        by_path[path] = module
    if "" not in by_path:
        raise SurveyError(f"top {top} not found after reading the RTL")

    registers = []
    for module in modules.values():
        for cell_name, cell in module.body["cells"].items():
            kind = cell["type"]
            if not (kind.startswith("$") and "dff" in kind):
                continue
            if kind not in EVERY_CYCLE | ENABLED:
                raise SurveyError(f"register {cell_name} in {module.name} is a {kind}, which is not classified")
            connections = cell["connections"]
            parameters = cell["parameters"]
            clock = resolve_clock(modules, by_path, module, connections["CLK"][0])
            enable = reset = None
            if kind in ENABLED:
                enable = (connections["EN"][0], int(parameters["EN_POLARITY"], 2))
            if "SRST" in connections:
                reset = (connections["SRST"][0], int(parameters["SRST_POLARITY"], 2), kind == "$sdffce")
            if "ARST" in connections:
                reset = (connections["ARST"][0], int(parameters["ARST_POLARITY"], 2), False)
            for index, (data, output) in enumerate(zip(connections["D"], connections["Q"])):
                label = module.label(output)
                if label is None:
                    raise SurveyError(f"register {cell_name} bit {index} in {module.name} has no named output")
                if data == output or (enable and enable[0] in ("0", "1") and int(enable[0]) != enable[1]):
                    klass = "reset only"
                elif enable:
                    klass = "enable"
                else:
                    klass = "every cycle"
                registers.append({
                    "path": module.path,
                    "unit": module.path.split(".")[0] if module.path else "(top)",
                    "name": re.sub(r"\[\d+\]$", "", label),
                    "bit": label,
                    "class": klass,
                    "clock": clock,
                    "enable": enable,
                    "reset": reset,
                })
    return modules, by_path, registers


def clock_domain(clock, core_clock, ring_clock):
    if clock == core_clock:
        return "core"
    if clock == ring_clock:
        return "ring"
    return "gated"


def group_banks(modules, by_path, registers, core_clock):
    # A bank is every register bit of one module under one enable, one reset
    # and the core clock
    banks = collections.OrderedDict()
    memos = collections.defaultdict(dict)
    for register in registers:
        if register["class"] != "enable" or register["clock"] != core_clock:
            continue
        module = by_path[register["path"]]
        memo = memos[register["path"]]
        enable = (module.canonical(register["enable"][0], memo), register["enable"][1])
        reset = None
        if register["reset"]:
            reset = (module.canonical(register["reset"][0], memo), *register["reset"][1:])
        key = (register["path"], repr(enable), repr(reset))
        bank = banks.setdefault(key, {"path": register["path"], "unit": register["unit"],
                                      "enable": register["enable"], "reset": register["reset"],
                                      "bits": 0, "registers": collections.Counter()})
        bank["bits"] += 1
        bank["registers"][register["name"]] += 1
    result = []
    for index, bank in enumerate(banks.values()):
        module = by_path[bank["path"]]
        enable_bit, polarity = bank["enable"]
        described = module.expression(enable_bit)
        if module.label(enable_bit):
            behind = module.expression(enable_bit, whole=True)
            if behind != described:
                described = f"{described} = {behind}"
        reset_text = "none"
        if bank["reset"]:
            reset_bit, reset_polarity, only_when_enabled = bank["reset"]
            reset_text = ("" if reset_polarity else "!") + (module.expression(reset_bit) or "?")
            reset_text += " (when enabled)" if only_when_enabled else ""
        result.append({
            "name": f"bank{index}",
            "path": bank["path"],
            "unit": bank["unit"],
            "bits": bank["bits"],
            "registers": dict(bank["registers"]),
            "enable_bit": enable_bit,
            "enable_polarity": polarity,
            "enable_text": ("" if polarity else "!") + described,
            "reset_bit": bank["reset"][0] if bank["reset"] else None,
            "reset_polarity": bank["reset"][1] if bank["reset"] else None,
            "reset_over_enable": bool(bank["reset"]) and not bank["reset"][2],
            "reset_text": reset_text,
        })
    return result


def survey_registers(design_path, models, work, timeout):
    design, files, _ = design_files(design_path)
    netlist = elaborate(design, files, models, work, timeout)
    top = design["top"]
    modules, by_path, registers = classify_registers(netlist, top)
    clocks = [clock["port"] for clock in design["clocks"]]
    core_clock, ring_clock = clocks[0], clocks[1] if len(clocks) > 1 else None
    banks = group_banks(modules, by_path, registers, core_clock)

    # Count bits by unit, class and domain
    table = collections.defaultdict(collections.Counter)
    for register in registers:
        domain = clock_domain(register["clock"], core_clock, ring_clock)
        column = register["class"] if domain == "core" else f"{domain} clock"
        table[register["unit"]][column] += 1
        table[register["unit"]]["all"] += 1
    gated = sorted({register["clock"] for register in registers
                    if clock_domain(register["clock"], core_clock, ring_clock) == "gated"})
    say(f"{len(registers)} register bits in {len(table)} units, {len(banks)} banks under an enable")
    return {
        "design": str(design_path),
        "bits": len(registers),
        "units": {unit: dict(counts) for unit, counts in table.items()},
        "gated_clocks": gated,
        "banks": banks,
    }, netlist, modules


FLOP_COLUMNS = ("every cycle", "enable", "reset only", "gated clock", "ring clock", "all")


def print_registers(result, banks_per_unit=6):
    print()
    print(f"Register bits by unit and class ({result['design']})")
    print("  " + f"{'unit':<20}" + "".join(f"{column:>13}" for column in FLOP_COLUMNS))
    totals = collections.Counter()
    for unit, counts in sorted(result["units"].items(), key=lambda item: -item[1]["all"]):
        print("  " + f"{unit:<20}" + "".join(f"{counts.get(column, 0):>13}" for column in FLOP_COLUMNS))
        totals.update(counts)
    print("  " + f"{'all':<20}" + "".join(f"{totals.get(column, 0):>13}" for column in FLOP_COLUMNS))
    if result["gated_clocks"]:
        print(f"  gated clocks: {', '.join(result['gated_clocks'])}")
    print()
    print(f"Largest banks under one enable, by unit (the {banks_per_unit} largest of each)")
    by_unit = collections.defaultdict(list)
    for bank in result["banks"]:
        by_unit[bank["unit"]].append(bank)
    for unit in sorted(by_unit, key=lambda name: -sum(bank["bits"] for bank in by_unit[name])):
        banks = sorted(by_unit[unit], key=lambda bank: -bank["bits"])
        print(f"  {unit}: {len(banks)} banks, {sum(bank['bits'] for bank in banks)} bits")
        for bank in banks[:banks_per_unit]:
            names = sorted(bank["registers"].items(), key=lambda item: -item[1])
            shown = ", ".join(f"{name} ({bits})" for name, bits in names[:4])
            if len(names) > 4:
                shown += f" and {len(names) - 4} more"
            rate = f"  load {100.0 * bank['load_rate']:.1f}%" if "load_rate" in bank else ""
            print(f"    {bank['name']:<8} {bank['bits']:>5} bits{rate}  enable {bank['enable_text'][:110]}")
            print(f"    {'':<8}       reset {bank['reset_text'][:80]}; {shown}")


# Enable rates on the workload run

def write_netlist(netlist, banks, top, work, timeout):
    # Name each bank's enable and reset in its module, and write the
    # registers as a netlist that the simulator runs in place of the RTL
    named = json.loads(json.dumps(netlist))
    modules = {instance_path(name, top): body for name, body in named["modules"].items()
               if not body.get("attributes", {}).get("blackbox")}
    for bank in banks:
        netnames = modules[bank["path"]]["netnames"]
        netnames[f"survey_enable_{bank['name']}"] = {"hide_name": 0, "bits": [bank["enable_bit"]], "attributes": {}}
        if bank["reset_over_enable"]:
            netnames[f"survey_reset_{bank['name']}"] = {"hide_name": 0, "bits": [bank["reset_bit"]], "attributes": {}}
    named_path = work / "registers_named.json"
    named_path.write_text(json.dumps(named))
    verilog = work / "registers.v"
    script = work / "netlist.ys"
    # The Verilog writer has no form for a bitwise multiplexer, so those are
    # mapped to gates first
    script.write_text(f"read_json {shlex.quote(str(named_path))}\ntechmap t:$bwmux\n"
                      f"write_verilog -noattr {shlex.quote(str(verilog))}\n")
    status = run_logged(["yosys", "-q", "-l", str(work / "netlist.log"), "-s", str(script)], work / "netlist.stdout",
                        timeout, "writing the register netlist")
    if status != 0 or not verilog.is_file():
        raise SurveyError(f"writing the register netlist failed (exit {status}), log in {work / 'netlist.log'}")
    return verilog


def hierarchical(path, name):
    # Refer to a net below the bench's dut, escaping names that need it
    parts = [part for part in path.split(".") if part] + [name]
    text = "bench.dut"
    for part in parts:
        text += "." + (part if re.fullmatch(r"[A-Za-z_]\w*", part) else f"\\{part} ")
    return text


def write_monitor(path, bench_top, signals):
    # Count the clk edges at which each signal is high, over the whole run
    # and over the bench's sustained window
    lines = [f"  assign watched[{index}] = {expression};" for index, (_, expression) in enumerate(signals)]
    path.write_text(f"""`timescale 1ns/1ps

// Enable counter around the testbench, written by scripts/power_survey.py

module survey_top;

  {bench_top} bench ();

  localparam int COUNT = {len(signals)};

  wire [COUNT-1:0] watched;
{chr(10).join(lines)}

  longint cycles = 0;
  longint window_cycles = 0;
  longint high [COUNT];
  longint window_high [COUNT];
  bit in_window;

  initial begin
    for (int i = 0; i < COUNT; i++) begin
      high[i] = 0;
      window_high[i] = 0;
    end
  end

  always @(posedge bench.clk) begin
    in_window = bench.window_end > bench.window_start && bench.cycle >= bench.window_start
                && bench.cycle < bench.window_end;
    cycles++;
    if (in_window) window_cycles++;
    for (int i = 0; i < COUNT; i++) begin
      if (watched[i] === 1'b1) begin
        high[i]++;
        if (in_window) window_high[i]++;
      end
    end
  end

  final begin
    $display("SURVEY cycles %0d %0d", cycles, window_cycles);
    for (int i = 0; i < COUNT; i++) $display("SURVEY high %0d %0d %0d", i, high[i], window_high[i]);
  end

endmodule
""")


def simulate(template, file_list, run, log_path, timeout):
    command = template.format(files=shlex.quote(str(file_list)), top="survey_top", plusargs=shlex.quote(run))
    say(f"simulating {run} on {file_list.stem}, log in {log_path}")
    start = time.time()
    status = run_logged(command, log_path, timeout, f"the {file_list.stem} run")
    verdict = None
    cycles = None
    counts = {}
    for line in open(log_path, errors="replace"):
        fields = line.split()
        if line.strip() in ("BENCH PASS", "BENCH FAIL"):
            verdict = line.strip().split()[1]
        elif fields[:2] == ["SURVEY", "cycles"] and len(fields) == 4:
            cycles = (int(fields[2]), int(fields[3]))
        elif fields[:2] == ["SURVEY", "high"] and len(fields) == 5:
            counts[int(fields[2])] = (int(fields[3]), int(fields[4]))
    if verdict != "PASS":
        raise SurveyError(f"{run} on {file_list.stem} ended without BENCH PASS (exit {status}, verdict {verdict}), "
                          f"log in {log_path}")
    if cycles is None or cycles[0] == 0:
        raise SurveyError(f"{run} on {file_list.stem} left no cycle count, log in {log_path}")
    say(f"{run} on {file_list.stem}: {cycles[0]} clk cycles, {cycles[1]} in the window ({time.time() - start:.0f} s)")
    return cycles, counts


def macro_signals():
    signals = []
    for path, pins in MACROS:
        for pin in pins:
            signals.append((f"{path}.{pin}", hierarchical(f"{path}.u_macro", pin) + " === 1'b1"))
    return signals


def bank_signals(banks):
    signals = []
    for bank in banks:
        expression = (f"{hierarchical(bank['path'], 'survey_enable_' + bank['name'])} === "
                      f"1'b{bank['enable_polarity']}")
        if bank["reset_over_enable"]:
            expression += (f" || {hierarchical(bank['path'], 'survey_reset_' + bank['name'])} === "
                           f"1'b{bank['reset_polarity']}")
        signals.append((bank["name"], expression))
    return signals


def rates(signals, cycles, counts, what):
    result = {}
    for index, (name, _) in enumerate(signals):
        if index not in counts:
            raise SurveyError(f"the {what} run gave no count for {name}")
        high, window_high = counts[index]
        result[name] = {"high": high, "rate": high / cycles[0],
                        "window_high": window_high, "window_rate": window_high / cycles[1] if cycles[1] else None}
    return result


def compare_runs(rtl_cycles, rtl_rates, netlist_cycles, netlist_rates):
    # The register netlist must drive the macros as the RTL does, or its bank
    # counts are not the RTL's
    if netlist_cycles != rtl_cycles:
        raise SurveyError(f"the netlist run took {netlist_cycles} cycles, the RTL run {rtl_cycles}")
    for name, values in rtl_rates.items():
        if name not in netlist_rates:
            raise SurveyError(f"the netlist run gave no count for {name}")
        for key in ("high", "window_high"):
            if netlist_rates[name][key] != values[key]:
                raise SurveyError(f"{name} is high in {netlist_rates[name][key]} cycles of the netlist run and "
                                  f"{values[key]} of the RTL run ({key})")


def survey_enables(design_path, models, work, simulator, run, timeout, registers=None, netlist=None):
    design, files, bench = design_files(design_path)
    model_files = sorted(Path(models).glob("*.v"))
    bench_top = design["bench"]["top"]

    # Run the RTL with the macro enables counted
    macros = macro_signals()
    monitor = work / "rtl_monitor.sv"
    write_monitor(monitor, bench_top, macros)
    file_list = work / "rtl.f"
    file_list.write_text("\n".join(str(path) for path in model_files + files + bench + [monitor]) + "\n")
    cycles, counts = simulate(simulator, file_list, run, work / "rtl.log", timeout)
    result = {"run": run, "cycles": cycles[0], "window_cycles": cycles[1],
              "macros": rates(macros, cycles, counts, "RTL")}
    if registers is None:
        return result

    # Run the register netlist with the macros and every bank counted
    banks = registers["banks"]
    verilog = write_netlist(netlist, banks, design["top"], work, timeout)
    signals = macros + bank_signals(banks)
    monitor = work / "netlist_monitor.sv"
    write_monitor(monitor, bench_top, signals)
    file_list = work / "netlist.f"
    file_list.write_text("\n".join(str(path) for path in model_files + [verilog] + bench + [monitor]) + "\n")
    netlist_cycles, counts = simulate(simulator, file_list, run, work / "netlist.log", timeout)
    netlist_rates = rates(signals, netlist_cycles, counts, "netlist")

    compare_runs(cycles, result["macros"], netlist_cycles, netlist_rates)
    say(f"the netlist run drives the {len(macros)} macro enables in as many cycles as the RTL run")
    result["banks"] = {bank["name"]: netlist_rates[bank["name"]] for bank in banks}
    return result


def print_enables(result):
    print()
    print(f"Macro enables on {result['run']}: {result['cycles']} clk cycles, "
          f"{result['window_cycles']} in the sustained window")
    print(f"  {'macro pin':<36}{'cycles high':>12}{'rate':>9}{'window':>9}")
    for name, values in result["macros"].items():
        window = "-" if values["window_rate"] is None else f"{100.0 * values['window_rate']:.1f}%"
        print(f"  {name:<36}{values['high']:>12}{100.0 * values['rate']:>8.1f}%{window:>9}")


# Projection of the savings

def project(power, registers, enables, frequency_mhz, clock_energy_pj):
    # Macro clock pins: a gated pin saves its clock power in the cycles that
    # its enable is low. A pin's clock power is taken from the macro that
    # draws least for each of its clock pins, which is the one that is never
    # enabled and whose inputs stand still.
    pins = dict(MACROS)
    pin_mw = min(values["internal_w"] / len(pins[path]) for path, values in power["macros"].items())
    liberty_mw = 2.0 * clock_energy_pj * frequency_mhz * 1e-3
    macro_rows = []
    for name, values in enables["macros"].items():
        saving = pin_mw * (1.0 - values["rate"])
        window_saving = None if values["window_rate"] is None else pin_mw * (1.0 - values["window_rate"])
        macro_rows.append({"pin": name, "rate": values["rate"], "window_rate": values["window_rate"],
                           "saving_mw": saving, "window_saving_mw": window_saving})

    # Register banks: the measured clock and sequential power of one flop of
    # the layout, saved in the cycles that the bank does not load
    figures = power["figures"]
    per_flop_mw = (figures["clock_power_mw"] + figures["sequential_power_mw"]) / power["flops"]
    flop_only_mw = figures["sequential_power_mw"] / power["flops"]
    bank_rows = []
    for bank in registers["banks"]:
        measured = enables.get("banks", {}).get(bank["name"])
        if measured is None:
            raise SurveyError(f"{bank['name']} has no load rate")
        bank["load_rate"] = measured["rate"]
        bank["window_load_rate"] = measured["window_rate"]
        saving = per_flop_mw * bank["bits"] * (1.0 - measured["rate"])
        bank_rows.append(dict(bank, saving_mw=saving, flop_only_mw=flop_only_mw * bank["bits"] * (1.0 - measured["rate"])))
    bank_rows.sort(key=lambda row: -row["saving_mw"])
    return {
        "macro_pin_mw": pin_mw,
        "liberty_pin_mw": liberty_mw,
        "macros": macro_rows,
        "macro_saving_mw": sum(row["saving_mw"] for row in macro_rows),
        "window_macro_saving_mw": sum(row["window_saving_mw"] or 0.0 for row in macro_rows),
        "per_flop_mw": per_flop_mw,
        "flop_only_mw": flop_only_mw,
        "banks": bank_rows,
        "bank_saving_mw": sum(row["saving_mw"] for row in bank_rows),
    }


def print_projection(projection, power, registers, top_banks=25):
    figures = power["figures"]
    print()
    print(f"Macro clock gating: {projection['macro_pin_mw']:.3f} mW a clock pin as measured, "
          f"{projection['liberty_pin_mw']:.3f} mW from the Liberty energy")
    print(f"  {'macro pin':<36}{'enable':>9}{'saving mW':>11}{'window':>9}{'saving mW':>11}")
    for row in projection["macros"]:
        window = "-" if row["window_rate"] is None else f"{100.0 * row['window_rate']:.1f}%"
        window_saving = "-" if row["window_saving_mw"] is None else f"{row['window_saving_mw']:.3f}"
        print(f"  {row['pin']:<36}{100.0 * row['rate']:>8.1f}%{row['saving_mw']:>11.3f}{window:>9}{window_saving:>11}")
    print(f"  {'all 15 pins':<36}{'':>9}{projection['macro_saving_mw']:>11.3f}{'':>9}"
          f"{projection['window_macro_saving_mw']:>11.3f}")
    print()
    print(f"Register banks: {projection['per_flop_mw'] * 1000.0:.3f} uW of clock and sequential power a flop "
          f"(clock {figures['clock_power_mw']:.3f} + sequential {figures['sequential_power_mw']:.3f} mW "
          f"over the layout's {power['flops']} flops)")
    print(f"  {'bank':<9}{'unit':<16}{'bits':>6}{'load':>8}{'saving mW':>11}  registers")
    by_unit = collections.Counter()
    for row in projection["banks"]:
        by_unit[row["unit"]] += row["saving_mw"]
    for row in projection["banks"][:top_banks]:
        names = sorted(row["registers"].items(), key=lambda item: -item[1])
        shown = ", ".join(name for name, _ in names[:3]) + (" ..." if len(names) > 3 else "")
        print(f"  {row['name']:<9}{row['unit']:<16}{row['bits']:>6}{100.0 * row['load_rate']:>7.1f}%"
              f"{row['saving_mw']:>11.3f}  {shown}")
    print(f"  all {len(projection['banks'])} banks: {projection['bank_saving_mw']:.3f} mW")
    for unit, saving in by_unit.most_common():
        print(f"    {unit:<20}{saving:8.3f} mW")
    print(f"  by bank size, with {projection['per_flop_mw'] * 1000.0:.3f} uW a flop (flop and tree) and "
          f"{projection['flop_only_mw'] * 1000.0:.3f} uW (flop alone):")
    for smallest in (1, 8, 16, 32, 64):
        chosen = [row for row in projection["banks"] if row["bits"] >= smallest]
        print(f"    {len(chosen):>4} banks of {smallest:>2} bits or more, {sum(row['bits'] for row in chosen):>5} bits: "
              f"{sum(row['saving_mw'] for row in chosen):7.3f} mW, flop alone "
              f"{sum(row['flop_only_mw'] for row in chosen):7.3f} mW")
    if power["clock_split"]:
        print()
        print("Units: the layout's flops and their power, the RTL's bits, and the banks' saving")
        print(f"  {'unit':<20}{'flops':>7}{'seq+clock mW':>14}{'every cycle':>13}{'enable':>8}{'banks':>7}"
              f"{'saving mW':>11}")
        bank_count = collections.Counter(row["unit"] for row in projection["banks"])
        for unit, counts in sorted(registers["units"].items(), key=lambda item: -item[1]["all"]):
            values = power["groups"].get(unit, {})
            seq_clock = values.get("sequential_mw", 0.0) + values.get("clock_gate_mw", 0.0) + \
                values.get("clock_tree_mw", 0.0)
            print(f"  {unit:<20}{int(values.get('flops', 0)):>7}{seq_clock:>14.3f}{counts.get('every cycle', 0):>13}"
                  f"{counts.get('enable', 0):>8}{bank_count[unit]:>7}{by_unit[unit]:>11.3f}")

    after = figures["power_mw"] - projection["macro_saving_mw"] - projection["bank_saving_mw"]
    print()
    print(f"power_mw {figures['power_mw']:.3f} less {projection['macro_saving_mw']:.3f} (macros) and "
          f"{projection['bank_saving_mw']:.3f} (banks): {after:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description="Survey where the power of a signed-off layout goes: sign-off's "
                                                 "power figures by macro and unit, the RTL's registers by class, "
                                                 "the macro and register enables on the workload run, and the "
                                                 "savings that clock gating would give.")
    parser.add_argument("--signoff", help="sign-off run folder holding report.json and power/instances.tsv")
    parser.add_argument("--netlist", help="final netlist of the layout, whose clock tree is split by unit")
    parser.add_argument("--design", help="design.json of the revision whose RTL is surveyed")
    parser.add_argument("--models", help="folder of the macro and cell models")
    parser.add_argument("--simulator", help="simulator command with {files}, {top} and {plusargs}")
    parser.add_argument("--run", default="+test=workload", help="bench run whose enables are counted")
    parser.add_argument("--work", default="build/survey", help="folder for the netlists, runs and results")
    parser.add_argument("--macro-adder-mw", type=float, default=3.0,
                        help="power that sign-off adds to each macro, outside power/instances.tsv")
    parser.add_argument("--tolerance-mw", type=float, default=0.5,
                        help="largest difference allowed between the instances and power_mw less the adder")
    parser.add_argument("--frequency-mhz", type=float, default=850.0)
    parser.add_argument("--clock-energy-pj", type=float, default=1.345,
                        help="energy of one edge at a macro clock pin, from the macros' Liberty")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    start = time.time()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    results = {}

    try:
        if args.signoff:
            results["power"] = survey_power(args.signoff, args.macro_adder_mw, args.tolerance_mw, args.netlist)
            print_power(results["power"])
        if args.design:
            if not args.models:
                raise SurveyError("--design needs --models")
            registers, netlist, _ = survey_registers(args.design, args.models, work, args.timeout)
            results["registers"] = registers
            if args.simulator:
                results["enables"] = survey_enables(args.design, args.models, work, args.simulator, args.run,
                                                    args.timeout, registers, netlist)
        if "power" in results and "enables" in results:
            results["projection"] = project(results["power"], results["registers"], results["enables"],
                                            args.frequency_mhz, args.clock_energy_pj)
        if "registers" in results:
            print_registers(results["registers"])
        if "enables" in results:
            print_enables(results["enables"])
        if "projection" in results:
            print_projection(results["projection"], results["power"], results["registers"])
    except SurveyError as error:
        say(str(error))
        say("FAIL")
        return 1
    if not results:
        say("nothing to survey: give --signoff, --design or both")
        say("FAIL")
        return 1

    output = work / "survey.json"
    output.write_text(json.dumps(results, indent=1, default=str))
    say(f"results in {output}")
    say(f"PASS ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
