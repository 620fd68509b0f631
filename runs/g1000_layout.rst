1 GHz grade: layout runs
========================

The grade's layouts, from its own synthesis at 1.000 ns, with the changes
that ``runs/g1000_measure.rst`` called for. Each change names the class of
endpoints of that record that it serves (plan, section 1 GHz speed grade;
``flow/grade_1000.tcl``). The runs, in order, with what each decided:

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Run
     - Flow
     - Outcome
   * - First layout, sign-off's slack, clocks, electrical, power and IR
     - ``e948570``
     - Setup +99.6 ps, hold +6.0 ps, IR drop 1.08%: the Vt swaps, the
       repair after placement and the index file straps close every class.
       The spare flops' clock pins were left open (found later).
   * - Whole sign-off
     - ``e446c42``
     - Spare flops clocked. 29 checks passed, setup +105.8 ps; ``record``
       failed because ``runs/signoff.csv`` had no row for the grade yet.
       The floorplan check on the placed layout then found 1,564 scan
       enables behind inverters that the placement repair had built.
   * - Scan enable tree held in the placement repair, slack only
     - ``18f50cb``
     - Floorplan check passes on the placed and the routed layout. Setup
       +52.5 ps (a ``wr_valid`` input path behind five hold buffers).
   * - The same, the claim loop's files hung as in the release
     - ``81f0789``
     - Flow's final report +93.3 ps against +55.4 ps, loop +125.5 ps
       against +108.3 ps: the shared clock branch is left off.
   * - Whole sign-off with ``--record`` of the final layout
     - ``81f0789``
     - SIGNOFF PASS, setup +89.9 ps, hold +5.8 ps; its figures are in
       ``runs/signoff.csv``.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 34 24 42

   * - Change
     - Class
     - Setting
   * - Repairs may use SLVT cells (same footprints as RVT and LVT)
     - ring node counters, header checksum, claim loop
     - ``dont_use_cells`` without ``*_SL``
   * - Setup repair once after global placement, with the scan enable tree
       (every net and buffer from ``scan_en`` down) held
     - ring node counters, header checksum
     - ``place_repair_timing``, margin 10 ps
   * - M5 straps at 1.08 um over the two index register files
     - IR drop at the index register files
     - ``pdn_dense_macro_cells``, ``pdn_dense_macro_pitch``
   * - 16 clusters of spare cells after global placement
     - (spares for later changes)
     - ``spare_clusters``, ``flow/spares.tcl``
   * - Both index register files on one clock branch: tried, left off
     - claim loop
     - ``claim_loop_macros`` (empty)

Synthesis at 1.000 ns: 41,059 standard cells and 13 macros, 21,892.5 um2 with
the macros, against 21,893.5 um2 for the released netlist. It estimated the
clock missed by 43 ps, on paths from the core reset synchronizer to the
ready outputs, which the layout closed without any change.

Area at global placement: 7,968.7 um2 of cells and taps, 48.78% of the L
core (floorplan check on the grade's placed layout; the release is at
7,983.0 um2, 48.81%, and the plan's budget is 8,076.6 um2).

First layout (flow of ``e948570``)
----------------------------------

``signoff run signoff/rotorua_ude_1000.toml --only slack,clocks,electrical,sdc,constrained,power,ir``:

- slack: 36 of 36 items passed. Setup +99.6 ps at SS in ``func`` (a
  ``wr_valid`` input path), +250.1 ps at FF; hold +24.4 ps at SS and +6.0 ps
  at FF; ``shift`` +563.9 ps.
- electrical, power, ir: passed. Power 115 mW on the workload at 1 GHz.
- SLVT: 1,183 of 53,121 cells, 2.23%, most of them port buffers.

Setup endpoints by class, ``func``, SS (``scripts/timing_classes.py``):

.. code-block:: text

   setup endpoints: 27439, failing: 0, total negative slack 0.0 ps

   class                endpoints  failing   TNS (ps)  worst (ps)
   port rx_                   336        0        0.0       219.7
   port tx_                   304        0        0.0       167.7
   port wr_                   123        0        0.0        99.6
   port fill_                 218        0        0.0       110.1
   port db_                    50        0        0.0       159.9
   port dma_                  322        0        0.0       128.2
   port cq_                    10        0        0.0       140.4
   port ring_in_              256        0        0.0      1552.0
   port scan_                  16        0        0.0       457.9
   ring node counters         832        0        0.0       149.2
   header checksum            163        0        0.0       186.8
   claim loop                 592        0        0.0       114.7
   rest                     24217        0        0.0       143.8

   port rx_: worst paths
        219.7 ps  rx_tdata[210]  ->  u_rx_parse.main_data[210]$_DFFE_PP_/D
        239.6 ps  rx_tkeep[30]  ->  u_rx_parse.main_keep[30]$_DFFE_PP_/D
        247.9 ps  rx_tlast  ->  u_rx_parse.main_last$_DFFE_PP_/D

   port tx_: worst paths
        167.7 ps  tx_tready  ->  u_hdr_build.tx_tdata[9]$_DFFE_PP_/D
        169.0 ps  tx_tready  ->  u_hdr_build.tx_tdata[179]$_DFFE_PP_/D
        171.2 ps  tx_tready  ->  u_hdr_build.tx_tdata[12]$_DFFE_PP_/D

   port wr_: worst paths
         99.6 ps  wr_valid  ->  u_wr_intake.request[53]$_DFFE_PP_/D
        100.5 ps  wr_valid  ->  u_wr_intake.request[49]$_DFFE_PP_/D
        101.1 ps  wr_valid  ->  u_wr_intake.request[55]$_DFFE_PP_/D

   port fill_: worst paths
        110.1 ps  fill_valid  ->  u_ah_cache.fill_held_ah[13]$_DFFE_PP_/D
        110.2 ps  fill_valid  ->  u_ah_cache.fill_held_entry[87]$_DFFE_PP_/D
        114.8 ps  fill_valid  ->  u_ah_cache.fill_held_ah[19]$_DFFE_PP_/D

   port db_: worst paths
        159.9 ps  db_qp[1]  ->  u_claim.db_head_qp[1]$_DFFE_PP_/D
        160.1 ps  db_valid  ->  u_claim.db_count[1]$_SDFF_PP0_/D
        160.6 ps  db_valid  ->  u_claim.db_head_qp[5]$_DFFE_PP_/D

   port dma_: worst paths
        128.2 ps  dma_ready  ->  u_writer.dma_data[7]$_DFFE_PP_/D
        130.9 ps  dma_ready  ->  u_writer.queue_count[2]$_SDFF_PP0_/D
        135.8 ps  dma_ready  ->  u_writer.dma_data[43]$_DFFE_PP_/D

   port cq_: worst paths
        140.4 ps  cq_credit  ->  u_cmpl.credits[7]$_SDFFE_PP0P_/D
        150.4 ps  cq_credit  ->  u_cmpl.credits[4]$_SDFFE_PP0P_/D
        167.5 ps  cq_credit  ->  u_cmpl.credits[9]$_SDFFE_PP0P_/D

   port ring_in_: worst paths
       1552.0 ps  ring_in_data[90]  ->  u_ring_node.held_data[32]$_DFFE_PP_/D
       1553.7 ps  ring_in_data[90]  ->  u_ring_node.held_data[16]$_DFFE_PP_/D
       1553.8 ps  ring_in_data[90]  ->  u_ring_node.held_data[33]$_DFFE_PP_/D

   port scan_: worst paths
        457.9 ps  scan_in[1]  ->  u_writer.queue_data[5][38]$_DFFE_PP_/SI
        482.7 ps  scan_in[0]  ->  u_writer.queue_data[2][33]$_DFFE_PP_/SI
        495.0 ps  scan_in[5]  ->  u_writer.ctx_grh[6][138]$_DFFE_PP_/SI

   ring node counters: worst paths
        149.2 ps  u_ring_node.event_bits[7]$_SDFF_PP0_/QN  ->  u_ring_node.g_counter[6].count[5]$_SDFF_PP0_/D
        149.3 ps  u_ring_node.event_bits[7]$_SDFF_PP0_/QN  ->  u_ring_node.g_counter[6].count[3]$_SDFF_PP0_/D
        151.3 ps  u_ring_node.g_counter[6].count[0]$_SDFF_PP0_/QN  ->  u_ring_node.g_counter[6].count[30]$_SDFF_PP0_/D

   header checksum: worst paths
        186.8 ps  u_ah_cache.job_ip_length[1]$_DFFE_PP_/QN  ->  u_hdr_build.g_slot[1].data[236]$_DFF_P_/D
        188.0 ps  u_ah_cache.job_ip_length[1]$_DFFE_PP_/QN  ->  u_hdr_build.g_slot[0].data[236]$_DFF_P_/D
        188.4 ps  u_ah_cache.job_ip_length[1]$_DFFE_PP_/QN  ->  u_hdr_build.g_slot[2].data[236]$_DFF_P_/D

   claim loop: worst paths
        114.7 ps  u_claim.u_idx_cons.u_macro/rdata_out[21]  ->  u_claim.u_idx_cons.u_macro/wdata_in[31]
        131.1 ps  u_claim.s2_forward$_SDFF_PP0_/QN  ->  u_claim.u_idx_cons.u_macro/wdata_in[46]
        132.5 ps  u_claim.s2_forward$_SDFF_PP0_/QN  ->  u_claim.u_idx_cons.u_macro/wdata_in[47]

   rest: worst paths
        143.8 ps  u_cmpl.credits[0]$_SDFFE_PP0P_/QN  ->  u_cmpl.count[6]$_SDFF_PP0_/D
        147.5 ps  u_cmpl.credits[1]$_SDFFE_PP0P_/QN  ->  u_cmpl.count[5]$_SDFF_PP0_/D
        150.6 ps  u_key_check.nobuf_valid$_SDFF_PP0_/QN  ->  u_rx_parse.end_seen[0]$_SDFFE_PP0P_/D

Static IR drop of the first grade layout, 3.53 mW for each macro. VSS: 168644 supply pins, worst drop 7.57 mV (1.08% of 0.7 V) at u_ah_cache.u_ah_tag.u_macro (27.9, 202.2)

.. code-block:: text

   VDD: 168644 supply pins, worst drop 7.58 mV (1.08% of 0.7 V) at clkbuf_macro8453 (145.7, 129.3)

   Worst drop in mV in each tile of 25.1 x 22.4 um, north at the top; '.' has no supply pin (the notch)

     y  201.7   3.2   7.0   4.1   1.4   1.5   1.2   1.4     .     .     .
     y  179.3   1.1   0.2   1.8   1.9   1.8   1.4   2.0     .     .     .
     y  156.9   0.6   0.9   3.2   1.0   1.3   1.6   1.0     .     .     .
     y  134.5   0.3   1.3   3.7   1.3   3.2   1.9   1.8     .     .     .
     y  112.0   0.9   1.4   1.4   1.3   1.8   7.6   6.0   2.2   2.2   1.2
     y   89.6   1.6   1.6   2.3   1.4   2.1   3.3   2.8   1.5   0.2   0.0
     y   67.2   2.7   2.9   3.5   2.5   3.1   3.6   6.0   2.4   0.1   0.0
     y   44.8   1.6     .   2.3     .   2.6   1.3   1.8   1.2   0.2   0.0
     y   22.4   2.3   3.0   1.5   2.6   2.8   2.9   1.6   1.5   1.0   0.0
     y    0.0   2.9   1.4   1.6   1.5   2.7   1.2   1.3   1.1   0.4   0.1
                  0    25    50    75   100   125   150   175   200   226  x

   Worst instances
       7.58 mV  clkbuf_macro8453  (145.7, 129.3)
       7.58 mV  clkbuf_macro8452  (145.7, 129.3)
       7.55 mV  PHY_EDGE_ROW_479_2_Right_7279  (146.1, 129.3)
       7.55 mV  PHY_EDGE_ROW_478_2_Right_7278  (146.1, 129.3)
       7.18 mV  FILLER_479_2690  (145.3, 129.3)
       7.02 mV  u_ah_cache.u_ah_tag.u_macro  (27.9, 202.6)
       7.00 mV  u_rx_parse._04220_  (145.0, 129.3)
       6.82 mV  FILLER_479_2676  (144.9, 129.3)

   Worst drop at each macro
       7.02 mV  u_ah_cache.u_ah_tag.u_macro
       5.99 mV  u_claim.u_idx_prod.u_macro
       5.99 mV  u_claim.u_idx_cons.u_macro
       2.96 mV  u_payload_buf.u_pbuf1_even.u_macro
       2.92 mV  u_cmpl.u_cq_stage.u_macro
       2.91 mV  u_payload_buf.u_pbuf0_even.u_macro
       2.61 mV  u_payload_buf.u_pbuf1_odd.u_macro
       2.54 mV  u_payload_buf.u_pbuf0_odd.u_macro
       2.41 mV  u_mcast_table.u_mcast_group.u_macro
       2.02 mV  u_qp_ctx.u_ctx_recv.u_macro
       1.92 mV  u_ah_cache.u_ah_entry_hi.u_macro
       1.84 mV  u_ah_cache.u_ah_entry_lo.u_macro
       1.78 mV  u_qp_ctx.u_ctx_send.u_macro

The dense straps took the index register files from 18.2 mV to 6.0 mV. The
worst drop is 7.6 mV (1.08%), at the row end below the notch's inner corner
and at the address-handle tag macro, against 2.60% on the released layout.

Claim loop clock branch
-----------------------

With the scan enable tree held, the grade was laid out with both index
register files on one branch of the tree (``18f50cb``) and with them hung
as in the release (``81f0789``), and each layout was timed with
``flow/closure_report.tcl`` and ``make grade-claim-loop-pairs`` (``flow/claim_loop_pairs.tcl``) on the flow's
own extraction:

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 16 16

   * - Layout
     - Worst loop path (ps)
     - Producer to consumer (ps)
     - File clocks at SS (ps)
     - Block's worst (ps)
   * - One shared branch
     - +108.3
     - +138.3
     - 253.5, 260.3
     - +55.4
   * - Hung as in the release
     - +125.5
     - +141.1
     - 247.6, 248.6
     - +93.3

In the grade's placement the tree already clocks the two files within 1 ps
of each other, so the shared branch had nothing to remove, and the repairs
after it came out worse. It is left off.

Final layout (flow of ``81f0789``)
----------------------------------

``signoff run signoff/rotorua_ude_1000.toml --record``: SIGNOFF PASS, 29
checks passed (antenna, rebuilt, levels and faults not applicable; record
wrote the grade's 27 figures). Setup +89.9 ps at SS in ``func`` (a
``wr_valid`` input path), +241.7 ps at FF, +552.1 ps in ``shift``; hold
+21.1 ps at SS and +5.8 ps at FF; power 115.3 mW; IR drop 1.19% on VDD and
1.08% on VSS; 41,059 synthesized cells; cell area 8,487.1 um2. ``frozen``
passed: pins, pin order and outline as in the released base layout. The
claim loop has +130.6 ps on this run's extraction (``make
grade-closure-report``).

Setup endpoints by class:

.. code-block:: text

   setup endpoints: 27439, failing: 0, total negative slack 0.0 ps

   class                endpoints  failing   TNS (ps)  worst (ps)
   port rx_                   462        0        0.0       209.3
   port tx_                   304        0        0.0       144.4
   port wr_                   123        0        0.0        89.9
   port fill_                 219        0        0.0        91.3
   port db_                    50        0        0.0       141.8
   port dma_                  322        0        0.0       104.0
   port cq_                    10        0        0.0       135.5
   port ring_in_              256        0        0.0      1563.5
   port scan_                  16        0        0.0       451.5
   ring node counters         832        0        0.0       131.2
   header checksum            163        0        0.0       150.3
   claim loop                 639        0        0.0       131.9
   rest                     24043        0        0.0       176.4

   port rx_: worst paths
        209.3 ps  rx_tkeep[30]  ->  u_rx_parse.main_keep[30]$_DFFE_PP_/D
        220.2 ps  rx_tdata[212]  ->  u_rx_parse.main_data[212]$_DFFE_PP_/D
        228.8 ps  rx_tdata[182]  ->  u_rx_parse.main_data[182]$_DFFE_PP_/D

   port tx_: worst paths
        144.4 ps  tx_tready  ->  u_hdr_build.tx_tdata[139]$_DFFE_PP_/D
        145.3 ps  tx_tready  ->  u_hdr_build.tx_tdata[182]$_DFFE_PP_/D
        147.2 ps  tx_tready  ->  u_hdr_build.tx_tdata[176]$_DFFE_PP_/D

   port wr_: worst paths
         89.9 ps  wr_valid  ->  u_wr_intake.request[15]$_DFFE_PP_/D
         90.7 ps  wr_valid  ->  u_wr_intake.request[11]$_DFFE_PP_/D
         91.0 ps  wr_valid  ->  u_wr_intake.request[13]$_DFFE_PP_/D

   port fill_: worst paths
         91.3 ps  fill_valid  ->  u_ah_cache.fill_held_entry[185]$_DFFE_PP_/D
         94.8 ps  fill_valid  ->  u_ah_cache.fill_held_entry[183]$_DFFE_PP_/D
         96.4 ps  fill_valid  ->  u_ah_cache.fill_held_entry[91]$_DFFE_PP_/D

   port db_: worst paths
        141.8 ps  db_prod_index[6]  ->  u_claim.db_head_index[6]$_DFFE_PP_/D
        149.9 ps  db_valid  ->  u_claim.db_count[1]$_SDFF_PP0_/D
        152.8 ps  db_qp[4]  ->  u_claim.db_tail_qp[4]$_DFFE_PP_/D

   port dma_: worst paths
        104.0 ps  dma_ready  ->  u_writer.dma_data[31]$_DFFE_PP_/D
        104.3 ps  dma_ready  ->  u_writer.dma_data[38]$_DFFE_PP_/D
        104.3 ps  dma_ready  ->  u_writer.dma_data[29]$_DFFE_PP_/D

   port cq_: worst paths
        135.5 ps  cq_credit  ->  u_cmpl.credits[7]$_SDFFE_PP0P_/D
        144.3 ps  cq_credit  ->  u_cmpl.credits[4]$_SDFFE_PP0P_/D
        147.7 ps  cq_credit  ->  u_cmpl.credits[9]$_SDFFE_PP0P_/D

   port ring_in_: worst paths
       1563.5 ps  ring_in_data[90]  ->  u_ring_node.held_data[32]$_DFFE_PP_/D
       1564.8 ps  ring_in_data[90]  ->  u_ring_node.held_data[33]$_DFFE_PP_/D
       1568.8 ps  ring_in_data[90]  ->  u_ring_node.held_data[10]$_DFFE_PP_/D

   port scan_: worst paths
        451.5 ps  scan_in[1]  ->  u_writer.queue_data[5][38]$_DFFE_PP_/SI
        502.8 ps  scan_in[0]  ->  u_writer.queue_data[2][33]$_DFFE_PP_/SI
        508.0 ps  scan_in[4]  ->  u_writer.ctx_grh[6][155]$_DFFE_PP_/SI

   ring node counters: worst paths
        131.2 ps  u_ring_node.g_counter[1].count[0]$_SDFF_PP0_/QN  ->  u_ring_node.g_counter[1].count[12]$_SDFF_PP0_/D
        131.6 ps  u_ring_node.g_counter[2].count[0]$_SDFF_PP0_/QN  ->  u_ring_node.g_counter[2].count[25]$_SDFF_PP0_/D
        132.8 ps  u_ring_node.g_counter[9].count[0]$_SDFF_PP0_/QN  ->  u_ring_node.g_counter[9].count[20]$_SDFF_PP0_/D

   header checksum: worst paths
        150.3 ps  u_ah_cache.fill_held_entry[147]$_DFFE_PP_/QN  ->  u_ah_cache.fill_sum[1]$_DFFE_PP_/D
        163.2 ps  u_ah_cache.fill_held_entry[147]$_DFFE_PP_/QN  ->  u_ah_cache.fill_sum[14]$_DFFE_PP_/D
        172.3 ps  u_ah_cache.job_ip_length[1]$_DFFE_PP_/QN  ->  u_hdr_build.g_slot[1].data[233]$_DFF_P_/D

   claim loop: worst paths
        131.9 ps  u_claim.u_idx_cons.u_macro/rdata_out[54]  ->  u_claim.u_idx_cons.u_macro/wdata_in[62]
        132.0 ps  u_claim.u_idx_cons.u_macro/rdata_out[54]  ->  u_claim.u_idx_cons.u_macro/wdata_in[63]
        135.9 ps  u_claim.u_idx_cons.u_macro/rdata_out[28]  ->  u_claim.u_idx_cons.u_macro/wdata_in[31]

   rest: worst paths
        176.4 ps  u_writer.stage_credits[4]$_SDFF_PP0_/QN  ->  u_writer.stage_credits[5]$_SDFF_PP0_/D
        177.4 ps  u_writer.stage_credits[4]$_SDFF_PP0_/QN  ->  u_writer.stage_credits[6]$_SDFF_PP1_/D
        178.1 ps  u_writer.cmpl_ptr[0]$_SDFFE_PP0P_/QN  ->  u_writer.cmpl_pkey[2]$_DFF_P_/D

Static IR drop. VDD: 169759 supply pins, worst drop 8.31 mV (1.19% of 0.7 V) at clkbuf_macro8559 (145.5, 129.3) VSS: 169759 supply pins, worst drop 7.57 mV (1.08% of 0.7 V) at u_ah_cache.u_ah_tag.u_macro (27.9, 202.2)

.. code-block:: text

   Worst drop in mV in each tile of 25.1 x 22.4 um, north at the top; '.' has no supply pin (the notch)

     y  201.7   3.4   7.0   4.3   1.6   1.7   1.1   2.4     .     .     .
     y  179.3   1.7   4.1   1.8   1.9   1.8   1.1   1.1     .     .     .
     y  156.9   0.6   0.9   1.7   1.1   1.5   1.5   2.4     .     .     .
     y  134.5   0.4   1.1   3.9   1.1   3.3   2.2   1.9     .     .     .
     y  112.0   1.4   2.1   2.1   1.7   3.8   8.3   6.0   3.3   3.0   1.8
     y   89.6   1.9   1.9   3.3   1.6   2.1   6.5   4.4   1.5   0.2   0.0
     y   67.2   1.9   2.9   2.2   2.5   4.6   2.4   6.0   2.4   0.1   0.0
     y   44.8   3.2     .   2.8     .   6.1   1.5   1.8   1.5   0.2   0.0
     y   22.4   2.3   3.0   1.6   2.6   2.9   2.9   1.6   1.7   1.3   0.0
     y    0.0   3.3   1.6   1.9   2.1   4.3   2.1   1.5   1.4   0.3   0.2
                  0    25    50    75   100   125   150   175   200   226  x

The project's own checks on this layout: scan shift through all 16 chains
(12,515 flops) passed, unknowns after reset on the netlist passed, SLVT
2.20% of cells, the floorplan check passed on the placed and the routed
layout (48.78% at global placement), the spare check passed (288 spares in
16 clusters, and its fault case failed as it must), and
``make grade-equivalence-final`` proved the final netlist equal to the
grade's RTL (EQUIVALENT, exit 0). The layout picture with the spare
clusters in red is ``runs/floorplan_g1000.png``.
