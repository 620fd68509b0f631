Release run of both revisions
=============================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
``8e549ff`` with an empty ``build/``. It synthesized and laid out the base
revision, signed it off at the release bars and ran the own checks on its
routed netlist, then applied the ECO patches, synthesized the patched RTL,
ran the ECO stage on the routed base database, signed the ECO revision off
at the release bars, proved its layout equal to the patched RTL
(``make equivalence-eco``, both steps EQUIVALENT) and ran the own checks on
its routed netlist. It took 4,131 s (69 minutes) and ended with exit code 0.

Both runs ended in SIGNOFF PASS with the release bars, so nothing was open
and both pending lists were empty. The ``record`` check held the figures to
``runs/signoff.csv`` and passed on all of them. The final DEF of each
revision is byte for byte the one built in the working tree for the record
runs (base layout of ``1f4fb14``, ECO of ``74069cd``).

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Base
     - ECO
   * - Scan shift through all 16 chains (12,515 flops)
     - PASS
     - PASS
   * - No control output unknown after reset, RTL and netlist
     - PASS, PASS
     - netlist PASS
   * - SLVT share, at most 28%
     - 0.00%
     - 0.00%
   * - Floorplan and scan check on the routed layout
     - passed
     - passed
   * - Port trace against the freeze candidate, 12 runs
     - PASS
     - (RTL check, run once)
   * - Port trace of the ECO RTL against the base, 12 runs
     - PASS
     - (RTL check, run once)
   * - Fault cases (scan links, xcheck, SLVT, both traces)
     - each failed as expected
     - (run once)

Base revision
-------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  placement    4 of 4 items passed, 64 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  grid         7 of 7 items passed, 114 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  bench        16 of 16 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  crossings    7 of 7 items passed, 203 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  macros       19 of 19 items passed, 238 s
   PASS  parasitics   3 of 3 items passed, 343 s
   PASS  electrical   13 of 13 items passed, 344 s
   PASS  corners      11 of 11 items passed, 350 s
   PASS  slack        36 of 36 items passed, 356 s
   PASS  lvs          7 of 7 items passed, 506 s
   PASS  rtl          6 of 6 items passed, 585 s
   PASS  gatesim      24 of 24 items passed, 1039 s
   PASS  power        4 of 4 items passed, 1050 s
   PASS  routing      6 of 6 items passed, 1140 s
   PASS  ir           2 of 2 items passed, 1421 s
   PASS  drc          3 of 3 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1516 s
   PASS  exceptions   3 of 3 items passed, 1918 s
   PASS  constrained  19 of 19 items passed, 1919 s
   PASS  clocks       16 of 16 items passed, 1919 s
   PASS  sdc          21 of 21 items passed, 1921 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS rotorua_ude: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO revision
------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 69 s
   PASS  placement    4 of 4 items passed, 79 s
   PASS  structure    7 of 7 items passed, 94 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  bench        16 of 16 items passed, 206 s
   PASS  crossings    7 of 7 items passed, 232 s
   PASS  design       14 of 14 items passed, 295 s
   PASS  macros       19 of 19 items passed, 306 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  parasitics   3 of 3 items passed, 330 s
   PASS  electrical   13 of 13 items passed, 332 s
   PASS  corners      11 of 11 items passed, 349 s
   PASS  slack        36 of 36 items passed, 354 s
   PASS  coverage     3 of 3 items passed, 356 s
   PASS  frozen       6 of 6 items passed, 456 s
   PASS  mutants      2 of 2 items passed, 538 s
   PASS  rtl          6 of 6 items passed, 564 s
   PASS  lvs          7 of 7 items passed, 615 s
   PASS  gatesim      24 of 24 items passed, 925 s
   PASS  power        4 of 4 items passed, 957 s
   PASS  routing      6 of 6 items passed, 980 s
   PASS  ir           2 of 2 items passed, 1190 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  exceptions   3 of 3 items passed, 1552 s
   PASS  constrained  19 of 19 items passed, 1553 s
   PASS  clocks       16 of 16 items passed, 1553 s
   PASS  sdc          21 of 21 items passed, 1555 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS rotorua_ude_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup slack, func and shift, SS (ps)
     - +117.6, +757.5
     - +117.8, +736.3
   * - Hold slack, FF and SS (ps)
     - +5.8, +30.0
     - +5.8, +30.0
   * - Static IR drop
     - 2.21%
     - 2.21%
   * - Power on the workload run
     - 98.05 mW
     - 98.05 mW
   * - Placed cells
     - 52,945
     - 52,983
   * - Cells added, moved, resized, removed
     -
     - 39, 0, 0, 1
   * - Nets rerouted
     -
     - 96
   * - Lines and branches covered
     - 99.8%, 99.8%
     - 99.8%, 99.8%
   * - Mutants caught, main and control draws
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Not judged by these runs, and written down so: the DRC deck ran on a fifth
of the die's windows, with the markers in the rules that stock blocks also
break left out. LVS traced metal and vias to the cells' pins, with the SRAMs
as black boxes. Slack, power and IR drop through the SRAMs rest on their
typical-only views and are estimates.
