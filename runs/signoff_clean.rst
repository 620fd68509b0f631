Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
``a29912a`` with an empty ``build/``, which rebuilt everything from
synthesis to GDS and views, ran the whole sign-off with the release bars,
and then the project's own checks on the routed netlist. It took 2,632 s
(44 minutes): about 5 minutes of synthesis and layout, 39 minutes of
sign-off and 5 minutes of own checks, on 8 threads for the layout steps.

It ended in SIGNOFF PASS, and every own check passed, with each fault case
failing as it should. At the release bars the ``record`` check compares the
main figures with ``runs/signoff.csv`` and passed on all 27 of them.

Against the run of ``90f23c1`` nothing differs. The synthesized netlist is
byte for byte the one that the incremental build had made, the placed cell
count is 52,834 in both, and every figure below is equal to the last digit.
The flow is deterministic at a pinned thread count, so no stage depended on
an older file.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  grid         7 of 7 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 271 s
   PASS  bench        14 of 14 items passed, 279 s
   PASS  crossings    7 of 7 items passed, 288 s
   PASS  parasitics   3 of 3 items passed, 512 s
   PASS  electrical   13 of 13 items passed, 512 s
   PASS  corners      11 of 11 items passed, 519 s
   PASS  slack        36 of 36 items passed, 522 s
   PASS  rtl          6 of 6 items passed, 527 s
   PASS  lvs          7 of 7 items passed, 590 s
   PASS  macros       19 of 19 items passed, 937 s
   PASS  gatesim      20 of 20 items passed, 1157 s
   PASS  routing      6 of 6 items passed, 1225 s
   PASS  power        4 of 4 items passed, 1270 s
   PASS  ir           2 of 2 items passed, 1793 s
   PASS  drc          3 of 3 items passed, 1884 s
   PASS  mutants      2 of 2 items passed, 1915 s
   PASS  exceptions   3 of 3 items passed, 2332 s
   PASS  constrained  19 of 19 items passed, 2333 s
   PASS  clocks       16 of 16 items passed, 2333 s
   PASS  sdc          21 of 21 items passed, 2335 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS rotorua_ude: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``90f23c1``
     - Clean checkout of ``a29912a``
   * - Die area (goal at most 56,163 um2)
     - 56,162.6 um2
     - 56,162.6 um2
   * - Setup slack, func, SS (ps)
     - +96.6
     - +96.6
   * - Hold slack, func, FF and SS (ps)
     - +5.9, +26.0
     - +5.9, +26.0
   * - Static IR drop
     - 2.21%
     - 2.21%
   * - Power on the workload run
     - 98.0 mW
     - 98.0 mW
   * - Lines and branches covered
     - 99.8%, 99.7%
     - 99.8%, 99.7%
   * - Mutants caught, main and control draws
     - 93.3%, 85%
     - 93.3%, 85%

The floorplan check in this run read the placed layout only. Run on this
run's routed layout, its scan-enable rule (at most 32 enables on a net)
fails with 44, because the setup repair after the clock tree removes
buffers of the scan-enable tree, which the layout mode times with
``scan_en`` free. The fix, and the run that checks both final layouts, are
in ``signoff_release.rst``.
