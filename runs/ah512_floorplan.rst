512-entry cache derivative: first floorplan, before routing
===========================================================

The derivative's first netlist (32,672 standard cells, 14 macros and
12,516 flops; the low-power netlist has 32,679, 13 and 12,515) was placed in the released L with the
released pins and judged at global placement and global route before any
detailed routing. The figures come from the tree of commit ``6bd92e0``,
with ``make ah512-place``, ``make ah512-layout-timing``, ``make
ah512-layout-stage-report REPORT_STAGE=3_place`` and ``REPORT_STAGE=5_1_grt``,
``make ah512-check-floorplan`` and ``scripts/region_areas.py`` on
``build/ah512/flow/3_1_global.def`` (with ``CACHE_ENTRIES=512
LOW_POWER=1``). The low-power layout's figures come from the same reports
on ``build/lp/flow``, rerun with the header stage script of that commit.
The plan's section "Derivative with a 512-entry address-handle cache"
derives the area and the macro plan.

Macro plan
----------

The five macros of the north-west band take 91.6 um of width: two 256x32
tags stacked in one 8.36 um column, two 256x256 entry macros of 33.25 um
and the 16.72 um send context. West of the released receive context's
column (x 120.1 um) that leaves about 10 um for four gaps, too little for
the channel where the two entry macros' read and write buses meet the bank
multiplexer and the job registers. The receive context therefore moves
down one macro grid step to y = 54.0 um (its top at 138.0 um, the band's
bottom at 138.24 um), and the band runs east to x = 135.1 um, which leaves
the header corner in front of the ``tx_`` pins 32.0 um wide (at least 30 um
required). Every other macro stands where the low-power layout has it.

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 18 34

   * - Instance
     - Macro
     - Orient.
     - Lower left (um)
     - Pins face
   * - ``u_ah_tag0``
     - fakeram7_256x32
     - R0
     - 15.98, 181.44
     - west, the intake behind the ``wr_`` pins
   * - ``u_ah_tag1``
     - fakeram7_256x32
     - R0
     - 15.98, 138.24
     - west, as ``u_ah_tag0``
   * - ``u_ah_entry0``
     - fakeram7_256x256
     - MY
     - 28.08, 138.24
     - east, into the 20 um entry channel
   * - ``u_ah_entry1``
     - fakeram7_256x256
     - R0
     - 81.22, 138.24
     - west, into the entry channel
   * - ``u_ctx_send``
     - fakeram_256x128
     - MY
     - 118.37, 138.24
     - east, towards the header corner
   * - ``u_ctx_recv``
     - fakeram_256x128
     - MY
     - 120.10, 54.00
     - east, towards the claim unit (released y 56.16)

The channel between the entry macros is 20 um wide (x 61.33 to 81.22 um),
with 16 um of rows between the halos. The first global route found no
gcell over capacity anywhere in the band or the channel (picture below),
so the channel keeps that width. Narrowing it would give the header corner
no more room, since the send context already ends 32 um short of the notch.

Utilization and regions
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative
     - Low-power layout
   * - Macros
     - 18,902.0 um2, 14
     - 15,774.0 um2, 13
   * - Cells and taps at global placement
     - 7,070.4 um2
     - 7,066.6 um2
   * - Utilization at global placement
     - 53.36% (plan 53.4 +/- 1%)
     - 46.92%

The regions are measured, not fenced: each cell counts where its centre
lies at global placement, and free rows are the rows left after the macros
and their 2 um halos are cut out. The band is the rows north of the receive
context and west of x = 137.1 um, drawn for the intake and the cache.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 10 14 16

   * - Region
     - Area (um2)
     - Macros (um2)
     - Free rows (um2)
     - Cells in it (um2)
     - Density
     - Its units (um2)
     - Of them in it
   * - Band
     - 12,078.5
     - 7,726.2
     - 2,620.4
     - 632.0
     - 24.1%
     - 466.5
     - 76.1%
   * - Header corner
     - 3,720.0
     - 234.1
     - 3,220.6
     - 1,056.0
     - 32.8%
     - 657.7
     - 61.6%
   * - Claim
     - 11,142.6
     - 3,312.6
     - 6,888.6
     - 1,617.7
     - 23.5%
     - 960.6
     - 37.9%
   * - Receive
     - 21,733.2
     - 7,629.1
     - 12,481.4
     - 3,764.1
     - 30.2%
     - 4,393.2
     - 67.9%

The band has room to spare: its free rows are 24% used, against the
placer's target density of 60%, and 76% of the cache's cells stand in it.

Congestion
----------

Global route by layer (usage of the adjusted capacity, and gcell edges
over it in the last column):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - Placement
     - Edges over
     - Global route
     - Edges over
   * - M2
     - 12.53%
     - 2
     - 13.46%
     - 3
   * - M3
     - 18.75%
     - 11
     - 19.78%
     - 20
   * - M4
     - 25.21%
     - 8
     - 26.24%
     - 12
   * - M5
     - 12.53%
     - 0
     - 13.46%
     - 7
   * - M6
     - 29.84%
     - 9
     - 31.32%
     - 43
   * - M7
     - 14.90%
     - 4
     - 14.63%
     - 5
   * - Total
     - 18.45%
     - 34
     - 19.31%
     - 90

The router's own count at the end of the global route stage is 83 edges
over by 83 tracks, each with free tracks beside it (low-power layout: 71).
The tightest spot is in the payload buffers' west channel near (66, 38) um,
at 108% of what detailed routing can fill, and 0.3% of the die is above
100%. Every gcell over capacity lies in the payload buffer channels and
along the south edge, as in the low-power layout; none is in the band.

.. image:: ah512_floorplan_gp.png

Header stages and claim loop
----------------------------

Worst setup slack at SS in ``func`` (``flow/header_stages.tcl``). At
placement the clocks are ideal and no setup repair has run; at global route
the tree and the repairs stand.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Derivative, placement
     - Low-power, placement
     - Derivative, global route
     - Low-power, global route
   * - Macro read to job register
     - +577.2
     - +670.0
     - +587.2
     - +654.0
   * - Job register to header slot
     - -189.4
     - +21.9
     - +122.5
     - +121.5
   * - Header slot to ``tx_tdata``
     - +723.0
     - +734.8
     - +732.6
     - +762.4
   * - ``tx_tdata`` to the pin (470 ps)
     - +175.4
     - +336.5
     - +146.4
     - +244.0
   * - Claim loop
     - +162.8
     - +125.1
     - +133.6
     - not rerun

The job to slot stage fails at placement only: a single FAx1 of the header
checksum adder drives 10.8 fF of wire from the channel towards the header
corner (511 ps transition), and the repairs after the tree size it, so the
stage has +122.5 ps at global route, as in the low-power layout. The
``tx_tdata`` to pin stage keeps less margin than in the low-power layout,
because the header corner is 32 um wide instead of 50 um and some output
registers stand farther from their pins, with two inverters on the way.
No stage fails after repair, so nothing was moved. The claim loop, with the
receive context 2.16 um lower, has +133.6 ps at global route (``flow/hold_paths.tcl``) against the
low-power layout's +146.3 ps at sign-off.

Hold repair
-----------

The held fill entry drives the write data of both entry macros, the header
sum adder and the job register's fill input. The level's settings put the
entry macros' write data on branches of their own before setup and hold
repair (``macro_hold_branch_pins`` in ``flow/ah512.tcl``): at the tree
stage 63 of 304 such nets were shared and got a branch buffer, and at
global route 3 more. ``scripts/hold_branches.py`` and
``flow/hold_paths.tcl`` give, at global route:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Without branches
     - With branches
   * - Hold buffers in front of the entry macros' write data
     - 131, 2 on stems shared with other loads
     - 58, none on a shared stem
   * - Worst setup into ``fill_sum`` (hold buffers on it)
     - +122.9 ps (none)
     - +119.7 ps (none)
   * - Claim loop (hold buffers on it)
     - +124.5 ps (none)
     - +133.6 ps (none)
   * - Worst setup at global route, SS
     - +103.2 ps
     - +95.1 ps
   * - Worst hold at global route, FF
     - +6.8 ps
     - +6.9 ps

In this floorplan the padding had already stayed off the header sum's
path, so the branches take two buffers off shared stems and 73 hold
buffers off the macro inputs without moving the setup figures beyond the
spread of one run to the next. A first try that inserted the branches after
setup repair left the header sum path at +78.3 ps, because the branch
buffers loaded stems that setup repair had already sized. The branches are
therefore added before setup repair.
