Whole sign-off of the base revision
===================================

The third whole ``signoff run signoff/rotorua_ude.toml`` ran on commit
``90f23c1``: the layout that ``make handoff`` built from the frozen RTL
(``9c1ae69``) and the flow of ``bf7a702``, with the testbench of ``1692226``
and an empty pending list. It took 28.5 minutes and ended in SIGNOFF PASS.
The project's own checks (``make checks checks-faults`` on
``build/flow/6_final.v``) passed, and each fault case failed as it should.

Against the first whole run (``signoff_first.rst``), the layout is the same.
What changed is the testbench: contexts and groups are written before the
ring run's staging checks, which cleared the gate-level failure from random
macro contents, and directed checks were added for the mutants that had
survived.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 61 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  bench        14 of 14 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 193 s
   PASS  equiv        6 of 6 items passed, 207 s
   PASS  crossings    7 of 7 items passed, 255 s
   PASS  macros       19 of 19 items passed, 392 s
   PASS  parasitics   3 of 3 items passed, 415 s
   PASS  electrical   13 of 13 items passed, 415 s
   PASS  corners      11 of 11 items passed, 423 s
   PASS  slack        36 of 36 items passed, 424 s
   PASS  lvs          7 of 7 items passed, 472 s
   PASS  rtl          6 of 6 items passed, 565 s
   PASS  routing      6 of 6 items passed, 797 s
   PASS  gatesim      20 of 20 items passed, 802 s
   PASS  power        4 of 4 items passed, 847 s
   PASS  ir           2 of 2 items passed, 1088 s
   PASS  drc          3 of 3 items passed, 1159 s
   PASS  mutants      2 of 2 items passed, 1182 s
   PASS  exceptions   3 of 3 items passed, 1699 s
   PASS  constrained  19 of 19 items passed, 1700 s
   PASS  clocks       16 of 16 items passed, 1700 s
   PASS  sdc          21 of 21 items passed, 1702 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rotorua_ude: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - This run
   * - Setup slack, func, SS / TT / FF (ps)
     - +96.6 / +236.9 / +300.4
     - +96.6 / +236.9 / +300.4
   * - Hold slack, func, SS / TT / FF (ps)
     - +26.0 / +14.3 / +5.9
     - +26.0 / +14.3 / +5.9
   * - Static IR drop
     - 2.21%
     - 2.21%
   * - Power on the workload run
     - 98.0 mW
     - 98.0 mW
   * - Lines and branches covered
     - 99.6%, 98.9%
     - 99.8%, 99.7%
   * - Mutants caught, main and control draws
     - 83.3%, 80%
     - 93.3%, 85%
   * - Gate-level runs
     - 18 of 20
     - 20 of 20

Not judged by this run, and written down so: the DRC deck ran on 120 of the
598 windows, with the 57,471 markers in the 13 rules that stock blocks also
break left out. LVS traced metal and vias to the cells' pins, with the SRAMs
as black boxes. Slack, power and IR drop through the SRAMs rest on their
typical-only views and are estimates. The five surviving mutants are listed
in ``mutants.rst``.
