#!/usr/bin/env python3
"""Tests of cell_count.py on small netlists written here."""

import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_count.py")

NETLIST = """module top(a, y);
  input a;
  output y;
  wire n1, n2;
  INVx1_ASAP7_75t_SL \\u_claim._1_  (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL \\u_claim._2_  (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \\u_claim.state$_DFF_P_  (.CLK(a), .D(n2), .QN(y));
  BUFx2_ASAP7_75t_R _3_ (.A(a), .Y());
  fakeram7_64x256 \\u_pbuf0_even.u_macro  (.clk(a));
endmodule
"""


def run(*extra):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "net.v")
        with open(path, "w") as netlist:
            netlist.write(NETLIST)
        return subprocess.run([sys.executable, SCRIPT, path, "--top", "top", *extra],
                              capture_output=True, text=True)


def main():
    failures = 0

    # Count the units and flavours of the small netlist
    result = run()
    expected = ("u_claim", "(top)", "u_pbuf0_even")
    if result.returncode != 0 or not all(unit in result.stdout for unit in expected) \
            or "SLVT 50.0%" not in result.stdout:
        print("FAIL counts:\n" + result.stdout + result.stderr)
        failures += 1
    else:
        print("pass counts")

    # Fail when the SLVT share is over the limit (2 of 4 standard cells)
    result = run("--slvt-limit", "28")
    if result.returncode != 1 or "FAIL" not in result.stdout:
        print("FAIL slvt limit not enforced:\n" + result.stdout + result.stderr)
        failures += 1
    else:
        print("pass slvt limit enforced")

    # Pass when the share is within the limit
    result = run("--slvt-limit", "50")
    if result.returncode != 0:
        print("FAIL slvt limit at the share:\n" + result.stdout + result.stderr)
        failures += 1
    else:
        print("pass slvt limit at the share")

    print("test_cell_count: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
