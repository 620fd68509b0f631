Release run 1.1: base, ECO and the 1 GHz grade
==============================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
``fe51f65`` with an empty ``build/``. It built and signed off the three
levels in turn at the release bars, each followed by the project's own
checks on its final layout:

- the base revision at 850 MHz: synthesis, layout, hand-off views, sign-off,
  then scan shift, unknowns after reset (RTL and netlist), SLVT share, the
  port traces (against the freeze candidate, and of the ECO RTL against the
  base), the floorplan check on the routed layout and every fault case;
- the ECO revision: the patches, the ECO synthesis, the ECO stage on the
  routed base database, its views, sign-off, ``make equivalence-eco`` (both
  steps EQUIVALENT) and the own checks on its routed netlist;
- the 1 GHz grade: its synthesis and layout from the ECO sources at
  1.000 ns, its views, sign-off, ``make grade-equivalence-final``
  (EQUIVALENT) and the own checks on its routed layout, with the spare check
  and its fault case.

It took 3,590 s (60 minutes) and ended with exit code 0. All three runs
ended in SIGNOFF PASS at the release bars, so nothing was open, and both
pending lists were empty. The ``record`` check held each run's figures to
``runs/signoff.csv`` and passed on all of them (29, 30 and 29 items). The
final DEF of each level is byte for byte the one built in the working tree
for its record run (base of ``1f4fb14``, ECO of ``74069cd``, grade of
``81f0789``); the base and ECO figures equal those of release 1.0.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Base
     - ECO
     - 1 GHz grade
   * - Scan shift through all 16 chains (12,515 flops)
     - PASS
     - PASS
     - PASS
   * - No control output unknown after reset
     - RTL PASS, netlist PASS
     - netlist PASS
     - netlist PASS
   * - SLVT share, at most 28%
     - 0.00%
     - 0.00%
     - 2.20%
   * - Floorplan and scan check on the routed layout
     - passed
     - passed
     - passed
   * - LEF abstract against the L outline
     - PASS
     - PASS
     - PASS
   * - Equivalence of the layout's netlist with its RTL
     - (sign-off ``equiv`` and ``rtl``)
     - ``make equivalence-eco``, both steps EQUIVALENT
     - ``make grade-equivalence-final``, EQUIVALENT
   * - Spare cells (288 in 16 clusters) and the check's fault case
     - not applicable
     - not applicable
     - PASS; the case failed as expected
   * - Port traces and fault cases (scan links, xcheck, SLVT, both traces)
     - PASS; each case failed as expected
     - (run once)
     - (RTL is the ECO's; run once)

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - ECO
     - 1 GHz grade
   * - Clock period (ns)
     - 1.176
     - 1.176
     - 1.000
   * - Setup slack, SS, ``func`` (ps)
     - +117.6
     - +117.8
     - +89.9
   * - Hold slack, FF (ps)
     - +5.8
     - +5.8
     - +5.8
   * - Power on the workload (mW)
     - 98.05
     - 98.05
     - 115.29
   * - Synthesized cells
     - 41,718
     - 40,898 (ECO synthesis)
     - 41,059
   * - Cell area (um2)
     - 8,431.7
     - 8,436.7
     - 8,487.0
   * - Wire length (um)
     - 575,500
     - 577,640
     - 590,260
   * - Cells added or moved by the ECO
     - not applicable
     - 39
     - not applicable

Base revision
-------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  crossings    7 of 7 items passed, 100 s
   PASS  bench        16 of 16 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  macros       19 of 19 items passed, 116 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  rtl          6 of 6 items passed, 175 s
   PASS  parasitics   3 of 3 items passed, 180 s
   PASS  electrical   13 of 13 items passed, 180 s
   PASS  corners      11 of 11 items passed, 182 s
   PASS  slack        36 of 36 items passed, 184 s
   PASS  lvs          7 of 7 items passed, 237 s
   PASS  gatesim      24 of 24 items passed, 442 s
   PASS  routing      6 of 6 items passed, 546 s
   PASS  power        4 of 4 items passed, 550 s
   PASS  ir           2 of 2 items passed, 670 s
   PASS  drc          3 of 3 items passed, 690 s
   PASS  mutants      2 of 2 items passed, 723 s
   PASS  exceptions   3 of 3 items passed, 952 s
   PASS  clocks       16 of 16 items passed, 952 s
   PASS  constrained  19 of 19 items passed, 953 s
   PASS  sdc          21 of 21 items passed, 955 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS rotorua_ude: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO revision
------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  design       14 of 14 items passed, 106 s
   PASS  bench        16 of 16 items passed, 127 s
   PASS  macros       19 of 19 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 184 s
   PASS  crossings    7 of 7 items passed, 229 s
   PASS  parasitics   3 of 3 items passed, 243 s
   PASS  electrical   13 of 13 items passed, 245 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  corners      11 of 11 items passed, 256 s
   PASS  slack        36 of 36 items passed, 258 s
   PASS  frozen       6 of 6 items passed, 312 s
   PASS  rtl          6 of 6 items passed, 374 s
   PASS  lvs          7 of 7 items passed, 407 s
   PASS  gatesim      24 of 24 items passed, 604 s
   PASS  routing      6 of 6 items passed, 649 s
   PASS  power        4 of 4 items passed, 664 s
   PASS  mutants      2 of 2 items passed, 761 s
   PASS  ir           2 of 2 items passed, 819 s
   PASS  drc          3 of 3 items passed, 824 s
   PASS  exceptions   3 of 3 items passed, 1016 s
   PASS  clocks       16 of 16 items passed, 1016 s
   PASS  constrained  19 of 19 items passed, 1016 s
   PASS  sdc          21 of 21 items passed, 1018 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS rotorua_ude_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

1 GHz grade
-----------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  bench        16 of 16 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 185 s
   PASS  electrical   13 of 13 items passed, 188 s
   PASS  macros       19 of 19 items passed, 195 s
   PASS  crossings    7 of 7 items passed, 200 s
   PASS  slack        36 of 36 items passed, 201 s
   PASS  corners      11 of 11 items passed, 206 s
   PASS  frozen       3 of 3 items passed, 211 s
   PASS  coverage     3 of 3 items passed, 212 s
   PASS  lvs          7 of 7 items passed, 333 s
   PASS  rtl          6 of 6 items passed, 419 s
   PASS  routing      6 of 6 items passed, 493 s
   PASS  gatesim      24 of 24 items passed, 541 s
   PASS  power        4 of 4 items passed, 585 s
   PASS  mutants      2 of 2 items passed, 759 s
   PASS  ir           2 of 2 items passed, 766 s
   PASS  drc          3 of 3 items passed, 767 s
   PASS  exceptions   3 of 3 items passed, 1015 s
   PASS  constrained  19 of 19 items passed, 1015 s
   PASS  clocks       16 of 16 items passed, 1015 s
   PASS  sdc          21 of 21 items passed, 1017 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS rotorua_ude_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
