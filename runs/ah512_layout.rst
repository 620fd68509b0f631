512-entry cache derivative: layout and sign-off
===============================================

The derivative with a 512-entry cache is laid out in the released L with
the released pins and pin order, 14 macros and 53.36% utilization at global
placement. Sign-off passes every check with setup +111.0 ps at SS, hold
+4.2 ps at FF and 65.31 mW on the workload run. The figures come from the
tree of commit ``697be41`` and from ``signoff run
signoff/rotorua_ude_ah512.toml --record`` on it (SIGNOFF PASS, 30 checks
passed), with ``make ah512-closure-report``, ``make
ah512-layout-clock-pins``, ``make ah512-layout-stage-report
REPORT_STAGE=6_final STAGE_SPEF=build/signoff/rotorua_ude_ah512/parasitics/SS.spef``,
``flow/hold_paths.tcl`` and ``scripts/hold_branches.py`` on the final
layout, and ``make ah512-equivalence-final`` (EQUIVALENT). The low-power
layout's figures come from the release 1.4 run of that level
(``signoff_release_1_4.rst``) and the same reports on its final layout,
which rebuilds byte for byte. The first floorplan and its judgement before
routing are in ``ah512_floorplan.rst``.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 36 14 12 12 26

   * - Layout
     - Utilization at global placement
     - Setup (ps)
     - Hold at FF (ps)
     - Outcome
   * - First floorplan, hold repair as in the low-power revision
     - 53.36%
     - +103.2 (flow, global route)
     - +6.8 (flow, global route)
     - judged at global route (``ah512_floorplan.rst``); not routed
   * - Entry macros' write data on branches, added after setup repair
     - 53.36%
     - +77.6 (flow, global route)
     - +6.6 (flow, global route)
     - the header sum path lost 44 ps to branch buffers on stems already
       sized; not routed
   * - Branches added before setup repair
     - 53.36%
     - +111.0
     - +4.2
     - SIGNOFF PASS; the first sign-off run failed only ``record``,
       since the level had no row yet, and the record run repeated it

Setup and hold are sign-off's, at SS in ``func`` and at FF, unless marked
as the flow's. The floorplan was routed as judged: the detailed router
left no wiring fault, and its only messages are the 1,252 notch markers
between the stream pins and the notch's obstruction that every L level
has.

Hold repair
-----------

The compact derivative's worst setup path carries two hold buffers on the
held entry's stem. ``flow/hold_paths.tcl`` and ``scripts/hold_branches.py``
on the final layouts, on sign-off's SS extraction:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Compact derivative
     - This level
   * - Worst setup into ``fill_sum``
     - +48.5 ps, 2 hold buffers adding 105.9 ps
     - +156.9 ps, none
   * - Claim loop
     - +99.6 ps, 2 hold buffers adding 73.3 ps
     - +147.6 ps, none
   * - Hold buffers in front of the entry macros' write data
     - 242, 29 on stems shared with other loads
     - 58, none on a shared stem

The branches are the level's setting (``macro_hold_branch_pins`` in
``flow/ah512.tcl``), so the released layouts do not change. The worst hold
at FF is now on such a branch, +4.9 ps from ``fill_held_entry[121]`` to
``u_ah_entry1`` write data (closure report), against +6.8 ps in the
low-power layout.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Low-power layout
     - This level
   * - Macros
     - 13, 15,774.0 um2
     - 14, 18,902.0 um2
   * - Standard cells synthesized (sign-off count)
     - 32,679
     - 32,672
   * - Cell area (sign-off)
     - 7,868.1 um2
     - 8,062.3 um2
   * - Utilization at global placement
     - 46.92%
     - 53.36%
   * - Wire length
     - 541,523 um
     - 578,920 um
   * - Buffers (other than hold and clock), hold buffers, clock buffers
     - 4,788, 7,537, 972
     - 5,055, 9,120, 1,088
   * - Worst setup at SS, ``func`` and ``shift``
     - +127.4 ps, +760.4 ps
     - +111.0 ps, +760.6 ps
   * - Worst hold at FF and at SS
     - +6.8 ps, +18.3 ps
     - +4.2 ps, +23.4 ps
   * - Macro read to job register
     - not recorded at sign-off
     - +606.4 ps
   * - Job register to header slot
     - +176.5 ps
     - +152.4 ps
   * - Header slot to ``tx_tdata``
     - +764.6 ps
     - +757.2 ps
   * - ``tx_tdata`` to the pin (470 ps)
     - +279.0 ps
     - +216.8 ps
   * - Claim loop
     - +146.3 ps
     - +147.6 ps
   * - Power on the workload run
     - 62.36 mW
     - 65.31 mW (goal at most 78.0)
   * - Static IR drop, VDD and VSS
     - 0.92%, 0.84%
     - 0.92%, 0.84%
   * - Port register skew at SS (sign-off)
     - 20.3 ps
     - 17.4 ps (bound 58.8)
   * - Mean insertion delay at the registers, SS and FF
     - 304.0 ps, 184.9 ps
     - 334.4 ps, 204.7 ps

The low-power layout's header stages at sign-off come from its earlier
report, run before the macro read stage was added. The deeper tree (1,088
clock buffers against 972, 30 ps more insertion) drives one more gated
macro clock and the larger band; the hold buffers grow by 1,583, most of
them at FF on short register-to-register paths, and take 0.35 mW either
way.

Power
-----

``python3 scripts/power_compare.py`` on the low-power release run and this
level's record run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (mW)
     - Low-power
     - This level
     - Change
   * - ``power_mw``
     - 62.362
     - 65.307
     - +2.945
   * - Macros with the limits' 3 mW each
     - 46.998
     - 49.496
     - +2.498
   * - Macros, Liberty only
     - 7.998
     - 7.496
     - -0.502
   * - Clock tree buffers
     - 3.108
     - 3.398
     - +0.291
   * - Sequential
     - 7.304
     - 7.325
     - +0.020
   * - Combinational
     - 4.882
     - 5.026
     - +0.143
   * - Leakage
     - 1.689
     - 1.818
     - +0.130

By macro, the entries take 0.509 and 0.502 mW against 0.880 and 0.872 mW
for the low-power revision's two halves, since a lookup or fill clocks one
entry macro instead of two, and the two tags take 0.609 and 0.600 mW
against 0.974 mW for the single tag. The 14th macro adds the limits' 3 mW,
so the total rises 2.9 mW, close to the plan's projection of about 65 mW.

IR drop
-------

``python3 scripts/ir_map.py build/signoff/rotorua_ude_ah512/ir/VDD.voltage.csv
--net VDD --width 250.614 --height 224.1 --tiles 8`` gives the worst drop at
the two index register files, as in every level: 6.42 mV (0.92%) at
``u_idx_cons`` (152.4, 85.2) and 6.39 mV at ``u_idx_prod``, against at most
3.4 mV in any other tile and 2.87 mV at the next macro (``u_ah_tag0``). On
VSS the worst is 5.86 mV (0.84%) at ``u_idx_cons``. The grid keeps the
low-power layout's 5.4 um M5 strap pitch over both files, and the drop
equals that layout's.

Clocks
------

Macro clock pins arrive 325.6 to 352.8 ps at SS, -8.8 to +18.4 ps from the
register mean of 334.4 ps (low-power layout -9.1 to +17.5 ps), with
transitions of at most 35.5 ps. The worst hold at FF on a macro input is
+5.7 ps at ``u_ah_entry1``, then +8.8 ps at the receive context (low-power
layout +14.4 ps). Every clock gate enable (45 gates) meets setup and hold
in both modes: in ``func`` at least +212.8 ps setup at SS and +82.5 ps hold
at FF, in ``shift`` at least +9,036.8 ps and +87.4 ps. The port register
report gives every port group within 18.9 ps of the register mean at SS
but one ``fill_`` input clock pin at 211.3 ps, 123.1 ps before the mean:
the cache's fill clock gate ``u_ah_cache.u_fill_gate.u_icg``, whose
enable ``fill_valid`` reaches and whose clock pin stands at the root of
the subtree it gates. The early capture clock only widens hold there:
on sign-off's FF extraction the ``fill_`` inputs hold at +99.0 ps at that
enable, and their worst hold at FF is +12.3 ps at ``fill_held_entry[4]``.
Sign-off's port skew check reads 17.4 ps against 58.8 ps.

Function, scan and equivalence
------------------------------

Sign-off's bench passes the 12 runs of the derivative's testbench with
``bench_rx_beats_per_kcycle`` and ``bench_tx_beats_per_kcycle`` at 1000,
coverage passes, the mutants catch 28 of 30 and 18 of 20 (``mutants.rst``),
and the eight planted faults are caught. ``make check-trace-ah512``
compares 133,967 clk cycles of the 12 runs with the low-power RTL: the
cache run up to clk edge 6,838 and the mixed run up to edge 4,127, where
the first lookup whose outcome differs between 256 and 512 entries is
accepted, and the other 10 whole; its two planted cases differ before the
cut. ``equiv`` and ``rtl`` pass, and ``make ah512-equivalence-final``
proves the final netlist equal to the RTL. Scan shifts unchanged through
16 chains over 12,516 flops, no control output is unknown after reset, the
SLVT share is 0%, the floorplan check passes on the final layout with all
1,885 pins as released, and the 288 spares stay placed and tied.

Sign-off excerpt
----------------

::

   PASS  bench        16 of 16 items passed
   PASS  frozen       3 of 3 items passed
   PASS  slack        33 of 33 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  faults       8 of 8 items passed
   figures: synth_cells=32672 die_area_um2=56163 cell_area_um2=8062.3
     wire_length_um=5.7892e+05 power_mw=65.307 period_ns=1.176
     setup_slack_ns=0.111 hold_slack_ns=0.004216
   SIGNOFF PASS rotorua_ude_ah512: 30 passed; not applicable: antenna, rebuilt, levels, record

.. image:: floorplan_ah512.png

What was not checked
--------------------

Power and IR drop rest on typical-only macro views and the limits' 3 mW per
macro, and power was judged at the typical corner only. The regions are
measured at global placement, not fenced. The macro shift check holds the
mixed run in shift for 786 clk edges, since the bench stops after 20
errors once the macros are held off.
