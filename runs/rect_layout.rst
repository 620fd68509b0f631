Compact derivative: layout and sign-off
=======================================

The compact derivative is the low-power revision's netlist laid out in a
195.21 x 194.94 um rectangle (38,054.2 um2, 59.94% utilization at global
placement). Sign-off passes every check with setup +49.0 ps at SS, hold
+4.7 ps at FF and 62.77 mW on the workload run. The figures come from the
working tree of commit ``d6ec7a1`` (an input port meeting logic other than
a buffer or an inverter is buffered again), and from ``signoff run
signoff/rotorua_ude_rect.toml --record`` on it (SIGNOFF PASS, 28 checks
passed), with ``make rect-closure-report``, ``make rect-layout-clock-pins``,
``make rect-layout-stage-report REPORT_STAGE=6_final
STAGE_SPEF=build/signoff/rotorua_ude_rect/parasitics/SS.spef`` and ``make
rect-equivalence-final`` (EQUIVALENT). The low-power layout's figures come
from its record run (``lp_layout.rst``) and the same reports on its final
layout. The first floorplan and its judgement before routing are in
``rect_floorplan.rst``.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 28

   * - Layout
     - Utilization at global placement
     - Setup (ps)
     - Hold at FF (ps)
     - Outcome
   * - First floorplan, routed as judged at global route
     - 59.94%
     - +41.6 (flow)
     - +6.1 (flow)
     - every sign-off check up to ``ir`` passed except ``electrical``:
       ``rst_n`` met the reset synchronizer with no buffer between; the
       run was stopped before its timing audit
   * - Same floorplan, global route stage buffers each input port that
       meets logic other than a buffer (``rst_n``, ``db_qp[7]``)
     - 59.94%
     - +48.7
     - +5.2
     - SIGNOFF PASS (record run on the tree of ``596b05e``); the rule also
       buffered two ``scan_in`` ports of the 1 GHz grade behind their
       inverters, which would have moved the grade's released layout
   * - Same floorplan, an inverter counts as a port buffer too (``rst_n``
       only)
     - 59.94%
     - +49.0
     - +4.7
     - SIGNOFF PASS

Setup and hold are sign-off's, at SS in ``func`` and at FF, unless marked
as the flow's. Setup repair after the tree had taken the port buffer of
``rst_n``, whose only load is the reset synchronizer's first flop. The
global route stage now inserts a ``BUFx2`` before the loads of any input
port whose net reaches a cell other than a buffer or an inverter, as
sign-off's port buffer check reads it. In the derivative it buffers
``rst_n``, and in the L levels it finds none, so their layouts rebuild byte
for byte (base, ECO, grade and low-power final DEFs compared). The first
form of the rule counted only buffers, and in the release run's first
attempts it buffered the grade's ``scan_in[0]`` and ``scan_in[1]``, whose
released loads are inverters; that run was stopped
(``signoff_release_1_4.rst``).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Low-power layout (L)
     - Derivative (rectangle)
   * - Die area
     - 56,162.6 um2 box, 48,674.3 um2 L
     - 38,054.2 um2
   * - Core area (sign-off)
     - 56,094.9 um2 (box)
     - 38,001.5 um2
   * - Utilization at global placement
     - 46.92% (listed)
     - 59.94%
   * - Cell area (sign-off)
     - 7,868.1 um2
     - 7,863.5 um2
   * - Placed cells
     - 47,503
     - 47,300
   * - Wire length
     - 541,523 um
     - 545,764 um
   * - Clock tree buffers, hold buffers, other buffers and inverters
       (final netlist, by name and cell)
     - 972, 7,537, 12,307
     - 724, 7,472, 12,451
   * - Setup, SS, ``func`` and ``shift``
     - +127.4 ps, +760.4 ps
     - +49.0 ps, +692.7 ps
   * - Hold, FF and SS
     - +6.8 ps, +18.3 ps
     - +4.7 ps, +23.9 ps
   * - Job register to header slot (sign-off's extraction)
     - +176.5 ps
     - +134.4 ps
   * - Header slot to ``tx_tdata``
     - +764.6 ps
     - +719.4 ps
   * - ``tx_tdata`` to the pin, every ``tx_`` output
     - +279.0 ps
     - +197.8 ps
   * - Claim loop (``make closure-report``)
     - +146.3 ps
     - +99.6 ps
   * - Power on the workload run
     - 62.36 mW
     - 62.77 mW
   * - Static IR drop, VDD and VSS
     - 0.92%, 0.84%
     - 1.10%, 1.08%
   * - Port register skew at SS (sign-off, bound 58.8 ps)
     - 20.3 ps
     - 24.6 ps
   * - Mean clock insertion at the registers, SS and FF
     - 304.0 ps, 184.9 ps
     - 276.0 ps, 171.3 ps

The worst setup path is the cache fill checksum (``fill_held_entry`` to
``fill_sum``, +48.5 ps in the closure report): its held-entry flops also
drive the entry macros' write data, so two hold buffers for the macros'
50 ps input hold sit on its first net. The next groups are the ``wr_valid``
input to the intake request (+81.7 ps), the ``dma_wqe_index`` outputs
(+95.3 ps) and the claim loop (+99.6 ps). The worst hold at FF is on a
scan input (+4.7 ps).

Header stages
-------------

The hit stays at 5 cycles and every stage has room on sign-off's
extraction, so neither the cache nor the job registers moved. The
``tx_tdata`` flops lie further from their pins than in the L (+197.8 ps
against +279.0 ps of the 470 ps budget), because the 332 ``tx_`` pins are
spread over 41 um of the east edge beside the multicast table rather than
over the notch's 90 um west edge.

Power by group
--------------

``python3 scripts/power_compare.py build/signoff/rotorua_ude_lp
build/signoff/rotorua_ude_rect``, in mW:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Low-power layout
     - Derivative
     - Change
   * - Total, with 39.0 mW for the macros from the limits
     - 62.362
     - 62.767
     - +0.404
   * - Macros (Liberty)
     - 7.998
     - 8.065
     - +0.067
   * - Clock tree buffers
     - 3.108
     - 3.280
     - +0.173
   * - Other cells at the top (port and repair buffers)
     - 2.343
     - 2.764
     - +0.421
   * - Unit flops and logic
     - 9.492
     - 9.326
     - -0.166
   * - Hold buffers
     - 0.351
     - 0.263
     - -0.088
   * - Clock gates
     - 0.070
     - 0.068
     - -0.002

The function and the gating are the low-power revision's, so power moves
only with the wires: the switching power rises 0.32 mW with the denser
channels and the port buffers that drive longer wires to the edges.

IR drop
-------

``python3 scripts/ir_map.py build/signoff/rotorua_ude_rect/ir/VDD.voltage.csv
--net VDD --width 195.21 --height 194.94 --tiles 8`` gives the worst drop at
the two index register files, as in every level, 7.67 mV at
``u_idx_prod`` (145.0, 178.1) and 7.55 mV at ``u_idx_cons``, against at
most 3.5 mV in any other tile and 3.15 mV at the next macro (the tag). The
grid keeps the 5.4 um M5 strap pitch over both files, as the plan asks, and
the drop is 1.10% against the low-power layout's 0.92% and the review's
scaled estimate of 1.2%. The files stand in a denser claim cluster here, so
their local rails carry more current from the logic around them.

Clocks
------

Macro clock pins arrive 282.2 to 300.0 ps at SS, 6.2 to 24.0 ps after the
register mean of 276.0 ps (low-power layout -9.1 to +17.5 ps), with
transitions of at most 34.3 ps, and the worst hold at FF on a macro input
is +10.2 ps at the send context (low-power layout +14.4 ps). Every clock
gate enable meets setup and hold in both modes: in ``func`` at least
+221.6 ps setup at SS and +80.1 ps hold at FF, in ``shift`` at least
+9,045.6 ps and +89.4 ps (``make rect-layout-clock-pins``). The project's
port register report gives every port group within 26.4 ps of the register
mean at SS except one ``fill_`` input register pin at 180.7 ps (the
low-power layout's report shows the same pin at 202.8 ps); sign-off's port
skew check reads 24.6 ps against 58.8 ps.

Claim loop
----------

The closure report on sign-off's extraction gives +99.6 ps at SS in
``func`` (low-power layout +146.3 ps). The worst path runs from the
forwarding register ``s2_forward`` to the consumer file's write data, and
the last net into that pin carries two hold buffers (73 ps) that a short
path needs for the file's 50 ps input hold at FF. The consumer's write
clock also arrives about 13 ps earlier than in the L. The loop
still closes in one cycle with the hit unchanged (``doc/claim_loop.rst``).

Verification
------------

Sign-off ran the testbench on the derivative's own copy of the sources (12
runs, 99.8% of lines and branches, 28 of 30 and 18 of 20 mutants, the same
four survivors as the low-power revision), ``bench_rx_beats_per_kcycle``
and ``bench_tx_beats_per_kcycle`` of 1000, ``equiv`` and ``rtl``.
``make rect-equivalence-final`` proved the final netlist equal to the RTL
(EQUIVALENT). ``make check-rect-source`` holds the copy to the low-power
revision's, file for file. Scan shift through the 16 chains, the four-state
check, the SLVT share, the floorplan check (23 checks) and the spare check
run on the final layout in ``make signoff``.

Not run: a power or IR figure at SS or FF, and the low-power revision's
planted faults on the derivative's copy (they run on the low-power level,
whose sources the copy equals).

Sign-off excerpt
----------------

The check lines of the record run, times left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  rtl          6 of 6 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        33 of 33 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rotorua_ude_rect: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
