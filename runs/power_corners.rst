Power at SS, TT and FF on the seven final layouts
=================================================

Chip integration budgets power at the worst corner, and sign-off gives each
level's power at the typical corner only. This record gives every level's
power at the kit's three corners, on its final routed layout, with the
workload run's activity and each corner's Liberty and extracted parasitics.
No RTL, setting or layout changed.

Layouts
-------

The machine's ``build/`` started empty, so the seven final layouts were
rebuilt from commit ``5e36a7e``, whose files that synthesis and layout read
are those of release 1.5 (``git diff --stat 2553c02 5e36a7e`` lists only
the Makefile's CI recipe, the README and run records):

.. code-block:: text

   make handoff && make handoff-eco
   make grade-handoff && make mtu-synth mtu-handoff
   make lp-handoff lp-layout-clock-pins && make rect-handoff rect-layout-clock-pins \
       && make ah512-handoff ah512-layout-clock-pins

The release 1.5 run's DEFs were not kept on this machine, so no ``cmp``
against them was possible. What was compared instead:

- sign-off's ``power_mw`` on each rebuilt layout (next section) equals the
  figure that release 1.5 recorded, to the recorded digits;
- ``make check-base-digest`` holds the rebuilt grade to the release 1.1
  digest of its base layers: PASS, 169,759 instances in 340 buckets;
- the digests below, which a later ``cmp`` or ``sha256sum`` can be held to.

.. code-block:: text

   sha256 (first 16 digits)  bytes       final DEF
   b0d7e6c293f0dfec          76,998,479  build/flow/6_final.def            base
   07e00bae78de8c5d          77,076,653  build/eco/flow/6_final.def        ECO
   6458c17c9ff6455b          76,422,218  build/g1000/flow/6_final.def      1 GHz grade
   8a49f74aa4fe7c70          76,498,798  build/g1000_mtu/flow/6_final.def  length check
   a1d391029f33d9c8          69,931,272  build/lp/flow/6_final.def         low power
   2a10a4d534d1b4f5          64,950,450  build/rect/flow/6_final.def       compact derivative
   46c2fbe36b349422          70,260,314  build/ah512/flow/6_final.def      512-entry derivative

Sign-off's parasitics and power
-------------------------------

Each level's sign-off ran its parasitics and power checks alone, into the
run folder that ``make signoff`` uses, four and then three at a time:

.. code-block:: text

   signoff run signoff/NAME.toml --only parasitics,power     # build/signoff/NAME

Thirteen of the fourteen checks passed at once. The grade's parasitics
check failed when one of its timing sessions was killed at 300 s (OpenROAD
exit -9) with four runs side by side; its two checks, run again alone,
passed. ``power_mw``
of each run:

.. code-block:: text

   rotorua_ude           98.052    rotorua_ude_lp      62.362
   rotorua_ude_eco       98.054    rotorua_ude_rect    62.767
   rotorua_ude_1000      115.29    rotorua_ude_ah512   65.307
   rotorua_ude_1000_mtu  115.3

The power at three corners
--------------------------

``make -j2 power-corners`` ran at commit ``9cad438`` (exit 0, about 8
minutes). For each level, ``scripts/power_corners.py`` checks that the run
folder's ``report.json`` names the final DEF's digest, that the activity
file and the three corners' parasitics are there, and then runs
``flow/power_corners.tcl`` in OpenROAD once for each corner. The session
reads the DEF, the corner's Liberty and parasitics, drives and loads the
ports as the ``func`` constraints state with no clock defined, applies the
workload's activity to every pin and sums each leaf instance's power. It
then reads the clocks, propagated, with the macros' arcs disabled, and puts
each instance in a group: macro, clock tree (every output in a clock
network: buffers, inverters and the clock gates), sequential, or
combinational. The script adds the limits' power to each macro (3 mW, and
3.53 mW in the 1 GHz levels), as sign-off does.

Two choices keep the TT figure equal to sign-off's, and both were found on
the base layout before the other corners were quoted:

- The ports' drivers and loads alone, with no clock. With the clocks
  defined and ideal, the clock pins took an ideal slew, and the first TT
  total was 0.29 mW above sign-off's, 0.44 mW of it in the registers.
- A copy of each macro's Liberty whose read data arcs from clk are
  combinational. With the kit's ``rising_edge`` arcs the read data nets got
  no switching power (0 against 0.137 mW on the base at TT).

The TT totals against each run's ``power_mw`` and the record:

.. code-block:: text

   power corners: rotorua_ude: TT total 98.0517 mW, sign-off's power_mw 98.0517 mW in build/signoff/rotorua_ude, difference +0.0000 mW (at most 0.005 mW)
   power corners: rotorua_ude: recorded power_mw 98.0517 (runs/signoff.csv), difference +0.0000 mW
   power corners: rotorua_ude_eco: TT total 98.0539 mW, sign-off's power_mw 98.0539 mW in build/signoff/rotorua_ude_eco, difference +0.0000 mW (at most 0.005 mW)
   power corners: rotorua_ude_eco: recorded power_mw 98.0539 (runs/signoff.csv), difference +0.0000 mW
   power corners: rotorua_ude_1000: TT total 115.2932 mW, sign-off's power_mw 115.2932 mW in build/signoff/rotorua_ude_1000, difference +0.0000 mW (at most 0.005 mW)
   power corners: rotorua_ude_1000: recorded power_mw 115.293 (runs/signoff.csv), difference +0.0002 mW
   power corners: rotorua_ude_1000_mtu: TT total 115.3007 mW, sign-off's power_mw 115.3007 mW in build/signoff/rotorua_ude_1000_mtu, difference -0.0000 mW (at most 0.005 mW)
   power corners: rotorua_ude_1000_mtu: recorded power_mw 115.301 (runs/signoff.csv), difference -0.0003 mW
   power corners: rotorua_ude_lp: TT total 62.3624 mW, sign-off's power_mw 62.3624 mW in build/signoff/rotorua_ude_lp, difference -0.0000 mW (at most 0.005 mW)
   power corners: rotorua_ude_lp: recorded power_mw 62.3624 (runs/signoff.csv), difference +0.0000 mW
   power corners: rotorua_ude_rect: TT total 62.7666 mW, sign-off's power_mw 62.7666 mW in build/signoff/rotorua_ude_rect, difference +0.0000 mW (at most 0.005 mW)
   power corners: rotorua_ude_rect: recorded power_mw 62.7666 (runs/signoff.csv), difference -0.0000 mW
   power corners: rotorua_ude_ah512: TT total 65.3074 mW, sign-off's power_mw 65.3074 mW in build/signoff/rotorua_ude_ah512, difference +0.0000 mW (at most 0.005 mW)
   power corners: rotorua_ude_ah512: recorded power_mw 65.3074 (runs/signoff.csv), difference +0.0000 mW

The TT groups equal sign-off's figures too, to 0.001 mW: on the low-power
revision, clock tree 3.178 (sign-off 3.1777), sequential 7.304 (7.3042),
combinational 4.882 (4.8824), macros 46.998 (46.9981); all 44 clock gates
fall in the clock tree. Every session annotated all pins (221,651 on the
base, 188,925 on the low-power revision) and printed no warning but the
kit's Liberty notes (STA-1212).

One level's report:

.. code-block:: text

   power corners: rotorua_ude_ah512: mW, estimates; macros include 42.0 mW for 14 macro instances
   corner      V     C     total  internal switching  leakage   macros   clock     seq    comb
   SS       0.63   100    62.203    13.125     5.110    1.969   49.494   2.796   5.833   4.080
   TT       0.70    25    65.307    15.042     6.447    1.818   49.496   3.462   7.325   5.026
   FF       0.77     0    69.793    17.891     8.089    1.813   49.498   4.580   9.366   6.349
   power corners: rotorua_ude_ah512: worst corner FF, 69.793 mW; summary in build/power_corners/rotorua_ude_ah512/summary.json
   power corners: rotorua_ude_ah512: PASS

The table that ``make power-corners`` writes, as written:

.. Generated by scripts/power_table.py (make power-corners) from the
   levels' summaries; power in mW, every figure an estimate. The total is
   the three components and the limits' power for each macro (the macro
   adder), which is in no component; the groups split the total.

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Total
     - Internal
     - Switching
     - Leakage
     - Macro adder
     - Macros
     - Clock tree
     - Sequential
     - Combinational
   * - rotorua_ude
     - SS
     - 93.39
     - 46.17
     - 6.43
     - 1.797
     - 39.00
     - 75.17
     - 4.10
     - 9.86
     - 4.26
   * - 
     - TT
     - 98.05
     - 49.22
     - 8.15
     - 1.685
     - 39.00
     - 75.17
     - 5.16
     - 12.44
     - 5.28
   * - 
     - FF (worst)
     - 104.52
     - 53.55
     - 10.29
     - 1.682
     - 39.00
     - 75.17
     - 6.80
     - 15.87
     - 6.68
   * - rotorua_ude_eco
     - SS
     - 93.39
     - 46.17
     - 6.43
     - 1.797
     - 39.00
     - 75.17
     - 4.10
     - 9.86
     - 4.26
   * - 
     - TT
     - 98.05
     - 49.22
     - 8.15
     - 1.685
     - 39.00
     - 75.17
     - 5.16
     - 12.44
     - 5.28
   * - 
     - FF (worst)
     - 104.52
     - 53.55
     - 10.29
     - 1.682
     - 39.00
     - 75.17
     - 6.80
     - 15.87
     - 6.68
   * - rotorua_ude_1000
     - SS
     - 109.81
     - 54.39
     - 7.65
     - 1.883
     - 45.89
     - 88.09
     - 4.99
     - 11.61
     - 5.12
   * - 
     - TT
     - 115.29
     - 57.98
     - 9.73
     - 1.700
     - 45.89
     - 88.09
     - 6.34
     - 14.63
     - 6.23
   * - 
     - FF (worst)
     - 123.01
     - 63.12
     - 12.31
     - 1.691
     - 45.89
     - 88.09
     - 8.38
     - 18.65
     - 7.89
   * - rotorua_ude_1000_mtu
     - SS
     - 109.82
     - 54.39
     - 7.66
     - 1.883
     - 45.89
     - 88.09
     - 4.99
     - 11.62
     - 5.12
   * - 
     - TT
     - 115.30
     - 57.98
     - 9.73
     - 1.700
     - 45.89
     - 88.09
     - 6.34
     - 14.63
     - 6.23
   * - 
     - FF (worst)
     - 123.02
     - 63.12
     - 12.32
     - 1.691
     - 45.89
     - 88.09
     - 8.38
     - 18.66
     - 7.89
   * - rotorua_ude_lp
     - SS
     - 59.34
     - 13.55
     - 4.96
     - 1.831
     - 39.00
     - 47.00
     - 2.56
     - 5.82
     - 3.96
   * - 
     - TT
     - 62.36
     - 15.42
     - 6.26
     - 1.689
     - 39.00
     - 47.00
     - 3.18
     - 7.30
     - 4.88
   * - 
     - FF (worst)
     - 66.70
     - 18.17
     - 7.85
     - 1.684
     - 39.00
     - 47.00
     - 4.20
     - 9.34
     - 6.16
   * - rotorua_ude_rect
     - SS
     - 59.67
     - 13.61
     - 5.23
     - 1.832
     - 39.00
     - 47.06
     - 2.68
     - 5.80
     - 4.12
   * - 
     - TT
     - 62.77
     - 15.50
     - 6.58
     - 1.689
     - 39.00
     - 47.07
     - 3.35
     - 7.29
     - 5.07
   * - 
     - FF (worst)
     - 67.19
     - 18.27
     - 8.23
     - 1.684
     - 39.00
     - 47.07
     - 4.42
     - 9.31
     - 6.39
   * - rotorua_ude_ah512
     - SS
     - 62.20
     - 13.12
     - 5.11
     - 1.969
     - 42.00
     - 49.49
     - 2.80
     - 5.83
     - 4.08
   * - 
     - TT
     - 65.31
     - 15.04
     - 6.45
     - 1.818
     - 42.00
     - 49.50
     - 3.46
     - 7.32
     - 5.03
   * - 
     - FF (worst)
     - 69.79
     - 17.89
     - 8.09
     - 1.813
     - 42.00
     - 49.50
     - 4.58
     - 9.37
     - 6.35

Corners, as the Liberty files state them: SS 0.63 V, 100 C; TT 0.70 V, 25 C; FF 0.77 V, 0 C.

Planted faults
--------------

``make power-corners-fault`` (in CI) gives the script a fixture that stands
in for a final DEF and its sign-off run, which must pass the input checks,
and four copies with one fault each, which must fail with their own
message. Its output at commit ``8f32434``:

.. code-block:: text

   fixture: the unchanged inputs pass the input checks
   case activity file missing: caught, power corners: FAIL, rotorua_ude: no activity file build/power_corners/cases/case0/run/activity/activity.tcl
   case FF corner without parasitics: caught, power corners: FAIL, rotorua_ude: the FF corner has no parasitics in build/power_corners/cases/case1/run/parasitics/FF.spef
   case final layout not built: caught, power corners: FAIL, rotorua_ude: the final layout build/power_corners/cases/case2/layout/missing/6_final.def is not built
   case sign-off run made on another layout: caught, power corners: FAIL, rotorua_ude: the sign-off run in build/power_corners/cases/case3/run was made on another build/power_corners/cases/case3/layout/6_final.def; run its parasitics and power checks again
   4 passed, 0 failed

``make power-corners-fault-runs`` runs the TT corner on the base's built
layout and sign-off run twice, through a folder that links to the run's
parasitics: once with ``power_mw`` 1 mW above the run's in ``report.json``,
and once with an activity file that sets every other pin. Both must fail.
Its output at commit ``9a003f1``:

.. code-block:: text

   case power_mw 1 mW above the run's: caught, power corners: FAIL, rotorua_ude: the TT total differs from sign-off's power_mw by -1.0000 mW
   case activity on every other pin: caught, power corners: FAIL, TT: 110235 of 221651 pins carry the workload's activity, under 95%
   2 passed, 0 failed

A corner's run that writes no table fails too: when a second run of the
base was started in the same folder and stopped, the first ended with
``power corners: FAIL, SS: the power session wrote no table``.

What was not run
----------------

- No whole sign-off of any level, and no release run: no RTL, setting or
  layout changed, and the rebuilt layouts give the recorded power figures.
- No ``cmp`` of the final DEFs against the release 1.5 run's, which were
  not on this machine (see Layouts).
- The macros' power at SS and FF: the kit's macro views are typical only,
  and the same view is read at every corner, with the limits' power added.
- Glitch power: the activity comes from a run without cell delays.
- Power in the ``shift`` mode, and IR drop at the SS and FF power.

Release 1.6 layouts
-------------------

After the RTL mends every level was laid out again, and ``make
power-corners-LEVEL`` ran on each record run's layout and sign-off folder
(clean clone, commits ``28f44ed`` to ``9f203c0``, ``runs/rtl_mends.rst``).
Every TT total equals that run's ``power_mw`` and the recorded figure to
0.0001 mW, and FF stays the worst corner of every level. The release 1.6
run rebuilt the same final DEFs (digests in ``signoff_release_1_6.rst``).

.. code-block:: text

   level                  SS (mW)   TT (mW)   FF (mW)   FF macros, clock tree   DEF sha256 (16)
   rotorua_ude             93.71     98.47    105.14    75.18, 7.34             e4ccc4a7d61f061e
   rotorua_ude_eco         93.72     98.48    105.14    75.18, 7.34             dc8badb8e6ab8cee
   rotorua_ude_1000       109.54    114.94    122.58    88.13, 8.22             b763741da6145b84
   rotorua_ude_1000_mtu   109.55    114.95    122.59    88.13, 8.23             40614b6542167a44
   rotorua_ude_lp          59.44     62.51     66.88    47.01, 4.28             73716b7f208225ca
   rotorua_ude_rect        59.58     62.64     67.04    47.05, 4.19             4518ad157a06e4a3
   rotorua_ude_ah512       62.08     65.17     69.64    49.48, 4.54             83efbb1df37a415a

The split by component and group is in each level's summary
(``build/power_corners/LEVEL/summary.json``); the table above is read from
those summaries.
