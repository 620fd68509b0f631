ECO run: block-multicast-loopback
=================================

The ECO revision was built by ``make handoff-eco`` on the routed base
database of commit ``1f4fb14`` and signed off by a whole
``signoff run signoff/rotorua_ude_eco.toml --record`` at commit
``74069cd``, which passed in 1,566 s. The ECO stage itself took 24 s.

The patched RTL was synthesized with the base's script. It keeps all 12,515
register names, adds no flop and keeps the net ``u_key_check.skip_check``.
Its netlist has 40,898 cells against the base's 41,718, because synthesis
maps the whole design again, but only two cones were taken from it: the
skip net (the 24-bit source QPN compare and the OR with ``chk_bad``) and
the next state of ``event_bits[13]``. Counter 12 needs no change, because
the base kept ``event_bits[13]`` as a register with its input tied low, and
the counter's increment of it was synthesized and placed with the rest.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Count
     - What
   * - Cells added
     - 39
     - 43 copied from the cones, among them the inverter that gives the
       two readers the inverted skip net, less 4 buffers that repair took
       out again. Repair also sized 12 of the new cells.
   * - Cells moved
     - 0
     - Every base cell was locked during legalization
   * - Cells resized
     - 0
     - Repair could size only the new cells
   * - Cells removed
     - 1
     - The tie cell of ``event_bits[13]``, named under ``[frozen] except``
   * - Nets rerouted (sign-off)
     - 96
     - 93 nets whose pins changed and one untouched net that the router
       moved, by the ECO stage's count
   * - Goal: cells added or moved
     - 39
     - At most 200

The two logic readers of ``chk_bad`` (``u_key_check._1368_`` and
``_1907_``) now read the inverted skip net. The scan chain still takes
``chk_bad`` itself, so scan shift is unchanged. Fill was cleared in windows
around the new cells (675 fill cells) and refilled. The farthest new cell
lies 4.85 um from its target.

A first version of the stage also copied counter 12's next-state cones and
swept the base's own counter logic. It signed off (commit ``0875f31``) with
161 cells added, 107 removed and 373 nets rerouted, but it replaced 106
working cells for nothing, so the cone list was cut to the two cones above.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Sign-off figure
     - Base (``1f4fb14``)
     - ECO
   * - Setup slack, func, SS (ps)
     - +117.6
     - +117.8
   * - Hold slack, func, FF and SS (ps)
     - +5.8, +30.0
     - +5.8, +30.0
   * - Setup slack, shift, SS (ps)
     - +757.5
     - +736.3
   * - Worst setup into ``u_key_check.skip_valid`` (ps)
     - +439.6
     - +286.5
   * - Worst setup into ``u_key_check.queue_tail`` (ps)
     - +422.9
     - +319.0
   * - Worst setup into ``event_bits[13]`` (ps)
     - +999.1
     - +566.8
   * - Claim loop, sign-off's extraction (ps)
     - +132.2
     - +132.3
   * - Static IR drop
     - 2.21%
     - 2.21%
   * - Power on the workload run
     - 98.05 mW
     - 98.05 mW
   * - Placed cells
     - 52,945
     - 52,983

The worst path of the ECO revision is still the base's ``wr_valid`` port
path. The new compare adds 100 to 150 ps to the key check's paths, which had
over 400 ps to spare. Counter 12's carry is unchanged at +135.2 ps.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 68 s
   PASS  placement    4 of 4 items passed, 80 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  grid         7 of 7 items passed, 130 s
   PASS  design       14 of 14 items passed, 153 s
   PASS  bench        16 of 16 items passed, 177 s
   PASS  crossings    7 of 7 items passed, 268 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  parasitics   3 of 3 items passed, 309 s
   PASS  electrical   13 of 13 items passed, 312 s
   PASS  macros       19 of 19 items passed, 318 s
   PASS  corners      11 of 11 items passed, 320 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  slack        36 of 36 items passed, 323 s
   PASS  frozen       6 of 6 items passed, 375 s
   PASS  rtl          6 of 6 items passed, 451 s
   PASS  lvs          7 of 7 items passed, 526 s
   PASS  gatesim      24 of 24 items passed, 808 s
   PASS  power        4 of 4 items passed, 874 s
   PASS  routing      6 of 6 items passed, 891 s
   PASS  ir           2 of 2 items passed, 1140 s
   PASS  mutants      2 of 2 items passed, 1164 s
   PASS  drc          3 of 3 items passed, 1188 s
   PASS  exceptions   3 of 3 items passed, 1555 s
   PASS  clocks       16 of 16 items passed, 1556 s
   PASS  constrained  19 of 19 items passed, 1556 s
   PASS  sdc          21 of 21 items passed, 1558 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rotorua_ude_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make equivalence-eco`` proves the ECO layout's netlist equal to the
patched RTL in two steps, through the ECO synthesis, and both steps ended
EQUIVALENT. A direct proof against the patched RTL ended undecided with the
first version of the patch. Sign-off's ``equiv`` check compares the
layout's netlist with the ECO synthesis, and its ``rtl`` check with the
patched RTL. Both passed.

Direct proof on the final patch
-------------------------------

The direct proof of the ECO layout's netlist against the patched RTL was
tried again on the final patch, each time with a wall budget of 1,800 s,
eight threads and the ECO synthesis's stages as hints, on the ECO layout
rebuilt from commit ``e948570``'s flow (39 cells added, 0 moved, 0 resized,
1 removed, as released):

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Run
     - Time
     - Outcome
   * - ``make equivalence-eco-direct`` (resets free, as in the other jobs)
     - 653 s
     - INCONCLUSIVE (exit 2): no relation between the registers was found.
       The checker asked for the reset to be named, since without it the
       layout may start in a state that the RTL lacks.
   * - ``make equivalence-eco-direct-reset`` (``rst_n`` and ``ring_rst_n``
       named, held for three ticks)
     - 1,536 s
     - INCONCLUSIVE (exit 2): the search for a relation used up its share
       of the budget at 1,525 s, and no relation between the registers was
       found.

Both ended undecided, so the direct proof stays unproved, and the two-step
proof of ``make equivalence-eco`` (both steps EQUIVALENT) stands for it.
The hints describe the ECO synthesis's structure, while the layout keeps the
base synthesis's structure with the copied cones added, so they match the
layout only in part; the checker's suspects in both runs were cells of the
base structure (in the claim unit and repair buffers).
