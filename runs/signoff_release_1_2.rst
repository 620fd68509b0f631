Release run 1.2: base, ECO, the 1 GHz grade and its length-check revision
==========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
``5a79d36`` with an empty ``build/`` and a bare environment. It built and
signed off the four levels in turn at the release bars, each followed by the
project's own checks on its final layout. The first three levels are built
as in release 1.1 (``signoff_release_1_1.rst``). The length-check revision
then:

- held the rebuilt grade's layout to the release 1.1 base-layer digest
  (169,759 instances in 340 buckets match) and saw the comparison fail on a
  spare moved by one site;
- synthesized the revision's RTL (sign-off's ``equiv`` reference), ran the
  metal-only ECO stage on the grade's routed layout (the route in 10 s, the
  finish in 8 s), and built its GDS, views and clock figures;
- ran its sign-off, ``make mtu-equivalence-final`` (EQUIVALENT), the port
  trace against the grade's RTL (12 runs match, send_limits up to edge
  5,650), and the own checks on its final layout.

It took 5,758 s (96 minutes) and ended with exit code 0. All four runs
ended in SIGNOFF PASS at the release bars, with empty pending lists, and the
``record`` check passed on each (29, 30, 29 and 29 items). The final DEF of
each level is byte for byte the one built in the working tree (base, ECO and
grade as in release 1.1; the length-check revision as for its record run of
``d031d62``), so every figure equals the recorded one.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - Base
     - ECO
     - 1 GHz grade
     - Length check
   * - Scan shift through all 16 chains (12,515 flops)
     - PASS
     - PASS
     - PASS
     - PASS
   * - No control output unknown after reset
     - RTL PASS, netlist PASS
     - netlist PASS
     - netlist PASS
     - netlist PASS
   * - SLVT share, at most 28%
     - 0.00%
     - 0.00%
     - 2.20%
     - 2.20%
   * - Floorplan and scan check on the routed layout
     - passed
     - passed
     - passed
     - passed
   * - LEF abstract against the L outline
     - PASS
     - PASS
     - PASS
     - PASS
   * - Equivalence of the layout's netlist with its RTL
     - (sign-off ``equiv`` and ``rtl``)
     - ``make equivalence-eco``, EQUIVALENT
     - ``make grade-equivalence-final``, EQUIVALENT
     - ``make mtu-equivalence-final``, EQUIVALENT
   * - Spare cells and the check's fault case
     - not applicable
     - not applicable
     - 288 tied; the case failed as expected
     - 17 used, 271 tied; the case failed as expected
   * - Base-layer digest and its moved-cell case
     - not applicable
     - not applicable
     - not applicable
     - PASS; the case failed as expected
   * - Port traces and fault cases
     - PASS; each case failed as expected
     - (run once)
     - (RTL is the ECO's)
     - PASS against the grade's RTL

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Base
     - ECO
     - 1 GHz grade
     - Length check
   * - Clock period (ns)
     - 1.176
     - 1.176
     - 1.000
     - 1.000
   * - Setup slack, SS, ``func`` (ps)
     - +117.6
     - +117.8
     - +89.9
     - +90.4
   * - Hold slack, FF (ps)
     - +5.8
     - +5.8
     - +5.8
     - +5.8
   * - Power on the workload (mW)
     - 98.05
     - 98.05
     - 115.29
     - 115.30
   * - Synthesized cells
     - 41,718
     - 40,898 (ECO synthesis)
     - 41,059
     - 41,067 (the revision's synthesis)
   * - Cell area (um2)
     - 8,431.7
     - 8,436.7
     - 8,487.0
     - 8,487.0
   * - Wire length (um)
     - 575,500
     - 577,640
     - 590,260
     - 592,190
   * - Cells added, moved, removed, resized
     - not applicable
     - 39, 0, 1, 0
     - not applicable
     - 0, 0, 0, 0 (37 nets rerouted)

Length-check revision
---------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 53 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  bench        16 of 16 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 205 s
   PASS  electrical   13 of 13 items passed, 206 s
   PASS  crossings    7 of 7 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 215 s
   PASS  slack        36 of 36 items passed, 216 s
   PASS  design       14 of 14 items passed, 220 s
   PASS  corners      11 of 11 items passed, 222 s
   PASS  macros       19 of 19 items passed, 230 s
   PASS  frozen       11 of 11 items passed, 238 s
   PASS  coverage     3 of 3 items passed, 239 s
   PASS  rtl          6 of 6 items passed, 308 s
   PASS  lvs          7 of 7 items passed, 358 s
   PASS  power        4 of 4 items passed, 650 s
   PASS  routing      6 of 6 items passed, 663 s
   PASS  gatesim      24 of 24 items passed, 665 s
   PASS  mutants      2 of 2 items passed, 759 s
   PASS  ir           2 of 2 items passed, 804 s
   PASS  drc          3 of 3 items passed, 819 s
   PASS  exceptions   3 of 3 items passed, 1072 s
   PASS  clocks       16 of 16 items passed, 1073 s
   PASS  constrained  19 of 19 items passed, 1073 s
   PASS  sdc          21 of 21 items passed, 1075 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 198 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS rotorua_ude_1000_mtu: 31 passed; not applicable: antenna, rebuilt, levels

The verdicts of the other three runs:

.. code-block:: text

   SIGNOFF PASS rotorua_ude: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

