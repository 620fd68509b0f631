Low-power revision: layout and sign-off
=======================================

The low-power revision is the ECO revision's function with 15 macro clock
gates and 26 register banks behind clock gates, synthesized and laid out
afresh in the released outline. Sign-off gives 62.36 mW on the workload
run against 98.05 mW for the ECO revision and a goal of at most 78.0 mW,
with every other target of the 850 MHz grade met. The figures below come
from the working tree of commit ``e0c6874``, whose RTL patch, flow and
settings are those committed in ``89d7c3d`` to ``e0c6874``, and from
``signoff run signoff/rotorua_ude_lp.toml --record`` on it (SIGNOFF PASS,
30 checks passed). The survey before the change is ``lp_survey.rst``.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 12 12 20

   * - Layout
     - Utilization at global placement
     - Setup (ps)
     - Hold at FF (ps)
     - Power (mW)
     - Outcome
   * - Macro gates and the writer's banks only, to the clock tree
     - not recorded
     - +62.6 (flow, 4_cts)
     - +5.0 (flow)
     - not run
     - the tree script placed all 15 gates; the rest of the banks added
   * - First layout: macro gates, writer, RX header beats, payload held
       write, multicast table (23 banks)
     - 47.11%
     - +110.9
     - +1.9
     - 63.53
     - SIGNOFF FAIL on the three crossing faults, which no run caught
       then; the crossing testbench was written for them
   * - Final layout: adds the RX descriptor slots and the cache's held
       fill (26 banks)
     - 46.92%, listed
     - +127.4
     - +6.8
     - 62.36
     - SIGNOFF PASS

Setup and hold are sign-off's, at SS in ``func`` and at FF. The first
layout's worst hold, +1.9 ps, was the receive context's write data from
its staging register. In the final layout the receive context's inputs
have +20.6 ps on the layout's own extraction, and sign-off's worst hold is
a scan input path (+6.8 ps).

Gates and banks
---------------

Every bank holds registers without reset whose load condition is the
bank's enable, so each lost its recirculating multiplexer and no enable
carries a reset term. The ring crossing, the reset synchronizers, the
cache's job stage and every bank that loads nearly every cycle are left
as they were.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 38

   * - Bank
     - Gates
     - Flops
     - Enable
   * - Writer replica contexts ``g_ctx[0..9]``
     - 10
     - 2,570
     - ``push_valid & (ctx_tail == c)``
   * - Writer output queue words ``g_queue[0..5]``
     - 6
     - 1,680
     - ``follow_valid[1] & (queue_tail == q)``
   * - RX descriptor slots ``g_desc[0..1]``
     - 2
     - 582
     - ``head_valid & (head1_slot == d)``
   * - RX header beats ``head0``, ``head1``
     - 2
     - 323
     - ``go_start``, ``go_header``
   * - Payload buffer's held write
     - 1
     - 264
     - ``pw_valid & new_blocked``
   * - Cache's held fill
     - 1
     - 216
     - ``fill_valid & fill_ready``
   * - Multicast table's ring access and staged words
     - 4
     - 265
     - ``mcast_reg_valid``, ``ring_stage & (ring_word == w)``
   * - All banks
     - 26
     - 5,900
     -
   * - Macro clock pins (13 macros, two pins on each register file)
     - 15
     -
     - the wrapper's ``ce & ~scan_en``, ``ren & ~scan_en``, ``wen & ~scan_en``

With the header builder's three slot gates the final netlist holds 44
clock gates and 7,037 gated flops of 12,515. Synthesis gives 32,679 cells
and 21,037.1 um2 with the macros, against 40,911 cells and 21,870.9 um2
for the ECO revision. The layout places 47,503 standard cells without fill
and taps (the release's base: 52,945).

Power
-----

``python3 scripts/power_compare.py build/signoff/lp_survey
build/signoff/rotorua_ude_lp`` reads both runs' ``report.json`` and
``power/instances.tsv``:

.. code-block:: text

   figure                                before     after    change
   power_mw                              98.054    62.362   -35.692
   macro_power_mw                        75.172    46.998   -28.174
   sequential_power_mw                   12.438     7.304    -5.134
   combinational_power_mw                 5.280     4.882    -0.398
   clock_power_mw                         5.163     3.178    -1.986
   internal_power_mw                     49.219    15.417   -33.802
   switching_power_mw                     8.150     6.257    -1.893
   leakage_power_mw                       1.685     1.689    +0.003

By group of instances, in mW (the largest changes):

=============================== ======== ======== =========
Group                            Before   After    Change
=============================== ======== ======== =========
Macros (without the 39.0 mW)     36.172   7.998    -28.174
Clock tree buffers               5.161    3.108    -2.054
``u_writer`` flops               5.150    1.410    -3.740
``u_rx_parse`` flops             2.372    1.552    -0.820
``u_mcast_table`` flops          0.520    0.248    -0.272
``u_ah_cache`` flops             0.778    0.557    -0.221
``u_payload_buf`` flops          0.817    0.725    -0.091
Hold buffers                     0.217    0.351    +0.134
Macro clock gates                0        0.053    +0.053
Register bank clock gates        0        0.015    +0.015
All instances                    59.054   23.362   -35.692
=============================== ======== ======== =========

By macro, in mW without the limits' 3 mW each:

===================================== ======== ========
Macro                                  Before   After
===================================== ======== ========
``u_ah_tag``                           2.425    0.974
``u_ah_entry_lo``, ``u_ah_entry_hi``   2.434    0.880
                                       2.430    0.872
``u_ctx_send``                         2.433    0.874
``u_ctx_recv``                         2.417    0.155
``u_mcast_group``                      2.416    0.129
``u_idx_prod``                         4.704    0.173
``u_idx_cons``                         4.704    0.195
``u_pbuf0_even``, ``u_pbuf0_odd``      2.436    0.903
                                       2.439    0.895
``u_pbuf1_even``, ``u_pbuf1_odd``      2.455    0.890
                                       2.460    0.885
``u_cq_stage``                         2.418    0.175
===================================== ======== ========

The macros saved 28.17 mW, the survey's projection to the digit, and the
banks with the tree about 7.2 mW against 7.8 mW projected. The group table
still draws 0.129 mW of leakage with its clock stopped.

Macro clock pins
----------------

``make lp-layout-clock-pins`` writes each macro clock pin's driver,
arrival, transition and worst input hold on the layout's own extraction.
Arrival is given against the mean arrival at the ``clk`` registers, which
is 288.7 ps at SS and 175.5 ps at FF in the rebuilt base layout and 304.0
and 184.9 ps in the revision.

.. list-table::
   :header-rows: 1
   :widths: 28 24 12 12 12 12

   * - Macro pin
     - Driver, base / revision
     - Arrival at SS, base / revision (ps)
     - Transition at SS (ps)
     - Arrival at FF (ps)
     - Input hold at FF (ps)
   * - ``u_ah_tag`` clk
     - BUFx8 / ICGx8DC
     - +17.3 / +4.6
     - 36.8 / 33.1
     - +12.1 / +5.5
     - 21.7 / 18.5
   * - ``u_ah_entry_lo`` clk
     - BUFx8 / ICGx8DC
     - +21.5 / +10.6
     - 37.3 / 33.2
     - +16.2 / +12.0
     - 17.8 / 19.0
   * - ``u_ah_entry_hi`` clk
     - BUFx8 / ICGx8DC
     - +22.5 / +3.7
     - 37.2 / 33.5
     - +17.1 / +2.1
     - 25.1 / 17.8
   * - ``u_ctx_send`` clk
     - BUFx8 / ICGx8DC
     - +10.8 / +4.3
     - 36.9 / 33.4
     - +4.8 / +2.8
     - 22.8 / 20.3
   * - ``u_ctx_recv`` clk
     - BUFx12f / ICGx8DC
     - -1.4 / -9.1
     - 26.7 / 35.1
     - -1.8 / -7.5
     - 18.2 / 20.6
   * - ``u_idx_prod`` rclk, wclk
     - BUFx8 / ICGx8DC
     - +16.2 / -1.2
     - 36.7 / 36.0
     - +8.2 / -1.7
     - 26.8 / 27.5
   * - ``u_idx_cons`` rclk, wclk
     - BUFx12f / ICGx8DC
     - +3.1 / +1.7
     - 26.4 / 33.2
     - -2.9 / -6.5
     - 20.8 / 14.4
   * - ``u_mcast_group`` clk
     - BUFx8 / ICGx8DC
     - +19.1 / -2.6
     - 37.8 / 34.5
     - +4.4 / -8.8
     - 17.1 / 17.7
   * - ``u_pbuf0_even`` clk
     - BUFx8 / ICGx8DC
     - +13.4 / -5.4
     - 36.8 / 34.2
     - +5.4 / -4.1
     - 25.3 / 22.8
   * - ``u_pbuf0_odd`` clk
     - BUFx8 / ICGx8DC
     - +13.9 / -6.6
     - 37.7 / 34.3
     - +5.8 / -4.6
     - 23.0 / 16.3
   * - ``u_pbuf1_even`` clk
     - BUFx4 / ICGx8DC
     - +34.4 / +17.5
     - 64.1 / 34.1
     - +18.7 / +13.3
     - 26.0 / 28.2
   * - ``u_pbuf1_odd`` clk
     - BUFx8 / ICGx8DC
     - +16.6 / +16.9
     - 36.9 / 34.0
     - +11.2 / +12.5
     - 26.6 / 30.5
   * - ``u_cq_stage`` clk
     - BUFx8 / ICGx8DC
     - +11.6 / +7.6
     - 37.4 / 34.6
     - +4.9 / +2.0
     - 21.0 / 15.8

Every gated pin keeps its transition at or under the released tree's
figure but for the three that the 12x buffer drove (at most 36 ps against
27 ps, under the macros' 227 ps limit), and arrives from 9.1 ps before to
17.5 ps after the register mean at SS, where the released tree ranged from
1.4 ps before to 34.4 ps after. Worst input hold at FF on the macros is
+14.4 ps (the consumer index file) on this extraction, and sign-off's
worst hold at a macro input is positive at every corner. The absolute
insertion delay rose by 15 ps at SS (288.7 to 304.0 ps), because the gated
banks' subtrees hang one gate deeper and the tree builder balances to them.

Clock gate enables and port registers
-------------------------------------

Worst slack at the gates' enables on the layout's own extraction
(``6_final_gate_enables_*.rpt``): in ``func`` +190.5 ps setup at SS (the
cache's fill gate, whose clock pin sits 101 ps ahead of the register mean)
and +71.8 ps hold at FF; in ``shift`` +9,014.5 ps setup and +96.7 ps hold.
Every test enable is held by case analysis in both modes, and in ``shift``
so are the 15 macro gates' enables, since the wrappers hold every macro
off. Sign-off's clock check reports the port registers' skew at 20.3 ps at
SS against a bound of 58.8 ps (``u_wr_intake.request[1]``, 0 of 1,791 port
registers over), 15.2 ps at TT and 16.2 ps at FF. The project's own report
(``6_final_port_clocks_slow.rpt``) puts every port group's registers within
24.5 ps of the register mean at SS but one: the ``fill_`` inputs reach one
clock pin at 202.8 ps, 101.1 ps before the mean of 304.0 ps. (An earlier version of
this record said every group was within 24.5 ps; that was wrong.) The pin
is the cache's fill clock gate, ``u_ah_cache.u_fill_gate.u_icg``, whose
enable is ``fill_valid & fill_ready``, and whose clock pin stands at the
root of the subtree that it gates, ahead of the held fill registers below
it. An early capture clock only widens hold: on sign-off's FF extraction
the ``fill_`` inputs hold at +101.9 ps at that enable, and their worst hold
at FF is +7.3 ps at ``fill_held_entry[58]``, a register near the mean. The
gate's enable costs setup instead, the +190.5 ps above.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO revision (release 1.2)
     - Low-power revision
   * - Power on the workload run
     - 98.05 mW
     - 62.36 mW
   * - Setup at SS, ``func`` / ``shift``
     - +117.8 / +736.3 ps
     - +127.4 / +760.4 ps
   * - Hold at FF / SS
     - +5.8 / +30.0 ps
     - +6.8 / +18.3 ps
   * - Static IR drop, VDD / VSS
     - 2.21%
     - 0.92% / 0.84%, at the consumer index file
   * - Claim loop at SS on sign-off's extraction
     - +132.3 ps
     - +146.3 ps
   * - Utilization at global placement
     - 48.81%
     - 46.92%, below the band and listed
   * - SLVT share
     - 0%
     - 0%
   * - Cell area (sign-off)
     - 8,436.7 um2
     - 7,868.1 um2

The IR drop falls with the power, since 39 mW of the 62 mW are the
limits' fixed macro power spread as before.

What was run and what was not
-----------------------------

Run: the whole sign-off with ``--record``; ``make lp-equivalence-final``
(EQUIVALENT, the final netlist against the revision's RTL); ``make
check-trace-lp`` (12 runs, 145,485 cycles) and ``make
check-trace-lp-crossing`` (4 runs); scan shift through 16 chains, the
four-state check, the SLVT share, the floorplan check and the spare check
on the final netlist and layout; ``make lp-closure-report``.

Listed: utilization at global placement is 46.92%, under the floorplan
check's band, because gating took out the banks' multiplexers and the
outline is fixed (``lp/low_utilization.txt``). Two mutants of sign-off's
draw survive on this RTL that the base's draw did not hold: the cache tag
macro's enable stuck at 1 and the payload buffer's ``~write_held`` stuck at
1 in a macro's read select. By reading of the RTL, not by proof, neither
changes a port: the first adds reads whose data nothing uses (as the
listed ``u_pbuf1_even`` mutant does), and the second needs a read of the
macro that the held write goes to in the cycle after the block, which the
read order never gives. Both would raise the power; no check of the
project sees a macro enabled more often than it needs.

Not run: a power check at SS or FF (sign-off's is at TT), and a
cycle-exact comparison of the final netlist's ports with the RTL's (the
netlist is proved equal instead). The plan's third technique, recovering
hold buffers and clock tree after gating and isolating operands, was not
tried: the two gating techniques met the goal with 15.6 mW to spare, and
the hold buffers now take 0.35 mW (0.22 mW before), the clock tree 3.11 mW.
