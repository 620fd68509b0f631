Low-power revision: where the ECO revision's power goes
=======================================================

The first run of the low-power revision changes nothing. It runs sign-off's
power check on the ECO revision's released layout, splits the figure by
macro and by unit, sorts the registers of the ECO revision's RTL by how they
load, counts how often each macro port and each register bank is enabled in
the workload run, and projects from these figures what the two clock-gating
techniques of the plan save.

The layout is ``build/eco/flow/6_final`` (``.odb``, ``.def``, ``.v``,
``.spef``, ``.gds``), built by ``make handoff-eco`` from commit ``deed2b4``
(``deed2b44b217ffb8ec5c0f717bcfaf271b2e58b6``). The working tree also held
uncommitted files of the low-power revision (its flow settings, clock tree
script and make files). The power figure, 98.054 mW, equals the ECO
revision's in the record of release run 1.2 (98.05 mW).

How it was made
---------------

.. code-block:: text

   signoff run signoff/rotorua_ude_eco.toml --only power --out build/signoff/lp_survey
   make power-survey         # scripts/power_survey.py on that run, build/eco/flow/6_final.v
                             # and the ECO revision's RTL, results in build/survey
   make power-survey-fault   # scripts/test_power_survey.py, the script's own cases

``make power-survey-signoff`` runs the same sign-off command. The survey
script works in four steps:

- **Power.** It reads the figures of ``report.json`` and every row of
  ``power/instances.tsv``. A macro is its ``u_macro`` instance. Standard
  cells are grouped by their leading hierarchical name, and the cells that
  the layout adds at the top by their name without its number: ``clkbuf_*``
  is the clock tree and ``hold*`` the hold buffers. Each clock buffer's
  power is spread evenly over the clock pins below it in the final netlist,
  which gives each unit its share of the tree.
- **Registers.** Yosys reads the RTL with ``read_slang`` and its hierarchy
  kept, the macro models as black boxes, and runs ``proc``,
  ``memory -nordff`` and ``opt_dff``, so every word of an RTL array becomes
  registers. A bit of a ``$dff`` or ``$sdff`` loads every cycle, a bit of a
  ``$dffe``, ``$sdffe`` or ``$sdffce`` loads under an enable. A bank is
  every bit of one module that has the same enable function, the same reset
  and the core clock.
- **Enables.** The workload run of the RTL runs with a monitor around the
  testbench that counts, at each rising edge of ``clk``, the cycles in which
  each macro's ``ce_in``, ``ren_in`` and ``wen_in`` (the enables after the
  wrapper) are high. The registers from the previous step are then written
  out as a netlist with each bank's enable named, and the same run on that
  netlist counts every bank's loads, reset cycles included where the reset
  takes priority over the enable. The script fails unless both runs pass
  the testbench and count the same cycles for every macro enable.
- **Projection.** A macro clock pin saves its clock power in the cycles
  that its enable is low. A bank saves the average clock and sequential
  power of a flop, for each of its bits, in the cycles that it does not
  load.

Where the power goes
--------------------

Sign-off's verdict and figures:

.. code-block:: text

   PASS  power        4 of 4 items passed, 647 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=98.054

========================== ========= ===============
Figure                      mW        Share of total
========================== ========= ===============
``power_mw``                98.054    100%
``macro_power_mw``          75.172    76.7%
``sequential_power_mw``     12.438    12.7%
``combinational_power_mw``  5.280     5.4%
``clock_power_mw``          5.163     5.3%
``internal_power_mw``       49.219    50.2%
``switching_power_mw``      8.150     8.3%
``leakage_power_mw``        1.685     1.7%
========================== ========= ===============

The workload lasted 14,103 ns (``workload_ns``). ``macro_power_mw`` holds
the 39.0 mW that sign-off adds for the 13 macros, and the internal,
switching and leakage groups leave it out (49.219 + 8.150 + 1.685 = 59.054
mW).

Macros
~~~~~~

Power of each macro in ``power/instances.tsv``, without the 3 mW that
sign-off adds:

================================ ================== ========== =========== ========= ========
Macro                            Cell               Internal   Switching   Leakage   Total
================================ ================== ========== =========== ========= ========
``u_ah_cache.u_ah_tag``          fakeram7_256x32    2.294      0.001       0.129     2.425
``u_ah_cache.u_ah_entry_lo``     fakeram_256x128    2.294      0.011       0.129     2.434
``u_ah_cache.u_ah_entry_hi``     fakeram_256x128    2.294      0.007       0.129     2.430
``u_qp_ctx.u_ctx_send``          fakeram_256x128    2.295      0.010       0.129     2.433
``u_qp_ctx.u_ctx_recv``          fakeram_256x128    2.288      0.001       0.129     2.417
``u_mcast_table.u_mcast_group``  fakeram7_64x256    2.287      0.000       0.129     2.416
``u_claim.u_idx_prod``           fakeregfile_64x64  4.575      0.000       0.129     4.704
``u_claim.u_idx_cons``           fakeregfile_64x64  4.575      0.000       0.129     4.704
``u_payload_buf.u_pbuf0_even``   fakeram7_64x256    2.292      0.015       0.129     2.436
``u_payload_buf.u_pbuf0_odd``    fakeram7_64x256    2.292      0.018       0.129     2.439
``u_payload_buf.u_pbuf1_even``   fakeram7_64x256    2.292      0.034       0.129     2.455
``u_payload_buf.u_pbuf1_odd``    fakeram7_64x256    2.292      0.039       0.129     2.460
``u_cmpl.u_cq_stage``            fakeram7_64x256    2.288      0.001       0.129     2.418
All 13                                                                               36.172
================================ ================== ========== =========== ========= ========

All figures are in mW. The group table, never enabled in the workload and
with its inputs still, draws 2.287 mW, which is its clock pin alone: 1.345
pJ on each of the two edges at 850 MHz. Each register file has two clock
pins and draws twice that. Enabling a macro adds at most 0.008 mW, so the
macros' power is clock power, 15 pins at 2.287 mW.

Standard cells by unit
~~~~~~~~~~~~~~~~~~~~~~

===================== ========== ======= ======= ============ ======= ============ ===========
Unit or cells         Instances  Flops   Total   Sequential   Logic   Clock tree   Seq+clock
===================== ========== ======= ======= ============ ======= ============ ===========
``u_writer``          16,203     5,032   5.643   5.150        0.493   2.144        7.294
``u_rx_parse``        5,164      1,978   2.707   2.372        0.335   0.851        3.222
``u_payload_buf``     3,146      583     2.011   0.817        1.194   0.261        1.078
``u_ah_cache``        2,297      699     0.922   0.778        0.144   0.335        1.113
``u_hdr_build``       2,550      1,444   0.831   0.669        0.160   0.237        0.909
``u_ring_node``       3,446      855     0.712   0.708        0.004   0.285        0.992
``u_mcast_table``     1,721      506     0.521   0.520        0.000   0.213        0.733
``u_key_check``       1,280      508     0.495   0.493        0.002   0.213        0.705
``u_claim``           1,674      358     0.362   0.357        0.005   0.157        0.515
``u_qp_ctx``          633        205     0.209   0.207        0.002   0.092        0.299
``u_cmpl``            704        165     0.163   0.161        0.002   0.071        0.232
``u_wr_intake``       245        123     0.158   0.147        0.011   0.066        0.213
``u_replicator``      192        55      0.057   0.056        0.000   0.023        0.080
Reset synchronizers   6          4       0.004   0.004        0.000   0.001        0.004
Clock tree            543        0       5.161
``rebuffer*``         3,868      0       1.902
``output*``           862        0       0.421
``_N_``               2,428      0       0.219
Hold buffers          4,259      0       0.217
``input*``            724        0       0.101
``load_slew*``        92         0       0.059
``remap*``            120        0       0.008
Scan buffers          791        0       0.000
``eco_*``             35         0       0.000
Fill and tap cells    117,032    0       0.000
===================== ========== ======= ======= ============ ======= ============ ===========

All figures are in mW. Sequential is the power of the unit's flops, and
``u_hdr_build`` adds 0.002 mW for its three clock gates. Logic is the rest
of the unit's cells. The clock tree column is the unit's share of the 543
clock buffers. ``_N_`` are the cells at the top whose name is a number.

The clock tree (465 leaf buffers, 4.328 mW, 63 buffers above them, 0.621 mW,
and the 15 macro buffers, 0.212 mW) takes 5.161 mW, 5.3% of ``power_mw`` and
8.7% of the instances' 59.054 mW. With the three slot clock gates of the
header builder it is ``clock_power_mw``. It drives 12,533 clock pins:
12,515 flops, the 15 macro pins and the 3 gates. The 4,259 hold buffers
take 0.217 mW.

The check of the sum
~~~~~~~~~~~~~~~~~~~~

The 170,028 instances add up to 59.054 mW, and ``power_mw`` less the 39.0
mW for the macros is 59.054 mW. They differ by 2.5e-13 mW, the rounding of
the table, so the table holds all of sign-off's figure but the 39.0 mW. The
groups agree too: the 12,515 flops take 12.438 mW
(``sequential_power_mw``), the clock buffers and gates 5.163 mW
(``clock_power_mw``), and the 13 macros 36.172 mW, which with the 39.0 mW is
``macro_power_mw``. The script fails where the difference is above 0.5 mW.

Registers of the RTL
--------------------

Register bits of the ECO revision's RTL, by unit and by class:

===================== ============= ======== ============ ============ ======= =====
Unit                  Every cycle   Enable   Gated clock  Ring clock   All     Flops
===================== ============= ======== ============ ============ ======= =====
``u_writer``          212           4,826    0            0            5,038   5,032
``u_rx_parse``        296           1,685    0            0            1,981   1,978
``u_hdr_build``       5             302      1,131        0            1,438   1,444
``u_ring_node``       441           151      0            263          855     855
``u_ah_cache``        16            681      0            0            697     699
``u_payload_buf``     275           308      0            0            583     583
``u_key_check``       253           256      0            0            509     508
``u_mcast_table``     6             501      0            0            507     506
``u_claim``           191           167      0            0            358     358
``u_qp_ctx``          3             202      0            0            205     205
``u_cmpl``            11            154      0            0            165     165
``u_wr_intake``       2             121      0            0            123     123
``u_replicator``      12            43       0            0            55      55
Reset synchronizers   2             0        0            2            4       4
All                   1,725         9,397    1,131        265          12,518  12,515
===================== ============= ======== ============ ============ ======= =====

Every cycle and enable count core-clock bits. Gated clock is the header
builder's three slots behind their clock gates, and ring clock the ring
node's side of the crossing. Flops is the layout's count in the unit. No bit
changes only on reset: none has its input tied to its output, a constant
input or an enable that can never be active. The RTL has three bits more
than the layout, and six units differ by one to six flops (six more in
``u_hdr_build``, six fewer in ``u_writer``), which was not traced.

So 9,397 of the 12,515 flops load under an enable through a recirculating
multiplexer, and only 1,725 load every cycle. They fall into 152 banks.

Largest banks
~~~~~~~~~~~~~

The largest banks of each unit, with their load rate over the whole
workload run and over the testbench's sustained window of 6,000 cycles:

.. list-table::
   :header-rows: 1
   :widths: 14 34 9 31 6 6

   * - Unit
     - Registers
     - Bits
     - Loads when
     - Run
     - Window
   * - ``u_writer``
     - context *k* (``ctx_grh``, ``ctx_src_qpn``, ``ctx_pkey``, ``ctx_wqe``, ``ctx_len`` and 7 more), *k* = 0 to 9
     - 10 x 256
     - a descriptor is pushed (``push_valid``) while ``ctx_tail`` is *k*
     - 0.1%
     - 0.1%
   * - ``u_writer``
     - output queue word *k* (``queue_data``, ``queue_offset``, ``queue_bytes``, ``queue_idx``, ``queue_last``), *k* = 0 to 5
     - 6 x 280
     - a beat leaves the follow stage (``follow_valid[1]``) while ``queue_tail`` is *k*
     - 11.0%
     - 16.7%
   * - ``u_writer``
     - ``dma_data``, ``dma_wqe_index``, ``dma_offset``, ``dma_qp``, ``dma_bytes``, ``out_idx``
     - 303
     - the DMA port is free and the queue holds a beat (``load``)
     - 66.0%
     - 100%
   * - ``u_rx_parse``
     - ``main_*``
     - 292
     - the main stage is empty or taken (``main_free``)
     - 100%
     - 100%
   * - ``u_rx_parse``
     - ``skid_*``
     - 292
     - the skid register is empty
     - 100%
     - 100%
   * - ``u_rx_parse``
     - descriptor slot *s* (``desc_grh``, ``desc_group``, ``desc_qkey`` and 3 more), *s* = 0, 1
     - 2 x 288
     - ``desc_valid`` for slot *s*
     - 0.5%
     - 0.7%
   * - ``u_rx_parse``
     - header fields (``qkey``, ``dest_qpn``, ``src_qpn`` and 9 more)
     - 163
     - the second header beat is taken with a slot (``go_header``)
     - 0.9%
     - 1.5%
   * - ``u_rx_parse``
     - ``head0``, ``head0_error``, ``head0_loopback``
     - 162
     - the first beat of a packet (``go_start``)
     - 0.9%
     - 1.5%
   * - ``u_ah_cache``
     - ``fill_held_entry``, ``fill_held_ah``
     - 216
     - a fill is taken (``fill_valid & fill_ready``)
     - 0.1%
     - 0.0%
   * - ``u_ah_cache``
     - job stage (``job_qkey``, ``job_ah``, ``job_length`` and 9 more)
     - 209
     - the lookup's read data is there (``lookup_wait``)
     - 31.9%
     - 50.0%
   * - ``u_ah_cache``
     - ``job_entry``, ``job_entry_sum``
     - 208
     - the lookup's read data is there, or a fill matches (``fill_match``)
     - 32.0%
     - 50.0%
   * - ``u_payload_buf``
     - ``held_data``, ``held_beat``, ``held_slot``
     - 264
     - a write meets a read of the same macro (``pw_valid & new_blocked``)
     - 54.7%
     - 82.6%
   * - ``u_hdr_build``
     - ``tx_tdata``
     - 256
     - the TX port is free (``advance``)
     - 100%
     - 100%
   * - ``u_hdr_build``
     - ``tx_tuser`` (``user_out``)
     - 40
     - the TX port is free and no second header beat goes out (``advance & ~pop``)
     - 68.1%
     - 50.0%
   * - ``u_mcast_table``
     - ``lookup_slots``, ``lookup_count``, ``lookup_hit``
     - 134
     - the group table's read data is there (``lookup_data``)
     - 0.0%
     - 0.0%
   * - ``u_mcast_table``
     - ``staged`` word 0, 1 and 2
     - 3 x 64
     - a ring write stages that word (``ring_stage`` and ``ring_word``)
     - 0.0%
     - 0.0%
   * - ``u_mcast_table``
     - ``ring_wdata``, ``ring_entry``, ``ring_word``, ``ring_write``
     - 73
     - a ring request arrives (``mcast_reg_valid``)
     - 0.0%
     - 0.0%
   * - ``u_cmpl``
     - ``cq_low``, ``cq_data``
     - 132
     - a completion is read from the stage (``read_q``)
     - 0.9%
     - 1.5%
   * - ``u_key_check``
     - ``wait_qp`` and ``wait_cqn`` word *k*, *k* = 0 to 7
     - 8 x 16
     - a claim is taken (``queue_pop``) while ``wait_tail`` is *k*
     - 0.1%
     - 0.2%
   * - ``u_wr_intake``
     - ``request``, ``req_ah``, ``req_wqe``, ``req_qp``
     - 121
     - a work request is accepted (``accept``)
     - 31.9%
     - 50.0%
   * - ``u_ring_node``
     - ``reg_wdata``, ``reg_addr``, ``reg_write``
     - 81
     - a ring request arrives while the core side is idle and out of its crossing reset
     - 0.8%
     - 0.0%
   * - ``u_ring_node``
     - ``core_rdata``, ``core_status``
     - 66
     - the core side decodes a request or its unit answers
     - 1.3%
     - 0.0%
   * - ``u_qp_ctx``
     - ``ring_wdata``, ``ring_qp``, ``ring_write``, ``ring_word``
     - 74
     - a ring request arrives (``ctx_reg_valid``)
     - 0.3%
     - 0.0%
   * - ``u_claim``
     - ``idx_reg_rdata``
     - 64
     - a ring access to the index files ends, or reset
     - 0.6%
     - 0.0%
   * - ``u_replicator``
     - ``lookup_group``
     - 32
     - a multicast packet starts its lookup (``start_lookup``)
     - 0.0%
     - 0.0%

The job stage of the address-handle cache and its entry bank are separate
banks, because the stage's fields load on a lookup alone and the entry on a
lookup or a fill. Banks are split wherever the load condition or the reset
differs.

Macro enables in the workload run
---------------------------------

The RTL run lasted 11,969 clk cycles, 6,000 of them in the sustained
window. The netlist run counted the same cycles for every macro enable.

================================ ======== ======= ======== ==================
Macro pin                         Cycles   Run     Window   Plan's estimate
================================ ======== ======= ======== ==================
``u_ah_tag`` ``ce_in``            4,387    36.7%   50.0%    about 50%
``u_ah_entry_lo`` ``ce_in``       3,835    32.0%   50.0%    about 50%
``u_ah_entry_hi`` ``ce_in``       3,835    32.0%   50.0%    about 50%
``u_ctx_send`` ``ce_in``          3,835    32.0%   50.0%    about 50%
``u_ctx_recv`` ``ce_in``          128      1.1%    1.5%     1 to 3%
``u_mcast_group`` ``ce_in``       0        0.0%    0.0%     0%
``u_idx_prod`` ``ren_in``         144      1.2%    1.5%     1 to 3%
``u_idx_prod`` ``wen_in``         80       0.7%    0.0%     1 to 3%
``u_idx_cons`` ``ren_in``         144      1.2%    1.5%     1 to 3%
``u_idx_cons`` ``wen_in``         192      1.6%    1.5%     1 to 3%
``u_pbuf0_even`` ``ce_in``        3,816    31.9%   49.7%    about 50%
``u_pbuf0_odd`` ``ce_in``         3,758    31.4%   49.0%    about 50%
``u_pbuf1_even`` ``ce_in``        3,910    32.7%   48.1%    about 50%
``u_pbuf1_odd`` ``ce_in``         3,856    32.2%   47.4%    about 50%
``u_cq_stage`` ``ce_in``          224      1.9%    2.9%     1 to 3%
================================ ======== ======= ======== ==================

In the window the rates are the plan's. Over the whole run they are lower,
because the first 3,532 cycles (reset, the set-up through the ring and the
16 cache misses) carry no packets and the run drains for about 900 cycles
after the window. Sign-off's power counts the whole run, so the projection
uses the run's rates. The counts agree with the testbench's own: 112 completions give 224 enables of the completion stage
(a write and a read each), 3,819 headers and 16 fills give 3,835 reads of
the entry macros, and the 7,670 payload beats (the 7,894 received less two
header beats of each of the 112 packets) are written once and read once,
15,340 enables of the four payload macros.

Projection
----------

=================================================== =============== =====================================================
Technique                                           Plan            From this survey
=================================================== =============== =====================================================
Clock gate on each macro clock pin, by its enable   about 25 mW     28.17 mW (25.10 mW at the window's rates)
Register banks behind clock gates                   about 2 to 5 mW 10.85 mW for all 152 banks, 10.36 mW for the 72 banks
                                                                    of 16 bits or more
Power after both                                    about 70 mW     59.0 to 62.6 mW
=================================================== =============== =====================================================

Macro pins: each pin's measured clock power, 2.287 mW, times the share of
cycles that its enable is low, summed over the 15 pins. The eight busy pins
(tag, entries, send context and payload) save 1.45 to 1.57 mW each, 12.33
mW together, and the seven pins enabled less than 3% of the time save 2.25
to 2.29 mW each, 15.84 mW together.

Register banks: 1.406 uW a flop, the layout's clock and sequential power
(5.163 + 12.438 mW) over its 12,515 flops, times the bank's bits, times the
share of cycles that it does not load. The flops alone draw 0.994 uW each
on average, and an idle one about as much (the 1,600 bits of ``ctx_grh``
draw 0.979 uW each, all of it at the clock pin). Where a gate leaves the
clock buffers above it running, a flop saves only its own 0.994 uW, 7.67 mW
for all banks and 7.32 mW for those of 16 bits or more. With the
tree and all banks, 59.0 mW is left after both techniques, and with the
flops alone and the banks of 16 bits or more, 62.6 mW.

The banks that give the most:

===================================================================== ====== ======= =============== ==========
Banks                                                                 Banks  Bits    Load (run)      Saving mW
===================================================================== ====== ======= =============== ==========
``u_writer`` contexts 0 to 9                                          10     2,560   0.1%            3.60
``u_writer`` output queue words 0 to 5                                6      1,680   11.0%           2.10
``u_rx_parse`` descriptor slots 0 and 1                               2      576     0.5%            0.81
``u_mcast_table`` lookup result, staged words, ring request           5      399     0.0%            0.56
``u_rx_parse`` header fields and ``head0``                            2      325     0.9%            0.45
``u_ah_cache`` job stage and job entry                                2      417     32%             0.40
``u_ah_cache`` fill hold (``fill_held_entry``, ``fill_sum``)          2      232     0.1%            0.33
``u_key_check`` claim queues (``wait_*``, ``queue_*``)                13     208     0.1 to 0.2%     0.29
``u_cmpl`` completion stage read                                      1      132     0.9%            0.18
``u_writer`` written lengths (``ctx_written_len``) 0 to 9             10     130     0.1%            0.18
The other 99 banks                                                    99     2,738                   1.95
===================================================================== ====== ======= =============== ==========

The writer's ten receive contexts and six output queue words give 5.7 mW,
more than half of the banks' saving: 4,240 bits that load once a packet or
one cycle in six. Banks that load in nearly every cycle (``main_*``,
``skid_*`` and ``tx_tdata``, 840 bits) save nothing.

What was not checked
--------------------

- Only the workload run was counted, on the RTL and on a netlist of the
  registers that Yosys wrote from it. That netlist passed the testbench and
  matched the RTL in the number of enabled cycles of each macro pin, not
  cycle by cycle. The sign-off run of the final netlist lasted 14,103 ns,
  about 11,992 cycles, against the RTL's 11,969.
- The bank saving takes the average flop's power and an even share of the
  clock tree. It leaves out the gates' own power (0.7 uW each on the three
  slot gates), the tree above each gate, and the multiplexers that gating
  removes. The macro saving leaves out the macro gates and the buffers
  after them.
- Banks are formed within one module, by structure: the same condition
  computed by two different nets gives two banks. Which banks the
  revision's rules exclude was not decided here; ``u_ring_node``'s
  ``request_taken`` (1 bit, 0.001 mW) is one of them.
- The 265 ring clock flops and the 1,131 header slot bits, which already
  sit behind their clock gates, are left out of the projection.
- The unit's share of the clock tree is an even split over the clock pins
  below each buffer, not each pin's own load.
- Glitch power is left out by sign-off, and the macros' power is what their
  Liberty files state.
