First route: clock tree, routing and the notch pins
===================================================

This run took the placed design (``build/flow/3_place.odb``, 43,902 logic
cells, 11,658 registers on ``clk`` and 265 on ``ring_clk``, 13 SRAM macros)
through the clock tree, global and detailed routing, the final database and
the GDS merge, with ``make layout-final layout-gds layout-views
layout-clocks``. Each stage took under 30 seconds on 8 threads, and the GDS
merge took one minute. Sign-off then read the routed layout with
``--only slack,electrical``, ``--only clocks,routing,placement,antenna`` and
``--only drc,lvs``. Every item of these checks passed. Each check still fails on its row in
``signoff/pending``, which no longer has a miss to stand for.

Clock tree
----------

The tree is rooted at the ``clk`` pin on the south edge. Its trunk is
routed on M5 and M6 (1,176 um and 1,035 um), and only pin access uses the
lower layers. The 15 clock pins of the 13 SRAMs (each register file has a
read and a write clock) are taken off ``clk`` before the tree is built and
hung on it afterwards. Each macro gets a buffer of its own, of the same cell
as the leaf buffer of the nearest register and fed from the same net, so the
macro is clocked at the depth of the registers around it.

The figures below are arrival at the clock pins from the clock port, with
the 5% derate, read on the routed and extracted layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Worst slew (ps)
   * - SS, clk registers
     - 11,658
     - 249.5
     - 263.4
     - 286.8
     - 39.3
   * - SS, clk macros
     - 15
     - 261.3
     - 274.3
     - 294.8
     - 64.0
   * - TT, clk registers
     - 11,658
     - 189.7
     - 197.6
     - 218.1
     - 28.1
   * - TT, clk macros
     - 15
     - 194.2
     - 205.8
     - 222.0
     - 42.6
   * - FF, clk registers
     - 11,658
     - 152.1
     - 160.3
     - 180.3
     - 23.5
   * - TT, ring_clk registers
     - 265
     - 81.2
     - 83.7
     - 84.9
     - 26.6

The tree builder reported 15.6 ps of skew on ``clk`` before routing, with
497 buffers in up to 8 levels, and 2.2 ps on ``ring_clk``. Sign-off's clock
check read 32.7 ps of skew, 27.2 ps of clock-pin slew at TT (the limit is
60 ps) and 242 ps of mean latency at SS. The port registers of ``clk`` lie
at most 11.3 ps from the mean arrival, against a limit of 58.8 ps. The three clock
gates in the header build are reached 120 ps before the last register, which
is the expected early arrival at a gate's clock pin.

Timing
------

Hold repair added 4,031 buffers over the clock tree and global route stages,
most of them on input ports (whose minimum delay is zero from the mean
arrival) and on the SRAM inputs, which need 50 ps of hold. Sign-off read
these slacks on its own extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - 75.4
     - 30.3
   * - func
     - TT
     - 215.0
     - 15.3
   * - func
     - FF
     - 285.2
     - 6.2
   * - shift
     - SS
     - 762.6
     - 30.3
   * - shift
     - FF
     - 970.0
     - 6.2

No total negative slack remains in either mode. The worst setup path is in
the address-handle cache (``fill_held_entry`` to ``fill_sum``), and the worst
hold path runs from ``ring_in_data`` into the ring node's scratch register.
Every pin met its slew and capacitance limit at all three corners. Paths
through the SRAMs are estimates, because their timing views are typical
only.

Notch pins and the router
-------------------------

The detailed route closed in six rounds, but 1,252 faults stayed after it
(626 shorts and 626 end-of-line spacing faults on M4 and M5). Each one lay
between a stream pin and the notch. The database holds obstructions over the
notch on every layer, and some of them lie exactly on the outline, where
the pins on the notch's edges end. The router counts every such pin as
abutting an obstruction, and no wire can mend that. The routing obstructions
of the floorplan, which stand 100 nm inside the notch, cause no fault of
their own (a check with only those kept found none).

All these obstructions serve only to keep wires out of the notch while
routing, and those on the outline are not written to the DEF. The final
stage removes them from the routed database before it is checked and
written. The design rule check on the final database then finds no fault,
and sign-off's routing check agrees (no rule fault, short or open, and no
wire outside the die):

.. list-table::
   :header-rows: 1

   * - Database
     - Faults by the router's check
   * - Routed, notch obstructions kept
     - 1,252
   * - Final, notch obstructions removed
     - 0

Global routing left no edge over the real track capacity (54 edges were
over the capacity reduced by 25% for the global router, all with free
tracks).

Abstract
--------

The LEF abstract covers the notch with obstructions on every layer, because
the writer blocks all of the bounding box outside the L. A parent that
places the transport block in the notch needs an abstract without them.

Not checked here
----------------

Power, IR drop, equivalence and gate-level simulation of the routed netlist
were not run on this layout. ASAP7 has no antenna rules, so the antenna
check counts nothing. The DRC deck ran on 120 of the die's 598 windows, and
its 55,588 markers in the 13 rules that stock blocks also break were not
judged. LVS traced metal and vias to the cells' pins and took the SRAMs as
black boxes, because ASAP7 has no LVS deck and the SRAMs have no layout.
