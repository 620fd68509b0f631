ECO run: block-multicast-loopback
=================================

The ECO revision was built by ``make handoff-eco`` on the routed base
database of commit ``1f4fb14`` and signed off by a whole
``signoff run signoff/rotorua_ude_eco.toml --record`` at commit ``0875f31``
(the configuration that names the swept repair buffer), which passed in
1,929 s. The ECO stage itself took 25 s.

The patched RTL was synthesized with the base's script. It keeps all 12,515
register names, adds no flop and keeps the net ``u_key_check.skip_check``.
Its netlist has 40,898 cells against the base's 41,718, because synthesis
maps the whole design again, but only the three changed cones were taken
from it: the skip net (the 24-bit source QPN compare and the OR with
``chk_bad``), the next state of ``event_bits[13]``, and the increment of
counter 12, which the base had reduced to a hold, since its event was tied
to 0.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Count
     - What
   * - Cells added
     - 161
     - 142 copied from the cones, among them the inverter that gives the
       two readers the inverted skip net, and 19 buffers that repair left
       on the new cells' nets. Repair also sized 107 of the new cells.
   * - Cells moved
     - 0
     - Every base cell was locked during legalization
   * - Cells resized
     - 0
     - Repair could size only the new cells
   * - Cells removed
     - 107
     - The old next-state logic of counter 12 with three reset inverters
       and one repair buffer that served only it, and the tie cell of
       ``event_bits[13]``, all named under ``[frozen] except``
   * - Nets rerouted (sign-off)
     - 373
     - 255 nets whose pins changed, 7 untouched nets that the router moved,
       and the nets that went away with the removed cells
   * - Goal: cells added or moved
     - 161
     - At most 200

The two logic readers of ``chk_bad`` (``u_key_check._1368_`` and
``_1907_``) now read the inverted skip net. The scan chain still takes
``chk_bad`` itself, so scan shift is unchanged. Fill was cleared in windows
around the new cells (1,041 fill cells) and refilled. The farthest new cell
lies 4.19 um from its target. As placed, the copied counter's ripple carry
missed setup by 28.8 ps in the flow's timing, and repair on the new cells
alone brought it to +88.1 ps.

The patch is larger than it needs to be. The base's counter 12 already
counted ``event_bits[13]``, because that register was kept with its input
tied low, so only the skip net and the next state of ``event_bits[13]``
had to change. Copying counter 12's cones as well replaced 106 working base
cells by new ones. Without them the cones hold 99 cells instead of 142
(``scripts/eco_cones.py`` on the same ECO synthesis), and only the tie cell
would be removed. This was found after the sign-off runs and was not
tried, so the figures below are those of the larger patch, which is within
the 200 cells allowed.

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
     - +117.2
   * - Hold slack, func, FF and SS (ps)
     - +5.8, +30.0
     - +5.8, +30.0
   * - Setup slack, shift, SS (ps)
     - +757.5
     - +733.1
   * - Worst setup into counter 12 (ps)
     - +999.1 (``event_bits[13]``)
     - +139.7
   * - Worst setup into ``u_key_check.skip_valid`` (ps)
     - +439.6
     - +353.9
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
     - 52,999

The worst path of the ECO revision is still the base's ``wr_valid`` port
path, 0.4 ps worse than before through the rerouted neighbourhood. The new
logic's worst setup path is counter 12's carry, 22 ps behind it. Its worst
hold endpoint is the scan input of ``g_counter[12].count[5]``, +17.1 ps.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 66 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  design       14 of 14 items passed, 163 s
   PASS  bench        16 of 16 items passed, 280 s
   PASS  crossings    7 of 7 items passed, 300 s
   PASS  macros       19 of 19 items passed, 395 s
   PASS  equiv        6 of 6 items passed, 418 s
   PASS  parasitics   3 of 3 items passed, 428 s
   PASS  electrical   13 of 13 items passed, 431 s
   PASS  corners      11 of 11 items passed, 445 s
   PASS  slack        36 of 36 items passed, 447 s
   PASS  coverage     3 of 3 items passed, 451 s
   PASS  frozen       6 of 6 items passed, 475 s
   PASS  rtl          6 of 6 items passed, 634 s
   PASS  lvs          7 of 7 items passed, 674 s
   PASS  routing      6 of 6 items passed, 1006 s
   PASS  gatesim      24 of 24 items passed, 1103 s
   PASS  power        4 of 4 items passed, 1235 s
   PASS  ir           2 of 2 items passed, 1472 s
   PASS  mutants      2 of 2 items passed, 1490 s
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  exceptions   3 of 3 items passed, 1918 s
   PASS  clocks       16 of 16 items passed, 1919 s
   PASS  constrained  19 of 19 items passed, 1919 s
   PASS  sdc          21 of 21 items passed, 1922 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       28 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rotorua_ude_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make equivalence-eco`` proves the ECO layout's netlist equal to the
patched RTL in two steps, through the ECO synthesis, and both steps ended
EQUIVALENT. A direct proof against the patched RTL ended undecided and is
not used. Sign-off's ``equiv`` check compares the layout's netlist with the
ECO synthesis, and its ``rtl`` check with the patched RTL. Both passed.
