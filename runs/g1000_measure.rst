1 GHz grade: the released base layout timed at 1.000 ns
=======================================================

The first run of the 1 GHz speed grade changes nothing in the layout. It
times the released base layout (the layout of the base revision as released
in 1.0, rebuilt from its committed flow) against the grade's limits, on
sign-off's own extraction, so that every later change of the grade can name
the class of endpoints that it fixes.

How it was made
---------------

.. code-block:: text

   signoff run signoff/rotorua_ude_1000.toml \
       --only slack,clocks,electrical,sdc,parasitics,power,ir \
       -D layout=build/flow -D synth=build/synth --out build/signoff/g1000_measure
   python3 scripts/timing_classes.py build/signoff/g1000_measure/timing/func/SS/sta.tsv
   python3 scripts/ir_map.py build/signoff/g1000_measure/ir/VDD.voltage.csv --net VDD

The ``-D`` settings point the grade's configuration at the released layout.
The constraints are the project's SDC with ``SPEED_GRADE = 1000``: clk at
1.000 ns and the port budgets as the grade's shares of it (streams 400 ps,
host ports 502 ps, DMA 545 ps, completions 451 ps, the ring unchanged).
``scripts/timing_classes.py`` sorts sign-off's setup endpoints of mode
``func`` at SS into classes: a port group where the path starts or ends at a
port, the ring node's saturating counters (``u_ring_node.g_counter[*].count``),
the header checksum (the partial sums ``u_ah_cache.fill_sum`` and
``u_ah_cache.job_entry_sum`` and the checksum field, bits 224 to 239, of the
header build's slots), the claim loop (both ends in ``u_claim``), and the
rest.

Verdicts
--------

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.056691 ns (at least 0), u_ring_node.g_counter[4].count[1]$_SDFF_PP0_/QN
         to u_ring_node.g_counter[4].count[28]$_SDFF_PP0_/D; 452 of 27286 endpoints miss, by 13.59 ns in all
   PASS  power        4 of 4 items passed
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 2.5964 % (at most 2.5), 18.2 mV at u_claim.u_idx_prod.u_macro (152.356, 117.6)

Worst slack at each corner (sign-off's ``sta.tsv``): setup -56.7 ps in
``func`` at SS, +225.7 ps at FF, +581.5 ps in ``shift`` at SS; hold +30.0 ps
at SS and +5.8 ps at FF, as at 850 MHz, since the period does not enter
hold.

Setup endpoints by class, mode ``func``, SS
-------------------------------------------

.. code-block:: text

   setup endpoints: 27438, failing: 452, total negative slack -13589.2 ps

   class                endpoints  failing   TNS (ps)  worst (ps)
   port rx_                   208        0        0.0       268.2
   port tx_                   289        0        0.0        49.5
   port wr_                   123        0        0.0        29.6
   port fill_                 218        0        0.0        31.6
   port db_                    24        0        0.0        96.4
   port dma_                  309        0        0.0        42.5
   port cq_                    10        0        0.0        86.3
   port ring_in_              256        0        0.0      1395.7
   port scan_                  16        0        0.0       490.3
   ring node counters         832      396   -12260.7       -56.7
   header checksum            163       37     -967.1       -55.8
   claim loop                 642       18     -354.1       -43.7
   rest                     24348        1       -7.3        -7.3

   port rx_: worst paths
        268.2 ps  rx_tuser[1]  ->  u_rx_parse.skid_user[1]$_DFFE_PP_/D
        268.4 ps  rx_tdata[207]  ->  u_rx_parse.skid_data[207]$_DFFE_PP_/D
        268.7 ps  rx_tuser[0]  ->  u_rx_parse.skid_user[0]$_DFFE_PP_/D

   port tx_: worst paths
         49.5 ps  tx_tready  ->  u_hdr_build.tx_tdata[1]$_DFFE_PP_/D
         56.9 ps  tx_tready  ->  u_hdr_build.tx_tdata[15]$_DFFE_PP_/D
         60.1 ps  tx_tready  ->  u_hdr_build.tx_tdata[95]$_DFFE_PP_/D

   port wr_: worst paths
         29.6 ps  wr_valid  ->  u_wr_intake.request[16]$_DFFE_PP_/D
         33.5 ps  wr_valid  ->  u_wr_intake.request[66]$_DFFE_PP_/D
         34.8 ps  wr_valid  ->  u_wr_intake.request[47]$_DFFE_PP_/D

   port fill_: worst paths
         31.6 ps  fill_valid  ->  u_ah_cache.fill_held_entry[188]$_DFFE_PP_/D
         33.6 ps  fill_valid  ->  u_ah_cache.fill_held_entry[2]$_DFFE_PP_/D
         39.9 ps  fill_valid  ->  u_ah_cache.fill_held_entry[22]$_DFFE_PP_/D

   port db_: worst paths
         96.4 ps  db_valid  ->  u_claim.db_tail_qp[4]$_DFFE_PP_/D
         96.7 ps  db_valid  ->  u_claim.db_tail_qp[7]$_DFFE_PP_/D
         97.2 ps  db_valid  ->  u_claim.db_tail_qp[3]$_DFFE_PP_/D

   port dma_: worst paths
         42.5 ps  dma_ready  ->  u_writer.queue_head[2]$_SDFFE_PP0P_/D
         48.1 ps  dma_ready  ->  u_writer.dma_data[210]$_DFFE_PP_/D
         48.2 ps  dma_ready  ->  u_writer.dma_bytes[5]$_DFFE_PP_/D

   port cq_: worst paths
         86.3 ps  cq_credit  ->  u_cmpl.credits[6]$_SDFFE_PP0P_/D
         89.8 ps  cq_credit  ->  u_cmpl.credits[9]$_SDFFE_PP0P_/D
         90.0 ps  cq_credit  ->  u_cmpl.credits[7]$_SDFFE_PP0P_/D

   port ring_in_: worst paths
       1395.7 ps  ring_in_data[90]  ->  u_ring_node.held_data[26]$_DFFE_PP_/D
       1396.6 ps  ring_in_data[90]  ->  u_ring_node.held_data[18]$_DFFE_PP_/D
       1397.6 ps  ring_in_data[90]  ->  u_ring_node.held_data[22]$_DFFE_PP_/D

   port scan_: worst paths
        490.3 ps  scan_in[4]  ->  u_writer.ctx_grh[0][157]$_DFFE_PP_/SI
        505.6 ps  scan_in[3]  ->  u_writer.ctx_grh[9][95]$_DFFE_PP_/SI
        526.3 ps  scan_in[10]  ->  u_writer.ctx_grh[5][117]$_DFFE_PP_/SI

   ring node counters: worst paths
        -56.7 ps  u_ring_node.g_counter[4].count[1]$_SDFF_PP0_/QN  ->  u_ring_node.g_counter[4].count[28]$_SDFF_PP0_/D
        -55.9 ps  u_ring_node.g_counter[4].count[1]$_SDFF_PP0_/QN  ->  u_ring_node.g_counter[4].count[10]$_SDFF_PP0_/D
        -54.3 ps  u_ring_node.g_counter[4].count[1]$_SDFF_PP0_/QN  ->  u_ring_node.g_counter[4].count[30]$_SDFF_PP0_/D

   header checksum: worst paths
        -55.8 ps  u_ah_cache.job_entry_sum[0]$_DFFE_PP_/QN  ->  u_hdr_build.g_slot[2].data[239]$_DFF_P_/D
        -52.2 ps  u_ah_cache.job_entry_sum[0]$_DFFE_PP_/QN  ->  u_hdr_build.g_slot[0].data[239]$_DFF_P_/D
        -52.1 ps  u_ah_cache.job_entry_sum[0]$_DFFE_PP_/QN  ->  u_hdr_build.g_slot[1].data[239]$_DFF_P_/D

   claim loop: worst paths
        -43.7 ps  u_claim.u_idx_prod.u_macro/rdata_out[21]  ->  u_claim.u_idx_cons.u_macro/wdata_in[30]
        -42.8 ps  u_claim.u_idx_prod.u_macro/rdata_out[21]  ->  u_claim.u_idx_cons.u_macro/wdata_in[31]
        -41.1 ps  u_claim.u_idx_prod.u_macro/rdata_out[2]  ->  u_claim.u_idx_cons.u_macro/wdata_in[14]

   rest: worst paths
         -7.3 ps  u_writer.fetch_avail[0]$_SDFFE_PP0P_/QN  ->  u_writer.stage_credits[6]$_SDFF_PP1_/D
          9.0 ps  u_rx_parse.main_keep[30]$_DFFE_PP_/QN  ->  u_rx_parse.ev_length_error$_SDFF_PP0_/D
          9.6 ps  u_cmpl.credits[0]$_SDFFE_PP0P_/QN  ->  u_cmpl.count[6]$_SDFF_PP0_/D

What this shows:

- **Ring node counters** (396 of the 452 failing endpoints, -56.7 ps): the
  saturating 32-bit counters carry through about 19 OR gates in RVT cells.
  Every counter of the eleven fails. Logic depth, not wire.
- **Header checksum** (37, -55.8 ps): the handle's partial sum into the
  end-around-carry adder of the header build, and the fill's folded sum in
  the address-handle cache. Logic depth in RVT cells.
- **Claim loop** (18, -43.7 ps): the producer index register file's read
  data through the claim logic into the consumer index file's write data.
  The loop's capture clock arrives 52 ps before its launch clock (the two
  files hang on different branches of the register tree), and its 13 gates
  are RVT.
- **Rest** (1, -7.3 ps): ``u_writer.fetch_avail`` to ``u_writer.stage_credits``.
- **Port groups**: none fails. ``wr_`` keeps +29.6 ps and ``fill_`` +31.6 ps,
  as the plan foresaw (the external delay shrinks by 88 ps of the period's
  176 ps); ``tx_`` keeps +49.5 ps, ``dma_`` +42.5 ps, ``cq_`` +86.3 ps.
  Design review finding 10 asked for exactly this count.

Static IR drop at 1 GHz activity and 3.53 mW for each macro
-----------------------------------------------------------

Sign-off's power at the grade's clock: 115 mW on the workload (VDD's
analysis). VSS: 170013 supply pins, worst drop 16.56 mV (2.37% of 0.7 V) at u_claim.u_idx_prod.u_macro (152.4, 117.6)

.. code-block:: text

   VDD: 170013 supply pins, worst drop 18.17 mV (2.60% of 0.7 V) at u_claim.u_idx_prod.u_macro (152.4, 117.6)

   Worst drop in mV in each tile of 25.1 x 22.4 um, north at the top; '.' has no supply pin (the notch)

     y  201.7   4.0   7.0   4.4   1.7   1.4   1.1   1.6     .     .     .
     y  179.3   1.3   3.1   1.8   1.9   1.8   1.4   0.9     .     .     .
     y  156.9   0.6   0.9   1.5   1.1   1.2   1.2   1.6     .     .     .
     y  134.5   1.0   0.9   2.3   1.4   1.3   2.1   2.1     .     .     .
     y  112.0   1.7   1.6   1.4   1.6   2.5   5.8  18.2   2.4   2.2   1.2
     y   89.6   2.2   1.9   2.6   1.5   1.8   3.9   3.8   1.0   0.2   0.0
     y   67.2   1.5   2.9   2.3   2.5   1.9   3.3  18.2   2.4   0.0   0.0
     y   44.8   3.2     .   2.8     .   2.8   1.5   1.9   1.3   0.2   0.0
     y   22.4   2.0   3.0   1.7   2.6   2.1   2.9   1.3   1.2   0.3   0.0
     y    0.0   4.0   1.3   1.6   1.5   2.8   1.4   1.3   1.1   0.2   0.3
                  0    25    50    75   100   125   150   175   200   226  x

   Worst instances
      18.17 mV  u_claim.u_idx_prod.u_macro  (152.4, 117.6)
      18.16 mV  u_claim.u_idx_cons.u_macro  (152.4, 85.2)
       7.02 mV  u_ah_cache.u_ah_tag.u_macro  (27.9, 202.6)
       5.82 mV  clkbuf_macro7136  (145.7, 129.3)
       5.81 mV  rebuffer4877  (145.8, 129.3)
       5.81 mV  FILLER_478_2703  (146.0, 129.3)
       5.81 mV  PHY_EDGE_ROW_479_2_Right_7279  (146.1, 129.3)
       5.81 mV  PHY_EDGE_ROW_478_2_Right_7278  (146.1, 129.3)

   Worst drop at each macro
      18.17 mV  u_claim.u_idx_prod.u_macro
      18.16 mV  u_claim.u_idx_cons.u_macro
       7.02 mV  u_ah_cache.u_ah_tag.u_macro
       2.97 mV  u_payload_buf.u_pbuf1_even.u_macro
       2.92 mV  u_cmpl.u_cq_stage.u_macro
       2.91 mV  u_payload_buf.u_pbuf0_even.u_macro
       2.62 mV  u_payload_buf.u_pbuf1_odd.u_macro
       2.54 mV  u_payload_buf.u_pbuf0_odd.u_macro
       2.41 mV  u_mcast_table.u_mcast_group.u_macro
       2.02 mV  u_qp_ctx.u_ctx_recv.u_macro
       1.93 mV  u_ah_cache.u_ah_entry_hi.u_macro
       1.83 mV  u_ah_cache.u_ah_entry_lo.u_macro
       1.78 mV  u_qp_ctx.u_ctx_send.u_macro

The drop is not spread over the logic: the logic's worst is 5.8 mV
(0.83%) and most tiles stay under 3 mV. It peaks at the two 64 x 64
register files of the claim unit (18.2 mV, 2.60%), against 7.0 mV at the
next macro. Each file is 8.36 um wide, and its supply pins are M4 bars
across that width; the core's M5 straps, 5.4 um apart, cross each bar once
or twice, so each file's 3.53 mW enters through one or two vias per bar.
Design review finding 8 predicted about 2.60% on the released grid; this is
that run.

What follows from it
--------------------

- Counters, checksum and claim-loop gates: threshold-voltage swaps and setup
  repair after global placement (LVT and SLVT share the RVT footprints, so
  the area at global placement does not grow).
- Claim loop clock: the two register files on one branch of the tree.
- IR: straps of their own over the two register files.

The later runs of the grade (``runs/g1000_layout.rst``) cite these classes.
