Release run 1.3: five levels, with the low-power revision
=========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
``b04be58`` with an empty ``build/`` and a bare environment. It built and
signed off the five levels in turn at the release bars, each followed by the
project's own checks on its final layout. The first four levels are built
as in release 1.2 (``signoff_release_1_2.rst``). The low-power revision
then:

- applied the ECO patches and ``lp/rtl.patch`` to a copy, synthesized it,
  and built its floorplan, grid, placement with the spare cells, tree with
  the macro clock gates, route, GDS, views, clock figures and the macro
  clock pin, port register and gate enable reports;
- ran its sign-off, ``make lp-equivalence-final`` (EQUIVALENT), the port
  traces against the ECO revision's RTL (12 runs of the testbench and 4 of
  the crossing testbench, every cycle), and the own checks on its final
  layout.

It took 12,742 s (212 minutes) and ended with exit code 0; two CI
runs (2,325 s and 1,636 s) shared the machine with it for part of that
time. All five runs ended in SIGNOFF PASS at
the release bars, with empty pending lists, and the ``record`` check passed
on each (29, 30, 29, 29 and 29 items), so every figure equals the recorded
one: base, ECO and grade as in release 1.1, the length-check revision as in
release 1.2, and the low-power revision as for its record run on the tree
of ``e0c6874``. The final DEFs of the base, ECO, grade and low-power
layouts are byte for byte the ones built in the working tree in the same
session.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Check
     - Base
     - ECO
     - 1 GHz grade
     - Length check
     - Low power
   * - Scan shift through all 16 chains (12,515 flops)
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - No control output unknown after reset
     - RTL PASS, netlist PASS
     - netlist PASS
     - netlist PASS
     - netlist PASS
     - netlist PASS
   * - SLVT share, at most 28%
     - 0.00%
     - 0.00%
     - 2.20%
     - 2.20%
     - 0.00%
   * - Floorplan and scan check on the routed layout
     - passed
     - passed
     - passed
     - passed
     - passed, utilization listed (46.92%)
   * - LEF abstract against the L outline
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - Equivalence of the layout's netlist with its RTL
     - (sign-off ``equiv`` and ``rtl``)
     - ``make equivalence-eco``, EQUIVALENT
     - ``make grade-equivalence-final``, EQUIVALENT
     - ``make mtu-equivalence-final``, EQUIVALENT
     - ``make lp-equivalence-final``, EQUIVALENT
   * - Spare cells and the check's fault case
     - not applicable
     - not applicable
     - 288 tied; the case failed as expected
     - 17 used, 271 tied; the case failed as expected
     - 288 tied; the case failed as expected
   * - Port traces and fault cases
     - PASS; each case failed as expected
     - (run once)
     - (RTL is the ECO's)
     - PASS against the grade's RTL
     - PASS against the ECO revision's RTL, with the crossing testbench

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Figure
     - Base
     - ECO
     - 1 GHz grade
     - Length check
     - Low power
   * - Clock period (ns)
     - 1.176
     - 1.176
     - 1.000
     - 1.000
     - 1.176
   * - Setup slack, SS, ``func`` (ps)
     - +117.6
     - +117.8
     - +89.9
     - +90.4
     - +127.4
   * - Hold slack, FF (ps)
     - +5.8
     - +5.8
     - +5.8
     - +5.8
     - +6.8
   * - Power on the workload (mW)
     - 98.05
     - 98.05
     - 115.29
     - 115.30
     - 62.36 (goal at most 78.0)
   * - Synthesized cells
     - 41,718
     - 40,898 (ECO synthesis)
     - 41,059
     - 41,067 (sign-off's reference)
     - 32,679
   * - Cell area, sign-off (um2)
     - 8,431.7
     - 8,436.7
     - 8,487.0
     - 8,487.0
     - 7,868.1

Sign-off's verdicts, from the run's log:

.. code-block:: text

   SIGNOFF PASS rotorua_ude: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude_1000_mtu: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rotorua_ude_lp: 31 passed; not applicable: antenna, rebuilt, levels
