Timing closure record of the base revision
==========================================

The figures come from the whole sign-off run with ``--record`` on the layout
of commit ``1f4fb14`` (the scan enable tree held out of repair), which passed
and wrote ``runs/signoff.csv``. Slacks and endpoints are sign-off's own
(``timing/MODE/CORNER/sta.tsv`` of that run). What each path is made of was
read with ``make closure-report``, which times the same layout on sign-off's
SPEF in the router's timer (``flow/closure_report.tcl``). That timer reads
the kit's register library where sign-off reads its own copy, and its
slacks land within 5 ps of sign-off's.

Setup, mode ``func``, SS
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 10 30

   * - Start
     - End
     - Slack (ps)
     - What dominates
   * - ``wr_valid`` (port)
     - ``u_wr_intake.request[16]``
     - +117.6
     - The port budget. Behind the 590 ps input delay, the input buffer,
       the enable gate and three repeaters for 26 request bits take 188 ps,
       the load mux 60 ps and three hold buffers 126 ps. The hold buffers
       meet the input's minimum delay at FF.
   * - ``u_ring_node.g_counter[4].count[1]``
     - ``u_ring_node.g_counter[4].count[28]``
     - +119.3
     - Logic depth. The saturating 32-bit counter ripples its carry through
       19 OR gates (about 40 ps each) before the saturation mux.
   * - ``fill_valid`` (port)
     - ``u_ah_cache.fill_held_entry[188]``
     - +119.6
     - The port budget, as for ``wr_valid``: the fill enable's repeaters,
       the load mux and three hold buffers behind the 590 ps input delay.
   * - ``u_ring_node.g_counter[4].count[1]``
     - ``u_ring_node.g_counter[4].count[10]``
     - +120.1
     - Logic depth, the same carry chain.
   * - ``u_ah_cache.job_entry_sum[0]``
     - ``u_hdr_build.g_slot[2].data[239]``
     - +120.2
     - Logic depth. The handle's partial checksum sum enters an adder in
       the header build whose carry runs through OR5 and MAJ cells.

The five lie within 3 ps of one another. None of them starts or ends at
an SRAM. The first path through an SRAM is the claim loop below.

The worst path of the ``shift`` mode is the core reset's crossing into the
ring node's synchronizer (``u_core_reset_sync.stable`` to
``u_ring_node.u_core_reset_sync.meta``), +757.5 ps at SS against its
1,176 ps maximum delay. The scan chains themselves have more slack at the
10 ns shift period.

Hold, FF
--------

.. list-table::
   :header-rows: 1
   :widths: 30 34 12 24

   * - Start
     - End
     - Slack (ps)
     - Kind
   * - ``ring_in_data[55]``
     - ``u_ring_node.scratch[55]``
     - +5.8
     - Port
   * - ``ring_in_data[1]``
     - ``u_ring_node.scratch[1]``
     - +6.5
     - Port
   * - ``ring_in_data[59]``
     - ``u_ring_node.scratch[59]``
     - +6.6
     - Port
   * - ``ring_in_data[57]``
     - ``u_ring_node.scratch[57]``
     - +6.8
     - Port
   * - ``ring_in_data[52]``
     - ``u_ring_node.scratch[52]``
     - +6.8
     - Port

All five are ring inputs into ``ring_clk`` registers, whose minimum input
delay the ring budget sets. The same endpoints are the worst in both modes.
No macro or scan path is among them. The hold repair aims at a 5 ps margin
at FF, so these endpoints sit just above it, and a parent that times the
ring inputs flat has little more to spend.

Slew, capacitance and fanout
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Limit
     - Worst pin or net
     - Value
     - Margin
   * - Slew, 320 ps
     - ``u_payload_buf.u_pbuf1_even._0362_/B1``
     - 246.4 ps at SS
     - 73.6 ps
   * - Capacitance, by Liberty
     - ``_5779_/Y``
     - 1.40 fF of 23.04 fF
     - 21.6 fF
   * - Fanout
     - four nets of 64 loads
     - 64
     - no limit set

Neither Liberty nor the SDC limits fanout, so sign-off judges none. The
largest signal nets drive 64 loads, and their slews lie within the slew
margin above.

Claim loop
----------

The claim loop's worst path runs from the producer index file's read clock
to the consumer index file's write data, +132.2 ps on sign-off's
extraction (``doc/claim_loop.rst``). It is not among the block's worst
paths.

What limits the slack
---------------------

The block's slack is set by three things of equal weight: the port budgets
of ``wr_`` and ``fill_``, where hold buffers for the minimum input delay sit
on the setup path, the ripple carry of the saturating event counters, and
the header checksum. For a faster speed grade, the counters would first get
a carry-select or a two-cycle increment (they count events registered one
cycle earlier, so a pipelined increment costs nothing at the ports), and the
checksum's partial sums would be pipelined one more stage in the header
build. The port paths need a budget from the chip that shares the hold and
setup windows differently, not a change in the block. The claim loop, 15 ps
behind the worst path, comes next: its register files' 240 ps clock-to-output
is a fixed cost, so it would need the lane increment split across the
forwarding stage.
