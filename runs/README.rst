Runs
====

Each row is one run that reached the stage shown. Setup slack is at the SS
corner and hold slack at the FF corner, in the ``func`` mode. Figures of the
placement stage come from the flow's own timer with ideal clocks and
estimated wires. Figures of routed runs come from sign-off's extraction
where a sign-off run is named, otherwise from the flow's final report.
Paths through the SRAMs rest on typical-only macro views, so every slack is
an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - Placement of the first netlist (``placement_outline.rst``)
     - flow of ``a9da296``, RTL before ``c34ebc5``
     - placement
     - +76.1
     - 0
     - not run
     - 0.099 (placer)
     - not run
     - 7,654.7
   * - First route (``route_first.rst``)
     - flow of ``a175ef0``, RTL before ``c34ebc5``
     - routed, GDS
     - +75.4
     - 0
     - +6.2
     - 0
     - 0
     - not recorded
   * - Ten replica contexts, placement
     - ``bf7a702``
     - placement
     - -18.9
     - -18.9
     - not run
     - 0.099 (placer)
     - not run
     - 7,983.0
   * - First whole sign-off (``signoff_first.rst``)
     - ``bf7a702``
     - routed, GDS, signed off with items open
     - +96.6
     - 0
     - +5.9
     - 0
     - 0
     - 8,416.5
   * - Whole sign-off of the base revision (``signoff_final.rst``)
     - ``90f23c1``
     - routed, GDS, SIGNOFF PASS
     - +96.6
     - 0
     - +5.9
     - 0
     - 0
     - 8,416.5
   * - Release run from a clean checkout (``signoff_clean.rst``)
     - ``a29912a``
     - routed, GDS, SIGNOFF PASS at the release bars
     - +96.6
     - 0
     - +5.9
     - 0
     - 0
     - 8,416.5
   * - Base, scan enable tree held out of repair, with ``--record``
       (``closure_timing.rst``)
     - ``1f4fb14``
     - routed, GDS, SIGNOFF PASS
     - +117.6
     - 0
     - +5.8
     - 0
     - 0
     - 8,431.7
   * - ECO, first version with counter 12's cones, with ``--record``
     - ``0875f31``
     - ECO routed, GDS, SIGNOFF PASS
     - +117.2
     - 0
     - +5.8
     - 0
     - 0
     - 8,438.1
   * - ECO, two cones, with ``--record`` (``eco.rst``)
     - ``74069cd``
     - ECO routed, GDS, SIGNOFF PASS
     - +117.8
     - 0
     - +5.8
     - 0
     - 0
     - 8,436.7
   * - Release run of both revisions from a clean checkout
       (``signoff_release.rst``)
     - ``8e549ff``
     - both revisions routed, GDS, SIGNOFF PASS at the release bars
     - +117.6 base, +117.8 ECO
     - 0
     - +5.8
     - 0
     - 0
     - 8,431.7 base, 8,436.7 ECO

The 1 GHz speed grade's runs. Setup is at 1.000 ns with the grade's port
budgets, and the area at global placement is the floorplan check's figure
of cells and taps (design review finding 15 of the grade's review).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Area at global placement (um2)
     - Cell area (um2)
   * - Released base layout timed at 1 GHz (``g1000_measure.rst``)
     - flow of ``9ad2ba6``, constraints of ``e700835``
     - released layout, sign-off's slack and IR only
     - -56.7
     - -13,589
     - +5.8
     - 7,983.0 (48.81%)
     - 8,431.7
   * - Grade, first layout (``g1000_layout.rst``)
     - ``e948570``
     - routed, sign-off's slack, power and IR only
     - +99.6
     - 0
     - +6.0
     - 7,968.7 (48.78%)
     - not recorded
   * - Grade, spare flops clocked, whole sign-off
     - ``e446c42``
     - routed, GDS, all passed but ``record``
     - +105.8
     - 0
     - +6.2
     - 7,968.7 (48.78%)
     - 8,444.3
   * - Grade, scan enable tree held in the placement repair
     - ``18f50cb``
     - routed, sign-off's slack only
     - +52.5
     - 0
     - +6.3
     - 7,968.7 (48.78%)
     - not recorded
   * - Grade, final layout, with ``--record`` (``g1000_layout.rst``)
     - ``81f0789``
     - routed, GDS, SIGNOFF PASS
     - +89.9
     - 0
     - +5.8
     - 7,968.7 (48.78%)
     - 8,487.1
   * - Release run 1.1 of all three levels from a clean checkout
       (``signoff_release_1_1.rst``)
     - ``fe51f65``
     - base, ECO and grade routed, GDS, SIGNOFF PASS at the release bars
     - +117.6 base, +117.8 ECO, +89.9 grade
     - 0
     - +5.8
     - 7,968.7 (48.78%) grade
     - 8,431.7 base, 8,436.7 ECO, 8,487.0 grade
   * - Length check on the grade's layout, first survey, no change
       (``mtu_survey.rst``)
     - ``adbc582``
     - grade's routed layout, timed only
     - +89.9 (grade)
     - 0
     - +5.8
     - 7,968.7 (48.78%) grade
     - 8,487.0
   * - Length check, compare split over clusters 2 and 9
       (``mtu_eco.rst``, attempts)
     - flow before ``4faee54``
     - routed, the flow's extraction
     - -70.2
     - -201.1
     - +6.5
     - as grade
     - as grade
   * - Length check, three bits from their inverter copies, OR in
       cluster 2 (``mtu_eco.rst``, attempts)
     - flow before ``4faee54``
     - routed, the flow's extraction
     - -71.7
     - -214.4
     - +6.5
     - as grade
     - as grade
   * - Length check, final netlist, default spacing
     - ``4faee54``
     - routed, sign-off's slack, electrical, frozen, routing
     - +89.7
     - 0
     - +5.8
     - as grade
     - 8,487.0
   * - Length check, branches at twice the spacing, with ``--record``
       (``mtu_eco.rst``)
     - ``d031d62``
     - routed, GDS, SIGNOFF PASS
     - +90.4
     - 0
     - +5.8
     - 7,968.7 (48.78%) grade
     - 8,487.0
   * - Release run 1.2 of all four levels from a clean checkout
       (``signoff_release_1_2.rst``)
     - ``5a79d36``
     - base, ECO, grade and length check routed, GDS, SIGNOFF PASS at
       the release bars
     - +117.6 base, +117.8 ECO, +89.9 grade, +90.4 length check
     - 0
     - +5.8
     - 7,968.7 (48.78%) grade
     - 8,431.7 base, 8,436.7 ECO, 8,487.0 grade and length check
   * - Power survey of the ECO revision's released layout, sign-off's
       power check only (``lp_survey.rst``)
     - ``deed2b4``
     - released ECO layout, 98.05 mW
     - as ECO
     - as ECO
     - as ECO
     - 7,983.0 (48.81%) base
     - 8,436.7
   * - Low-power revision, first layout, 23 banks (``lp_layout.rst``)
     - working tree before ``89d7c3d``
     - routed, GDS, all checks but the three crossing faults pass, 63.53 mW
     - +110.9
     - 0
     - +1.9
     - 7,156.3 (47.11%)
     - 8,010.9
   * - Low-power revision, 26 banks, with ``--record`` (``lp_layout.rst``)
     - ``e0c6874``
     - routed, GDS, SIGNOFF PASS, 62.36 mW
     - +127.4
     - 0
     - +6.8
     - 7,066.6 (46.92%), listed below the band
     - 7,868.1
   * - Release run 1.3 of all five levels from a clean checkout
       (``signoff_release_1_3.rst``)
     - ``b04be58``
     - base, ECO, grade, length check and low power routed, GDS, SIGNOFF
       PASS at the release bars
     - +117.6 base, +117.8 ECO, +89.9 grade, +90.4 length check, +127.4
       low power
     - 0
     - +5.8, low power +6.8
     - 7,968.7 (48.78%) grade, 7,066.6 (46.92%) low power
     - 8,431.7 base, 8,436.7 ECO, 8,487.0 grade and length check, 7,868.1
       low power
   * - Compact derivative, first floorplan at placement and global route
       (``rect_floorplan.rst``)
     - ``596b05e``
     - global route, no overflow
     - +24.4 (flow, routed stage)
     - 0
     - +6.1 (flow)
     - 7,036.6 (59.94%)
     - not run
   * - Compact derivative, first routed layout (``rect_layout.rst``)
     - working tree before ``6d30924``
     - routed, GDS, sign-off stopped after ``ir``: ``electrical`` failed
       on the unbuffered ``rst_n``
     - +41.6 (flow)
     - 0
     - +6.1 (flow)
     - 7,036.6 (59.94%)
     - not recorded
   * - Compact derivative, ``rst_n`` and ``db_qp[7]`` buffered again,
       with ``--record`` (``rect_layout.rst``)
     - ``596b05e``
     - routed, GDS, SIGNOFF PASS, 62.76 mW
     - +48.7
     - 0
     - +5.2
     - 7,036.6 (59.94%)
     - 7,863.6
   * - Compact derivative, ``rst_n`` buffered again (an inverter counts as
       a port buffer), with ``--record`` (``rect_layout.rst``)
     - ``d6ec7a1``
     - routed, GDS, SIGNOFF PASS, 62.77 mW
     - +49.0
     - 0
     - +4.7
     - 7,036.6 (59.94%)
     - 7,863.5
   * - Release run 1.4 of all six levels from a clean checkout
       (``signoff_release_1_4.rst``)
     - ``6d6d372``
     - base, ECO, grade, length check, low power and derivative routed,
       GDS, SIGNOFF PASS at the release bars
     - +117.6 base, +117.8 ECO, +89.9 grade, +90.4 length check, +127.4
       low power, +49.0 derivative
     - 0
     - +5.8, low power +6.8, derivative +4.7
     - 7,968.7 (48.78%) grade, 7,066.6 (46.92%) low power, 7,036.6
       (59.94%) derivative
     - 8,431.7 base, 8,436.7 ECO, 8,487.0 grade and length check, 7,868.1
       low power, 7,863.5 derivative
   * - 512-entry cache derivative, first floorplan at placement and global
       route (``ah512_floorplan.rst``)
     - ``6bd92e0``
     - global route, 83 edges over by one track each, none in the band
     - +103.2 (flow, global route)
     - 0
     - +6.8 (flow)
     - 7,070.4 (53.36%)
     - not run
   * - 512-entry cache derivative, entry write data on branches before
       setup repair, with ``--record`` (``ah512_layout.rst``)
     - ``697be41``
     - routed, GDS, SIGNOFF PASS, 65.31 mW
     - +111.0
     - 0
     - +4.2
     - 7,070.4 (53.36%)
     - 8,062.3
   * - Release run 1.5 of all seven levels from a clean checkout
       (``signoff_release_1_5.rst``)
     - ``2553c02``
     - all seven levels routed, GDS, SIGNOFF PASS at the release bars
     - as release 1.4, and +111.0 for the 512-entry derivative
     - 0
     - as release 1.4, and +4.2 for the 512-entry derivative
     - as release 1.4, and 7,070.4 (53.36%) for the 512-entry derivative
     - as release 1.4, and 8,062.3 for the 512-entry derivative
   * - Power at SS, TT and FF on the seven rebuilt final layouts, sign-off's
       parasitics and power checks only (``power_corners.rst``)
     - layouts of ``5e36a7e``, script of ``9cad438``
     - seven final layouts; TT power equal to the record on each, worst
       corner FF (104.52 mW base, 123.01 mW grade, 66.70 mW low power)
     - not run
     - not run
     - not run
     - as release 1.5
     - as release 1.5
   * - Payload buffer free point on the alternating run, testbench with a
       bound probe (``buffer_free_latency.rst``)
     - ``e36350c``, again on ``54c4dbb``
     - RTL simulation, buffer freed 12 cycles and first replica's last DMA
       beat taken 16 cycles after a packet's last RX beat, for 10 and 130
       beats
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Seven levels laid out again with the RTL mends, record runs from a
       clean clone (``rtl_mends.rst``)
     - ``28f44ed`` (base, grade, compact), ``cd1ef2a`` (low power,
       512-entry, length check), ``9f203c0`` (ECO)
     - all seven routed, GDS, SIGNOFF PASS, figures recorded in ``1a03448``
     - +138.4 base, +125.6 ECO, +89.7 grade, +44.6 length check, +75.3 low
       power, +135.8 compact, +81.8 512-entry
     - 0
     - +4.1, +4.1, +5.0, +5.2, +5.3, +1.3, +2.6
     - 7,968.0 (48.78%) base, 7,978.2 (48.80%) grade, 7,054.4 (46.90%) low
       power, 7,039.1 (59.95%) compact, 7,059.0 (53.34%) 512-entry
     - 8,469.1 base, 8,463.5 grade, 7,913.0 low power, 7,889.5 compact,
       7,881.4 512-entry
   * - Release run 1.6 of all seven levels from a clean checkout
       (``signoff_release_1_6.rst``)
     - ``1a03448``
     - all seven levels routed, GDS, SIGNOFF PASS at the release bars
     - as the record runs
     - 0
     - as the record runs
     - as the record runs
     - as the record runs

The claim loop is traced through its registers by ``flow/claim_loop.tcl``.
Its worst setup slack, before and after each restructuring of the claim
unit:

.. list-table::
   :header-rows: 1

   * - RTL and run
     - Claim loop slack (ps)
   * - Lane selected before the compare, synthesized netlist after sizing
     - +0.9
   * - Compare and increment on all four lanes, synthesized netlist after sizing
     - +116.7
   * - Same claim RTL, first placement (flow of ``a9da296``)
     - +135.1
   * - Ten replica contexts, placement (commit ``bf7a702``)
     - +111.7
   * - Ten replica contexts, routed layout, ideal clocks and wires estimated from placement (commit ``90f23c1``)
     - +142.1
   * - Base revision, sign-off's extraction (commit ``90f23c1``)
     - +126.0
   * - Base revision with the scan enable tree held, sign-off's extraction (commit ``1f4fb14``)
     - +132.2
   * - ECO revision, sign-off's extraction (commit ``74069cd``)
     - +132.3
   * - 1 GHz: released base layout at 1.000 ns, sign-off's extraction (``g1000_measure.rst``)
     - -43.7
   * - 1 GHz grade, final layout, sign-off's extraction (commit ``81f0789``)
     - +130.6
   * - Length-check revision of the grade, sign-off's extraction (commit ``d031d62``)
     - +130.6
   * - Low-power revision, gated index file clocks, sign-off's extraction (commit ``e0c6874``)
     - +146.3
   * - Compact derivative, placement (commit ``596b05e``)
     - +137.2
   * - Compact derivative, sign-off's extraction (commit ``596b05e``)
     - +99.0
   * - Compact derivative, ``rst_n`` alone buffered again, sign-off's extraction (commit ``d6ec7a1``)
     - +99.6
   * - 512-entry cache derivative, placement (commit ``6bd92e0``)
     - +162.8
   * - 512-entry cache derivative, sign-off's extraction (commit ``697be41``)
     - +147.6
   * - Release 1.6, after the RTL mends, sign-off's extraction: base and ECO
     - +153.3
   * - Release 1.6: 1 GHz grade and its length check
     - +96.8
   * - Release 1.6: low-power revision
     - +91.1
   * - Release 1.6: compact derivative
     - +141.1
   * - Release 1.6: 512-entry cache derivative
     - +138.9
