Length check: the metal-only ECO of the 1 GHz grade
====================================================

The length-check revision (level ``rotorua_ude_1000_mtu``) is the grade's
routed layout with 17 spare cells rewired, so that a work request above
4,096 bytes is dropped and counted in 0x011A. No cell was added, moved,
removed or resized, and M5 to M7 with V4 to V6 are the grade's. The
figures below come from the whole sign-off run with ``--record`` on the
layout of commit ``d031d62`` (SIGNOFF PASS), unless a line names the flow's
own extraction.

This record is of the change on the grade of release 1.1 to 1.5. Since
release 1.6 the grade is laid out with the RTL mends, and the change on it
uses 19 spare cells; ``rtl_mends.rst`` records that form.

How it is built
---------------

.. code-block:: text

   make mtu-layout     # digest check, flow/mtu_eco.tcl, scripts/mtu_splice.py, flow/mtu_finish.tcl
   make mtu-synth mtu-handoff
   signoff run signoff/rotorua_ude_1000_mtu.toml --record
   make mtu-equivalence-final
   make mtu-survey MTU_SURVEY_LAYOUT=build/g1000_mtu/flow \
       MTU_SURVEY_SPEF=build/signoff/rotorua_ude_1000_mtu/parasitics/SS.spef \
       MTU_SURVEY_DIR=build/g1000_mtu/survey_after

The stage first holds ``build/g1000/flow/6_final.def`` to the digest of the
release 1.1 layout (169,759 instances in 340 buckets match). It then reads
the grade's DEF, finds the length registers, the state bits' readers and
the clusters by query, rewires the spares, holds every other net's wiring
as special wiring (56,086 nets), and routes the change on M2 to M4 in 5 s.
Each length register's net keeps its wiring on a stand-in net in that
session, with only its driver and the new spare input, so the router adds
a branch from the driver pin and keeps its spacing to the present wiring.
``scripts/mtu_splice.py`` writes the routed nets into the grade's DEF, the
tapped nets as their present wiring plus the branch, and a last session
checks the wiring and design rules, writes the database, netlist and SDC,
and extracts. The whole stage takes about 15 s.

The netlist change
------------------

``build/g1000_mtu/flow/spares_used.tsv`` lists the spares, ``change.tsv``
the nets. Bits arrive inverted from the registers' QN outputs (``nb``);
``tie`` is the cluster's tie-low net.

.. list-table::
   :header-rows: 1
   :widths: 14 16 38 32

   * - Spare
     - Cell
     - Inputs
     - Output net
   * - ``spare_9_0`` to ``_3``
     - NAND2x1
     - nb0, nb1; nb2, nb3; nb4, nb5; nb6, nb7
     - ``length_check_any_0_1`` to ``any_6_7``
   * - ``spare_9_11``, ``_12``
     - AOI21x1
     - nb8, nb9, tie; nb10, nb11, tie
     - ``any_8_9``, ``any_10_11``
   * - ``spare_9_4`` to ``_6``
     - NOR2x1
     - the pairs above
     - ``zero_0_3``, ``zero_4_7``, ``zero_8_11``
   * - ``spare_9_13``
     - OAI21x1
     - zero_0_3, tie, zero_4_7
     - ``any_0_7``
   * - ``spare_9_10``
     - INVx2
     - zero_8_11
     - ``any_8_11``
   * - ``spare_9_7``
     - NOR2x1
     - any_0_7, any_8_11
     - ``zero_0_11``
   * - ``spare_9_15``
     - AND2x2
     - nb13, nb14
     - ``zero_13_14``
   * - ``spare_9_14``
     - OAI21x1
     - nb12, zero_0_11, zero_13_14
     - ``over_12_14``
   * - ``spare_9_8``
     - INVx2
     - nb15
     - ``bit_15``
   * - ``spare_9_16``
     - OR2x2
     - over_12_14, bit_15
     - ``length_check_over``
   * - ``spare_2_16``
     - OR2x2
     - ``_3222_``, ``_3223_`` (the inverted state bits)
     - ``length_check_not_rts``

The header builder's OR3 ``u_hdr_build._2194_`` reads ``length_check_over``
on ``A`` and ``length_check_not_rts`` on ``B`` in place of the two state
bits, and its OA211 ``u_hdr_build._3219_`` reads them on ``A1`` and ``A2``.
Nets rerouted, as sign-off counts them: 37, of which 17 are new, 16 are the
length registers' QN nets with a branch added, 2 are the state bits' nets
(now also reaching cluster 2, on M2 to M4) and 2 are the tie nets of the two
clusters (their used inputs left them).

Clusters used: 9 at (145.7, 133.4) um, 101.2 um (Manhattan) from the
length registers' centre and 32.8 um from the readers; 2 at (101.3, 125.4)
um, 51.3 um from the readers. The branches are 95 to 107 um long, about
86 um of each on M3.

Sign-off
--------

.. code-block:: text

   PASS  frozen       11 of 11 items passed
         base_layers 0 changes, clock_tree 0, pins 0, pin_order 0, outline 0,
         layer/M5 0, layer/M6 0, layer/M7 0, layer/V4 0, layer/V5 0, layer/V6 0
   PASS  goals        7 of 7 items passed
         cells_added 0 (at most 0), cells_moved 0, cells_removed 0, cells_resized 0;
         nets_rerouted = 37, with no bound
   PASS  electrical   13 of 13 items passed
         slew/func/SS: 0 pins over; worst spare_9_0/A 0.257 ns (at most 0.32)
         capacitance/func/SS: 0 pins over; worst u_rx_parse._04217_/Y 2.779 fF (at most 23.04)
   PASS  slack        36 of 36 items passed
         setup/func/SS: 0.090444 ns, wr_valid to u_wr_intake.request[15]$_DFFE_PP_/D
         hold/func/FF: 0.005783 ns, ring_in_data[19] to u_ring_node.scratch[19]$_SDFFE_PP0P_/D
   PASS  equiv, rtl   6 of 6 items each: 12,515 registers' next states proved equal
   PASS  faults       4 of 4 items passed
   PASS  ir           drop/VDD 1.1869 %, drop/VSS 1.0819 % (at most 2.5)
   SIGNOFF PASS rotorua_ude_1000_mtu: 30 passed; not applicable: antenna, rebuilt, levels, record

The capacitance item names the worst pin against the library's limit
as a ratio; the length registers' nets carry 11.0 to 15.0 fF (the flow's
extraction), under the 23.04 fF limit of their QN pins. Neither Liberty
nor the SDC limits fanout.

Before and after (SS, ``func``, sign-off's extraction of each layout):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Grade
     - Length-check revision
   * - Worst setup slack
     - +89.9 ps
     - +90.4 ps (the same ``wr_valid`` path)
   * - Worst hold slack, FF and SS
     - +5.8 ps, +21.1 ps
     - +5.8 ps, +21.1 ps
   * - Length registers to the slot clock gates' enables
     - no path
     - +131.1 ps (bit 0) to +262.1 ps (bit 15)
   * - Length registers to ``job_dropped``
     - no path
     - +389.1 ps (bit 0)
   * - State bits to the slot clock gates' enables
     - +453.9 ps
     - +328.3 ps (through cluster 2)
   * - Length registers' output transition at the far end
     - 38 to 50 ps
     - at most 257.0 ps (bit 0 at ``spare_9_0/A``)
   * - Claim loop (closure report)
     - +130.6 ps
     - +130.6 ps
   * - Static IR drop, VDD and VSS
     - 1.19%, 1.08%
     - 1.19%, 1.08%
   * - Power on the workload run
     - 115.29 mW
     - 115.30 mW
   * - M3 use between the registers and cluster 9
     - 12.3%
     - 14.5%

Own checks on the final layout, all passing: scan shift through the 16
chains (12,515 flops), no control output unknown after reset, SLVT 2.20%
of cells, the floorplan check (48.78% at global placement, nothing in the
notch, layers M1 to M7), the spare check (17 used drive their nets, 271
left tied, and the open-clock fault case still fails) and the base-layer
digest with its moved-cell fault case. ``make mtu-equivalence-final``
proves the layout's netlist equal to the revision's RTL (EQUIVALENT, 9 s).
The same netlist against the grade's RTL does not pass (undecided, exit 2,
after about 15 minutes), as it must not.

Attempts
--------

Four layouts were built before this one, each judged on the flow's own
extraction unless named:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Netlist and routing
     - Result
     - Why it was left
   * - Bits 0 to 7 zero-tested in cluster 2 and sent on, bits 8 to 15 and
       the OR with one inverted state bit in cluster 9
     - setup -70.2 ps at a slot clock gate; bits 0 to 7 carry 19 to 26 fF,
       and bit 7's output transition is 325 ps
     - Cluster 2 is 118 to 129 um of wire from the registers
   * - All 16 bits in cluster 9, bits 8, 9 and 12 taken from the
       inverters that copy them, the OR with the state bit in cluster 2
     - setup -71.7 ps; 326 to 348 ps transitions on the copies' nets
     - The copies' present loads add to the branch, and the OR in cluster
       2 puts some 70 um more wire on the enable path
   * - All 16 inverted bits in cluster 9, the readers taking the result
       and the OR of both state bits (this netlist), branches at the
       default rule
     - check_wiring: one branch met its net's present wiring end to end on
       M3
     - The present wiring was the router's own net in that session; it is
       held on a stand-in net since
   * - The same, present wiring held on stand-in nets
     - sign-off (slack, electrical, frozen, routing): PASS, worst
       transition 313.9 ps at ``spare_9_12/A2``, new paths from +90.7 ps
     - 6 ps from the limit; twice the spacing on M2 to M4 gives 257.0 ps

Left as is
----------

- The enables of the slot clock gates are clocked about 145 ps before the
  length registers, so the new paths end there; the change does not move
  the block's worst path.
- The AOI21 and OAI21 used as NANDs keep one input on the tie net, so the
  two tie nets stay in use.
- One INVx2 and the flop of cluster 9, and every other cluster but cluster
  2's OR2x2, are left for later changes (integration notes, section
  Length-check revision).
