#!/usr/bin/env python3
# Tests of power_survey.py on small inputs written here

import json
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_survey.py")
sys.path.insert(0, os.path.dirname(SCRIPT))
import power_survey  # noqa: E402

# A small design with a unit of its own
RTL = """module top_unit (
  input  wire       clk,
  input  wire       rst,
  input  wire       we,
  input  wire [1:0] wa,
  input  wire [7:0] wd,
  input  wire [1:0] ra,
  output wire [7:0] rd,
  output reg  [3:0] count,
  output reg  [7:0] held
);

  reg [7:0] words [0:3];

  always @(posedge clk) begin
    if (we) words[wa] <= wd;
  end

  assign rd = words[ra];

  always @(posedge clk) begin
    if (rst) count <= 4'd0;
    else count <= count + 4'd1;
  end

  always @(posedge clk) begin
    if (we) held <= wd;
  end

endmodule

module top (
  input  wire       clk,
  input  wire       rst,
  input  wire       we,
  input  wire [1:0] wa,
  input  wire [7:0] wd,
  input  wire [1:0] ra,
  output wire [7:0] rd,
  output wire [3:0] count,
  output wire [7:0] held
);

  top_unit u_store (.clk(clk), .rst(rst), .we(we), .wa(wa), .wd(wd), .ra(ra), .rd(rd), .count(count), .held(held));

endmodule
"""


def write_run(folder, drop=None, text_in=None):
    # Write a sign-off run whose instances sum to power_mw less the adder
    rows = [(f"{path}.u_macro", "fakeram7_64x256", 2.288e-3 * len(pins), 0.0, 1.29e-4)
            for path, pins in power_survey.MACROS]
    rows += [
        ("u_writer.ctx_grh[0][0]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", 1.0e-6, 0.0, 3e-10),
        ("u_writer._1021_", "AO32x1_ASAP7_75t_R", 2.0e-7, 1.0e-7, 1e-10),
        ("u_rx_parse.main_data[0]$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", 1.3e-6, 2.0e-7, 3e-10),
        ("clkbuf_leaf_0_clk", "BUFx8_ASAP7_75t_R", 9.0e-6, 1.0e-6, 1e-9),
        ("hold12", "BUFx2_ASAP7_75t_R", 1.0e-7, 0.0, 1e-10),
        ("rebuffer7", "BUFx3_ASAP7_75t_R", 6.0e-4, 4.0e-4, 1e-10),
    ]
    total = sum(internal + switching + leakage for _, _, internal, switching, leakage in rows) * 1e3
    figures = {"power_mw": total + 39.0, "clock_power_mw": 0.01, "sequential_power_mw": 0.0028,
               "combinational_power_mw": 1.0, "macro_power_mw": 75.0, "leakage_power_mw": 1.68,
               "internal_power_mw": 35.3, "switching_power_mw": 0.4, "workload_ns": 14103.18}
    (folder / "power").mkdir(parents=True)
    (folder / "report.json").write_text(json.dumps({"figures": figures}))
    with open(folder / "power" / "instances.tsv", "w") as table:
        table.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, cell, internal, switching, leakage in rows:
            if name == drop:
                continue
            total_text = text_in if text_in and name.startswith("u_writer._") else repr(internal + switching + leakage)
            table.write(f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{total_text}\n")


def survey(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)


def expect(name, result, status, text):
    print(f"test: {name}", flush=True)
    ok = result.returncode == status and text in result.stdout
    if not ok:
        print(f"FAIL {name}: exit {result.returncode}, expected {status} with '{text}'\n{result.stdout}{result.stderr}")
    else:
        print(f"pass {name}")
    return ok


def main():
    outcomes = []
    with tempfile.TemporaryDirectory() as temporary:
        folder = Path(temporary)

        # Sum the instances of a whole run
        write_run(folder / "whole")
        outcomes.append(expect("whole run", survey("--signoff", str(folder / "whole"), "--work", str(folder / "w1")),
                               0, "instances sum to 37.010 mW, power_mw less 39.0 mW for the macros is 37.010 mW"))

        # Fail on a table that misses 1 mW of standard cells
        write_run(folder / "short", drop="rebuffer7")
        outcomes.append(expect("short table fails",
                               survey("--signoff", str(folder / "short"), "--work", str(folder / "w2")),
                               1, "the instances differ from power_mw less the macro adder by -1.000 mW"))

        # Fail on a table without one macro
        write_run(folder / "no_macro", drop="u_cmpl.u_cq_stage.u_macro")
        outcomes.append(expect("missing macro fails",
                               survey("--signoff", str(folder / "no_macro"), "--work", str(folder / "w3")),
                               1, "lacks the macros u_cmpl.u_cq_stage"))

        # Fail on a figure that cannot be read
        write_run(folder / "unread", text_in="n/a")
        outcomes.append(expect("unreadable figure fails",
                               survey("--signoff", str(folder / "unread"), "--work", str(folder / "w4")),
                               1, "total_w of u_writer._1021_ (line 16) is not a number"))

        # Fail on a missing run
        outcomes.append(expect("missing run fails",
                               survey("--signoff", str(folder / "absent"), "--work", str(folder / "w5")),
                               1, "report.json not found"))

        # Count the registers of a small design by class and bank
        design = folder / "design"
        (design / "models").mkdir(parents=True)
        (design / "rtl.v").write_text(RTL)
        (design / "bench.sv").write_text("module bench;\nendmodule\n")
        (design / "models" / "unused_macro.v").write_text("module unused_macro (input wire clk);\nendmodule\n")
        (design / "design.json").write_text(json.dumps({
            "top": "top", "files": [str(design / "rtl.v")], "clocks": [{"port": "clk"}],
            "bench": {"top": "bench", "files": [str(design / "bench.sv")]}}))
        if shutil.which("yosys"):
            result = survey("--design", str(design / "design.json"), "--models", str(design / "models"),
                            "--work", str(folder / "w6"))
            table_line = f"  {'u_store':<20}" + "".join(f"{count:>13}" for count in (4, 40, 0, 0, 0, 44))
            ok = expect("register classes", result, 0, "44 register bits in 1 units, 5 banks under an enable")
            ok = ok and expect("register table", result, 0, table_line)
            outcomes.append(ok)
        else:
            print("FAIL register classes: yosys not found")
            outcomes.append(False)

        # The netlist run must count the macro enables as the RTL run does
        print("test: netlist against RTL", flush=True)
        rtl = {"u_cmpl.u_cq_stage.ce_in": {"high": 224, "window_high": 174}}
        same = {"u_cmpl.u_cq_stage.ce_in": {"high": 224, "window_high": 174}}
        other = {"u_cmpl.u_cq_stage.ce_in": {"high": 223, "window_high": 174}}
        try:
            power_survey.compare_runs((11969, 6000), rtl, (11969, 6000), same)
            power_survey.compare_runs((11969, 6000), rtl, (11969, 6000), other)
            print("FAIL netlist against RTL: a count one cycle off was accepted")
            outcomes.append(False)
        except power_survey.SurveyError as error:
            ok = "high in 223 cycles of the netlist run and 224 of the RTL run" in str(error)
            print(("pass" if ok else "FAIL") + f" netlist against RTL: {error}")
            outcomes.append(ok)

    passed = sum(outcomes)
    print(f"{passed} passed, {len(outcomes) - passed} failed")
    return 0 if passed == len(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
