Compact derivative: first floorplan, before routing
===================================================

The low-power netlist (32,679 cells) was placed in the first rectangle. The
derivative synthesizes its own copy of the sources, and the netlist it gets
is byte for byte the low-power revision's (``cmp`` of the two
``rotorua_ude.v``). It was judged at global placement and global route before any
detailed routing. The figures come from the working tree of the commit that
adds the derivative (``flow/rect.tcl``), with ``make rect-place``, ``make
rect-layout-timing``, ``make rect-layout-stage-report REPORT_STAGE=3_place``
and ``REPORT_STAGE=5_1_grt``, and ``scripts/region_areas.py`` on
``build/rect/flow/3_1_global.def``. The low-power layout's figures come from
the same reports on ``build/lp/flow``. The plan's section "Compact
derivative in a rectangular outline" derives the outline.

Outline
-------

The west column sets the height: an 84 um entry macro over two stacked
payload buffers (2 x 46.8 um) leaves a 7.5 um row of logic between the
halos only at a height near 195 um, so the aspect ratio is the lowest
allowed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative
     - Low-power layout
   * - Die
     - 195.21 x 194.94 um (3,615 sites, 722 rows)
     - 250.614 x 224.1 um box, L
   * - Die area
     - 38,054.2 um2 (limit 38,100)
     - 48,674.3 um2 (L)
   * - Aspect ratio
     - 1.0014
     - 1.118 (box)
   * - Cells and taps at global placement
     - 7,036.6 um2 (7,120 taps)
     - 7,066.6 um2 (8,420 taps)
   * - Utilization at global placement
     - 59.94% (band 59% to 61%)
     - 46.92%

Regions
-------

The regions are measured, not fenced: each cell counts where its centre
lies at global placement, and free rows are the rows left after the macros
and their 2 um halos are cut out.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 14 14 14 10 10

   * - Region
     - Area (um2)
     - Share
     - Macros (um2)
     - Free rows (um2)
     - Cells in it (um2)
     - Density
     - Own units in it
   * - Send (north-west and the header corner)
     - 12,158
     - 31.9%
     - 4,565
     - 5,976
     - 1,763
     - 29.5%
     - 81.5%
   * - Claim cluster (north-east)
     - 6,434
     - 16.9%
     - 3,429
     - 2,077
     - 1,086
     - 52.3%
     - 75.5%
   * - Receive (south)
     - 19,462
     - 51.1%
     - 7,781
     - 10,118
     - 4,188
     - 41.4%
     - 84.3%

The writer (2,368 um2) keeps 80% of its cells in the south and spreads the
rest into the send region's free rows west of the cache macros. The claim
cluster is the densest region at 52%, under the placer's target of 60%. The
header builder sits 70% in the send region's north-east corner behind the
``tx_`` pins and 30% over the claim cluster.

Congestion
----------

Global route on the placed design (before the tree) and on the stage's own
database after the tree and repair (the low-power layout's on its own
routed stage), with the released layer adjustment of
0.25. "Congested" counts gcell edges over the adjusted capacity; none is over
the real capacity (every one has free tracks), so the route has no overflow.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Layer
     - Usage, placed
     - Congested, placed
     - Usage, routed stage
     - Congested, routed stage
     - Low-power usage
     - Low-power congested
   * - M2
     - 16.0%
     - 1
     - 17.1%
     - 2
     - 11.8%
     - 7
   * - M3
     - 23.2%
     - 7
     - 24.5%
     - 12
     - 17.2%
     - 9
   * - M4
     - 31.5%
     - 1
     - 32.8%
     - 2
     - 23.6%
     - 9
   * - M5
     - 14.6%
     - 0
     - 15.6%
     - 4
     - 12.3%
     - 5
   * - M6
     - 39.6%
     - 54
     - 41.2%
     - 119
     - 27.1%
     - 28
   * - M7
     - 17.5%
     - 0
     - 17.2%
     - 6
     - 13.3%
     - 5
   * - Total
     - 23.0%
     - 63
     - 24.0%
     - 145
     - 17.2%
     - 63

The congested gcells stand at the pin edges of the payload buffers' shared
channel, where both macros of a pair bring 256-bit buses to a 12.5 um gap
(``rect_floorplan_gp.png``, orange). The router's tightest area is in that
channel at the two stacked pairs' junction, at 103% (placed) and 105%
(routed stage) of what detailed routing can fill, against 106% and 110% for
the low-power layout. M6 carries the horizontal buses over the macro
columns, so its usage rises from 27% to 41%.

Worst paths
-----------

Setup at SS in ``func``, on the global routes. At placement the clocks are
ideal; at the routed stage the tree's latency counts. Endpoints are grouped
by register with the bit folded.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Path group
     - Placed (ps)
     - Routed stage (ps)
     - Endpoints
   * - ``tx_tready`` to ``u_hdr_build.tx_tdata``
     - -8.1
     - +83.9
     - 191
   * - ``u_ah_cache.fill_held_entry`` to ``fill_sum``
     - +100.4
     - +23.7
     - 16
   * - ``wr_valid`` to ``u_wr_intake.request``
     - +104.8
     - +57.4
     - 121
   * - ``u_writer.dma_wqe_index`` to ``dma_wqe_index``
     - +105.2
     - +65.8
     - 16
   * - ``u_writer.dma_data`` to ``dma_data``
     - +62.6
     - +73.7
     - 233
   * - ``u_payload_buf.read_macro_q`` to ``rd_data``
     - +68.8
     - +95.3
     - 146

At placement the worst group is the ``tx_tready`` input, which enables all
256 ``tx_tdata`` flops before repair has buffered it; repair takes it to
+83.9 ps. At the routed stage the worst group is the cache fill checksum,
whose held-entry flops also drive the entry macros' write data and carry
two hold buffers (108 ps) for the macros' 50 ps hold. The flow's own slack
at the routed stage is +24.4 ps at SS and +6.1 ps hold at FF.

Header stages and claim loop
----------------------------

``flow/header_stages.tcl`` reports each stage of an address-handle hit
after the cache. The hit stays at 5 cycles, and every stage has room, so
neither the cache nor the job registers had to move east.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Stage (setup at SS)
     - Derivative, placed
     - Derivative, routed stage
     - Low-power, placed
     - Low-power, routed stage
   * - Job register to header slot
     - +144.3
     - +115.9
     - +21.9
     - +121.5
   * - Header slot to ``tx_tdata``
     - +738.3
     - +697.0
     - +734.8
     - +762.4
   * - ``tx_tdata`` to the pin (470 ps budget)
     - +225.8
     - +152.1
     - +336.5
     - +244.0
   * - Every ``tx_`` output
     - +225.8
     - +152.1
     - +336.5
     - +244.0

The job-to-slot stage is shorter than in the L, because the header corner
lies beside the cache. The ``tx_tdata`` flops sit further from their pins,
which are spread over 41 um of the east edge rather than 90 um of the
notch's west edge. The claim loop at placement is +137.2 ps (low-power
layout +125.1 ps), with the five macros 11 um apart across the claim
channel.

Decision
--------

No overflow, the worst setup at +24.4 ps and hold met at both corners at the
routed stage, so the first plan went to detailed routing unchanged. The
routed layout and its sign-off are in ``rect_layout.rst``.
