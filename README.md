# Rotorua-UDE

Rotorua-UDE is the unreliable-datagram (UD) queue engine of one 200 Gb/s port
of an 800 Gb/s RDMA NIC. It builds RoCEv2 UD headers for send work requests,
and it checks, replicates and delivers received UD packets into host receive
buffers, with completions on credits. It is one flat block, `rotorua_ude`, in
ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with 13 SRAM macros and an L-shaped
outline whose north-east notch belongs to the port's transport block. A
second speed grade runs the same function at 1 GHz in the same outline, and
its length-check revision, a metal-only ECO on the grade's spare cells,
drops work requests above the 4 KB MTU. A low-power revision at 850 MHz
gates the macro clocks and banks of registers and draws 62 mW on the
workload run, against 98 mW for the released revisions. A compact
derivative lays out the low-power revision's RTL in a 195.21 x 194.94 um
rectangle (38,054 um2, 32% less die than the L) for a two-port 400 Gb/s
NIC that puts the transport block along its east edge. A second derivative
doubles the address-handle cache to 512 entries in two banks of new
256x256 memories, in the released L with the released pins, for a four-port
NIC that serves twice as many UD destinations.

![Floorplan of the routed block, routing hidden](runs/floorplan.png)

**Status: release 1.6.** Seven levels are signed off with three mends of
the RTL that every level shares: in the fixed L outline, the base revision
and the functional ECO (block-multicast-loopback) at 850 MHz, the 1 GHz
speed grade, the grade's length-check revision, the low-power revision at
850 MHz and the derivative with a 512-entry address-handle cache; and in
its own 195.21 x 194.94 um rectangle, the compact derivative. The mends
(`runs/rtl_mends.rst`) give a replica that claims in the cycle after its
packet's length verdict that verdict, keep a core reset of any width from
running the last ring access again, and count unknown-group packets with a
wrong stream length as UNKNOWN_GROUP only. Every level was laid out again,
the ECO and the length check again as changes of the new base and grade.
One `make -j2 signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit `1a03448` built all seven and gave SIGNOFF PASS at the release bars
for each, with the project's own checks passing on every final layout, in
84 minutes (`runs/signoff_release_1_6.rst`). The figures below come
from that run; the `record` check passed on each level, so they equal the
figures that the record runs wrote (same record). Each level's power at
SS, TT and FF comes from `make power-corners` on the record runs' layouts,
which the release run rebuilt byte for byte (`runs/power_corners.rst`).
`make ci` passes alone in 580 s on a clean clone of `0fb8968`.

Releases are named by commit; the repository carries no tags.

| Release | Commit | Figures from |
|---|---|---|
| 1.0 (base and ECO at 850 MHz) | `2a8e7c9` | release run on a clean checkout of `8e549ff` (`runs/signoff_release.rst`) |
| 1.1 (adds the 1 GHz grade) | `fe51f65` | release run on a clean checkout of `fe51f65` (`runs/signoff_release_1_1.rst`) |
| 1.2 (adds the grade's length-check revision) | `5a79d36` | release run on a clean checkout of `5a79d36` (`runs/signoff_release_1_2.rst`) |
| 1.3 (adds the low-power revision) | `b04be58` | release run on a clean checkout of `b04be58` (`runs/signoff_release_1_3.rst`) |
| 1.4 (adds the compact derivative) | `6d6d372` | release run on a clean checkout of `6d6d372` (`runs/signoff_release_1_4.rst`) |
| 1.5 (adds the 512-entry cache derivative) | `2553c02` | release run on a clean checkout of `2553c02` (`runs/signoff_release_1_5.rst`) |
| 1.6 (three RTL mends, every level laid out again) | `1a03448` | release run on a clean checkout of `1a03448` (`runs/signoff_release_1_6.rst`) |

## Targets and results

The ECO revision is the base layout with 54 cells added and one removed
(`runs/eco.rst`, `runs/rtl_mends.rst`). The 1 GHz grade is the ECO revision's function,
synthesized and laid out afresh at 1.000 ns in the released outline, with
the released pins and pin order (`runs/g1000_layout.rst`). The length-check
revision is the grade's routed layout with 19 spare cells rewired and no
cell added, moved or resized (`runs/mtu_eco.rst`, `runs/rtl_mends.rst`). Slack figures
are sign-off's, at SS for setup and FF for hold, with extracted parasitics
and 5% OCV. Where the grade's target differs, the cell says so.

| Target | Specification | Base revision | ECO revision | 1 GHz grade | Length check (1 GHz) | Low power (850 MHz) | Compact derivative (850 MHz, rectangle) | 512-entry cache (850 MHz, L) |
|---|---|---|---|---|---|---|---|---|
| Core clock | 850 MHz (1.176 ns); the grade 1 GHz (1.000 ns); SS, 5% OCV, 35 ps uncertainty | setup slack +138.4 ps (func), +771.3 ps (shift) | +125.6 ps (func), +771.3 ps (shift) | +89.7 ps (func), +537.0 ps (shift) | +44.6 ps (func), +537.0 ps (shift) | +75.3 ps (func), +778.4 ps (shift) | +135.8 ps (func), +756.6 ps (shift) | +81.8 ps (func), +738.1 ps (shift) |
| Port budgets | 470 to 640 ps at 850 MHz; the grade's shares of 1 ns (40.0%, 50.2%, 54.5%, 45.1%) | met; port register skew 10.3 ps at SS | met; 10.3 ps | met; worst port path `dma_ready` +89.7 ps, skew 13.3 ps | met; skew 13.3 ps | met; port register skew 29.5 ps at SS | met; port register skew 21.8 ps at SS; `tx_tdata` to the pin +211.7 ps of 470 ps | met; port register skew 19.8 ps at SS; `tx_tdata` to the pin +214.4 ps of 470 ps |
| Hold, FF and SS | >= 0 with 8 ps uncertainty | +4.1 ps at FF, +25.2 ps at SS | +4.1 ps at FF, +25.1 ps at SS | +5.0 ps at FF, +24.5 ps at SS | +5.2 ps at FF, +24.5 ps at SS | +5.3 ps at FF, +29.4 ps at SS | +1.3 ps at FF, +15.6 ps at SS | +2.6 ps at FF, +20.3 ps at SS |
| RX throughput | >= 990 beats per 1000 cycles | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 |
| TX throughput | >= 990 beats per 1000 cycles | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 | 1000 |
| Address-handle hit | <= 7 cycles accept to first header beat | 5 (asserted on every hit) | 5 | 5 | 5 | 5 | 5; header stages +313.9, +733.4 and +211.7 ps | 5 (512 entries in two banks); macro read to job register +600.7 ps, header stages +172.3, +762.4 and +214.4 ps |
| Fixed outline | 250.614 x 224.1 um, `die_area_um2` <= 56,163 | 56,162.6 um2 | 56,162.6 um2 (frozen: outline, pins, pin order, clock tree, placement) | 56,162.6 um2 (frozen: outline, pins, pin order) | 56,162.6 um2 (frozen: base layers, clock tree, pins, pin order, outline, M5 to M7 and V4 to V6) | 56,162.6 um2 (frozen: outline, pins, pin order) | own rectangle: 195.21 x 194.94 um, 38,054.2 um2 (goal `die_area_um2` <= 38,100), aspect 1.0014 (1 to 1.25) | 56,162.6 um2 (frozen: outline, pins, pin order) |
| Starting utilization | 48% of the L core (floorplan check: 48% +/- 1% at global placement) | 48.78% at global placement (7,968.0 um2 of cells and taps) | as base | 48.80% (7,978.2 um2 of cells and taps) | as grade (no cell added) | 46.90% (7,054.4 um2 of cells and taps), below the band and listed: gating removed the banks' multiplexers | 59.95% at global placement (7,039.1 um2 of cells and taps; band 60% +/- 1%) | 53.34% at global placement (7,059.0 um2 of cells and taps, 18,902.0 um2 of 14 macros; the plan's 53.4% +/- 1%) |
| SLVT share | <= 28% of cells | 0% | 0% | 2.00% | 2.00% | 0% | 0% | 0% |
| Routing layers | M1 to M7 | M1 to M7, no router violation, no DRC marker in the judged rules | same | same | same; the change on M2 to M4 | same | same | same |
| Static IR drop | <= 2.5% per rail; 3 mW per macro, the grade 3.53 mW at 1 GHz activity | 2.21% VDD, 2.02% VSS (estimate: typical-only macro views) | 2.21%, 2.02% | 1.24% VDD, 1.08% VSS | 1.24% VDD, 1.08% VSS | 0.92% VDD, 0.84% VSS | 1.10% VDD, 1.08% VSS | 0.92% VDD, 0.84% VSS |
| Power on the workload run | recorded; the low-power revision at most 78.0 mW | 98.47 mW (estimate, as above) | 98.48 mW | 114.94 mW | 114.95 mW | 62.51 mW (goal at most 78.0 mW; estimate, typical-only macro views) | 62.64 mW (goal at most 78.0 mW; estimate) | 65.17 mW (goal at most 78.0 mW; estimate) |
| Power at SS / TT / FF | for the chip's budget; not a sign-off figure (`make power-corners`) | 93.71 / 98.47 / 105.14 mW, worst FF (estimates: typical-only macro views at every corner) | 93.72 / 98.48 / 105.14 mW | 109.54 / 114.94 / 122.58 mW | 109.55 / 114.95 / 122.59 mW | 59.44 / 62.51 / 66.88 mW | 59.58 / 62.64 / 67.04 mW | 62.08 / 65.17 / 69.64 mW |
| Cells | about 50,000 (bar 100,000) | 40,945 synthesized, 52,608 placed with taps, fill, scan, tree and repair | 52,661 placed | 41,353 synthesized, 288 spare cells | 41,181 synthesized from its RTL (sign-off's `equiv` reference); layout: the grade's cells, 19 spares rewired | 32,711 synthesized, 47,518 placed; 288 spare cells | 32,711 synthesized (the low-power netlist), 47,258 placed; 288 spare cells | 32,091 synthesized, 46,821 placed, 14 macros; 288 spare cells |
| Scan | shift through all 16 chains | 16 chains, 12,530 flops (own check) | same | same | same | same | same | 16 chains, 12,531 flops (own check) |
| Equivalence | layout netlist equal to its RTL | sign-off `equiv` and `rtl` | also `make equivalence-eco` in two steps; the direct proof ended undecided | sign-off `equiv` and `rtl`, and `make grade-equivalence-final` (EQUIVALENT) | sign-off `equiv` and `rtl`, and `make mtu-equivalence-final` (EQUIVALENT) | sign-off `equiv` and `rtl`, and `make lp-equivalence-final` (EQUIVALENT) | sign-off `equiv` and `rtl`, and `make rect-equivalence-final` (EQUIVALENT) | sign-off `equiv` and `rtl`, and `make ah512-equivalence-final` (EQUIVALENT) |
| ECO disturbance | <= 200 cells added or moved |  | 54 added, 0 moved (0 resized, 1 removed, 119 nets rerouted) |  | 0 added, 0 moved, 0 removed, 0 resized, 41 nets rerouted |  |  |  |
| Claim loop | one cycle; recorded before and after each change | +153.3 ps on sign-off's extraction, +132.2 ps before the RTL mends (`doc/claim_loop.rst`) | +153.3 ps (+132.3 ps before) | +96.8 ps (+130.6 ps before) | +96.8 ps (+130.6 ps before) | +91.1 ps (+146.3 ps before) | +141.1 ps (+99.6 ps before) | +138.9 ps (+147.6 ps before) |
| Spare cells | about 1% of the logic, for metal-only changes |  |  | 288 in 16 clusters (`doc/integration.rst`) | 19 used (17 in cluster 7, 2 in cluster 2), 269 left | 288 in 16 clusters, none used | 288 in 16 clusters, none used | 288 in 16 clusters, none used |
| Testbench | coverage and mutants | 12 runs, 99.8% of lines, 99.8% of branches, 29 of 30 and 18 of 20 mutants | same runs with the ECO's loopback checks, same figures | the ECO revision's testbench, same figures | the grade's testbench with the length checks (`mtu/tb.patch`), 99.8% of lines and branches, 29 of 30 and 18 of 20 mutants, 4 planted faults caught | the ECO revision's testbench, 99.8% of lines and branches, 28 of 30 and 18 of 20 mutants; 6 planted faults caught by the testbench, the port trace or the crossing testbench | the low-power revision's testbench on the derivative's copy of the sources: 99.8% of lines and branches, 28 of 30 and 18 of 20 mutants; the copy equals the low-power sources file for file | the low-power testbench with a 512-entry model and two-bank checks (`ah512/tb.patch`): 12 runs, 28 of 30 and 18 of 20 mutants, 8 planted faults caught; port trace against the low-power RTL up to the first differing lookup |

## Using the repository

The block builds from a clean checkout with the installed tools. The tools
that each step needs, and their versions, are listed in
[tools/README.rst](tools/README.rst). The project's sign-off is the
installed `signoff` command, configured in `signoff/` with one configuration
for each level: `rotorua_ude.toml` (base), `rotorua_ude_eco.toml` (ECO),
`rotorua_ude_1000.toml` (1 GHz grade), `rotorua_ude_1000_mtu.toml` (the
grade's length-check revision), `rotorua_ude_lp.toml` (the low-power
revision), `rotorua_ude_rect.toml` (the compact derivative) and
`rotorua_ude_ah512.toml` (the derivative with a 512-entry cache).

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants, placement, equivalence of the placed netlist, the early sign-off run, the floorplan and abstract checks and their fault cases, the ECO revision's testbench, the 1 GHz grade's testbench, placement, early run, floorplan and spare checks, the length-check revision's testbench, its port trace against the grade with the fault case, and the base-layer digest's fault cases, the low-power revision's testbench, port traces and macro enable counts with their fault cases, placement, early run, floorplan and spare checks, the compact derivative's source-copy check and its fault case, placement, early run, floorplan check with its rectangle fault cases, the rectangle abstract's fault case and the spare check, the power script's input fault cases, and the 512-entry derivative's testbench, port trace and macro shift check with their fault cases, placement, early run, floorplan check with its fault cases and the spare check |
| `make synth` | Synthesis into `build/synth/` |
| `make place` | Floorplan, power grid, placement and scan into `build/flow/` |
| `make handoff` | The base revision: clock tree, routing, GDS, LEF, Liberty, netlist, SPEF and SDC in `build/flow/` |
| `make handoff-eco` | The ECO revision on the routed base database, with the same views in `build/eco/flow/` |
| `make grade-handoff` | The 1 GHz grade from its own synthesis, with the same views in `build/g1000/flow/`; `make grade-TARGET` runs any target for the grade |
| `make mtu-layout`, `make mtu-handoff` | The length-check revision: the base-layer digest check, the metal-only ECO on the grade's routed layout, and the same views in `build/g1000_mtu/flow/`; `make mtu-TARGET` runs any target with the revision's folders, and `make mtu-survey` surveys a layout before or after the change |
| `make lp-handoff` | The low-power revision from its own synthesis, with the same views in `build/lp/flow/`; `make lp-TARGET` runs any target for it, and `make lp-layout-clock-pins` writes its macro clock pin, port register and clock gate enable reports |
| `make rect-handoff` | The compact derivative from its own copy of the sources, with the same views in `build/rect/flow/`; `make rect-TARGET` runs any target for it, `make check-rect-source` holds its copy to the low-power revision's, and `make rect-layout-stage-report REPORT_STAGE=3_place` (or `5_1_grt`, `6_final`) prints a stage's worst paths, congestion by layer and header stage slacks |
| `make signoff` | All seven levels from a clean checkout: the seven whole sign-off runs, equivalence of the ECO, grade, length-check, low-power and both derivatives' layouts, the length check's, the low-power revision's and the 512-entry derivative's port traces, macro enable counts and the macro shift check, and the own checks on every final layout (`SIGNOFF_FLAGS=--release` for the release bars). `make -j2 signoff` runs two levels side by side, each level's steps in turn (three sign-off runs at once need more than 47 GB) |
| `make ah512-handoff` | The derivative with a 512-entry cache from its own copy of the sources (`ah512/` patches), with the same views in `build/ah512/flow/`; `make ah512-TARGET` runs any target for it, and `make ah512-layout-stage-report REPORT_STAGE=3_place` (or `5_1_grt`, `6_final`) prints a stage's worst paths, congestion and header stage slacks |
| `make check-trace-ah512`, `make check-macro-shift-ah512` | The 512-entry RTL traced against the low-power RTL in every run up to the first lookup whose outcome differs between 256 and 512 entries, and no macro enabled while `scan_en` is high, each with its fault target |
| `make checks` | Scan shift through every chain, unknowns after reset, SLVT share, port traces against the freeze candidate (with the listed differences of the RTL mends, and a fault case that leaves one out) and of the ECO revision against the base |
| `make check-trace-lp`, `make check-trace-lp-crossing` | The low-power RTL traced against the ECO revision's in every run of the testbench and of the crossing testbench (`tests/crossing`); `make check-trace-lp-crossing-fault` leaves out the owed core reset, which the crossing testbench must see |
| `make check-macro-enables-lp`, `make check-macro-pins-read-held` | Each macro port's enabled cycles in every run of the low-power testbench, held to the accesses that the run's traffic at the ports needs, and the proof that the unseen read-select mutant leaves every payload macro pin unchanged (`runs/mutants.rst`) |
| `make power-corners` | Each level's power at SS, TT and FF on the final layout and sign-off run that `make signoff` leaves, by component and by group, with the TT total held to the run's `power_mw` (`runs/power_corners.rst`); `make power-corners-LEVEL` runs one level (`base`, `eco`, `g1000`, `g1000_mtu`, `lp`, `rect`, `ah512`), and `make power-corners-fault` and `make power-corners-fault-runs` plant its faults |
| `make check-buffer-free`, `make check-buffer-free-fault` | The payload buffer's free point on the alternating run, from a probe bound into the block, against the edge at which the packet two places later takes the buffer, and its fault case; outside CI (`runs/buffer_free_latency.rst`) |
| `make power-survey` | Sign-off's power of a layout by macro and unit, the RTL's registers by class and the enables of the workload run (`runs/lp_survey.rst`) |
| `make check-trace-mtu`, `make check-base-digest` | The length-check RTL traced against the grade's in every run up to its first request above 4,096 bytes, and the grade's layout held to the committed digest of its base layers |
| `make closure-report` | Worst paths, electrical margins and the claim loop on a sign-off run's parasitics |
| `make picture`, `make grade-picture`, `make mtu-picture`, `make rect-picture` | The floorplan picture above, the grade's with its spare cells (`runs/floorplan_g1000.png`), the length-check revision's with the spares it used (`runs/floorplan_g1000_mtu.png`), and the derivative's with its clock gates (`runs/floorplan_rect.png`); `make rect-picture-placed` draws the derivative's placement with the congested gcells (`runs/rect_floorplan_gp.png`); `make ah512-picture` and `make ah512-picture-placed` draw the 512-entry derivative (`runs/floorplan_ah512.png`, `runs/ah512_floorplan_gp.png`) |
| `make model` | The Murphi models of the buffer-claim protocol, outside CI (needs the Debian package `rumur`) |

`build/` may be a link to a folder elsewhere. Every result in it is rebuilt
from committed files. `make ci` makes the copies of the sources, runs the
base's mutants check alone (see the sign-off fault under Closed and open),
then runs five parts side by side: the base and ECO part, the grade's part
(testbench, placement, early run, floorplan and spare checks, the
length-check revision's testbench, port trace and digest fault cases), the
low-power revision's part (testbench, port traces and macro enable counts
with their fault cases, synthesis, placement, early run, floorplan and
spare checks), the compact derivative's part (source-copy check and its
fault case, the power script's input fault cases, synthesis, placement,
early run, floorplan check with its rectangle fault cases, the rectangle
abstract's fault case and the spare check), and the 512-entry derivative's
part (its testbench, the port trace and its fault cases, the macro shift
check and its fault case, synthesis, placement, early run, floorplan check
with its fault cases and the spare check). The compact derivative's
testbench is the low-power revision's byte for byte, so CI runs it once, in
the low-power part. The layouts after placement, the length check's ECO
stage and the whole sign-off runs are left to `make signoff`. Each step
prints its start and end time (`ci: SECONDS TIME STEP begins`), from which
the parts are timed.

Alone on the machine (15 cores, 47 GB), on a fresh clone with an empty home
folder, a bare environment and an empty `build/`, through `.ci/run`:

| Commit | Parts at once | Whole | Copies | Mutants | Base and ECO | Grade | Low power | Compact derivative | 512-entry |
|---|---|---|---|---|---|---|---|---|---|
| `6d9caa5` (as `2553c02`, with the times printed) | 4 | 530 s | 3 s | 110 s | 260 s | 238 s | 211 s | 174 s | 241 s, after waiting 174 s for a slot |
| `5e36a7e` | 5 | 378 s | 2 s | 103 s | 269 s | 251 s | 231 s | 182 s | 271 s |
| `ea5ab64` (the power corners' records; later commits change the README and a script's comments only) | 5 | 445 s | 4 s | 136 s | 303 s | 279 s | 258 s | 201 s | 300 s |
| `0fb8968` (release 1.6; the later commit changes the README only) | 5 | 580 s | 4 s | 153 s | 416 s | 397 s | 355 s | 290 s | 416 s |

Four at a time, the 512-entry part waited for the first part to end and
ended last; free memory never fell below 36 GB, and the cores were 43%
busy on average (`vmstat` every 10 s). Five at a time the parts took 4% to
13% longer each, the cores were 60% busy (up to 31 runnable threads on 15
cores for a few seconds), free memory stayed above 34 GB, and the whole
took 152 s less. `make ci` was within 20 minutes on this machine with four
parts at a time already. `ea5ab64` runs the recipe of `5e36a7e` with the
power script's input fault cases (1 s) added; each part took 10% to 13%
longer and the mutants check 32% longer than on `5e36a7e`, with nothing
else running, the cores 59% busy and at least 34 GB free, so the runs on
this machine spread by that much. `0fb8968` takes 135 s more than
`ea5ab64`; its parts add the crossing testbench's new run and fault case
and the floorplan listing's fault case, and the rest of the difference was
not looked into.
Earlier figures, on earlier commits:
867 s alone on `ae82af2`, and 1,693 s on `2553c02` beside the release run.

## RTL freeze, mends and the ECO

The RTL is frozen, apart from three mends of faults found after the
freeze: a replica that claimed in the cycle after its packet's length
verdict lost that verdict (writer), a core reset of under two ring cycles
ran the last ring access to the core again (ring node), and unknown-group
packets with a wrong stream length were counted under LENGTH (replicator).
`runs/rtl_mends.rst` gives each fault, its mend and the checks of the
`drops` and `core_reset` runs that fail without it on every level. The
first freeze candidate is commit
`9c1ae694f62540b131596b230b3b201281468aa2`, and `make check-trace` runs every
testbench run on the current RTL and on that commit's RTL. Nine runs match
in every cycle, and the three that the mends change (`drops`, `core_reset`
and `send_limits`) must differ first exactly at the cycle and port listed
in `tests/cases/trace_freeze_differences.tsv`. The outline is 250.614 x 224.1 um with the
notch from x = 167.076 um and y = 134.46 um to the north-east corner, a die
of 56,162.6 um2 and an L core of 48,674.3 um2, fixed in the limits as
`die_area_um2` at most 56,163 um2.

The functional ECO (block-multicast-loopback) is kept apart from the frozen
base. Its RTL and testbench changes are patches in `eco/`, which make
applies to a copy in `build/eco/source/`. The ECO stage (`flow/eco.tcl`)
starts from the routed base database, copies the changed cones from the
patched RTL's synthesis, and routes them incrementally with every base cell
locked. `signoff/rotorua_ude_eco.toml` signs it off with the same limits, a
`[frozen]` table against the base layout and a goal of at most 200 cells
added or moved. `make check-trace` also shows that the ECO RTL drives every
port as the base RTL does when `block_mcast_loopback` is clear.

## 1 GHz speed grade

The grade (`signoff/rotorua_ude_1000.toml`, which includes the locked
limits) is built by `make grade-TARGET` into `build/g1000` from a copy of
the sources with the ECO patches, with `SPEED_GRADE=1000`: the constraints
take a 1.000 ns clock and the port budgets as shares of it, and the layout
settings read `flow/grade_1000.tcl`. No path needed an RTL change, so the
grade has no patch of its own and its RTL is the ECO revision's, which
`make check-trace` already traces against the base. The released layout at
1 GHz missed setup at 452 endpoints, in the ring node's counters, the
header checksum and the claim loop (`runs/g1000_measure.rst`); repairs with
LVT and SLVT and a setup repair after global placement closed them, and
dense straps over the claim unit's two index register files took the IR
drop from 2.60% to 1.19%. The plan (section 1 GHz speed grade) derives the
clock, budgets, area budget and IR margin, and the integration notes give
the port budgets, what changes for the chip and the spare cells.

![The 1 GHz grade's routed layout, routing hidden, spare cells in red](runs/floorplan_g1000.png)

## Length-check revision

A work request above the 4 KB MTU leaves the grade as a malformed packet, so
the grade's length-check revision drops it as a request on a QP not in RTS
is dropped, and counts it in 0x011A (interface specification, Work
requests). The grade's base layers are frozen, so the revision is a
metal-only ECO of the grade's routed layout: its RTL and testbench changes
are patches in `mtu/`, applied after the ECO's to a copy in
`build/g1000_mtu/source/`, and `flow/mtu_eco.tcl` rewires 19 spare cells, 17
in the cluster nearest the job stage's length registers and 2 beside the
header builder, and routes the change on M2 to M4 with every other wire
held. Drop's reader of the send context's state takes the length result
and the OR of the inverted state bits in place of the two bits, and push's
reader the inverted length result and their NOR, so push and drop change
together. Before the stage runs, the grade's rebuilt layout is held to a
committed digest of the released grade's base layers
(`mtu/g1000_base_layers.digest`, written from the grade laid out with the
RTL mends). `runs/mtu_survey.rst` records the release 1.1 grade before the
first form of the change, `runs/mtu_eco.rst` that change and its attempts,
and `runs/rtl_mends.rst` the change redone on the mended grade.

![The length-check revision, routing hidden, the spare cells it uses in red](runs/floorplan_g1000_mtu.png)

## Low-power revision

The low-power revision (`signoff/rotorua_ude_lp.toml`, which includes the
locked limits with a goal of at most 78.0 mW on the workload run) is the
ECO revision's function at 850 MHz, synthesized and laid out afresh in the
released outline with the released pins and pin order. Its RTL change is
`lp/rtl.patch`, applied after the ECO's patches to a copy in
`build/lp/source/`: a clock gate on every macro clock pin, enabled by the
macro's own enable, and 26 banks of unreset registers (5,900 flops: the
writer's replica contexts and output queue, the RX parser's header beats
and descriptor slots, the cache's held fill, the multicast table's ring
registers and the payload buffer's held write) behind clock gates enabled
by their own load conditions. `make check-trace-lp` shows that every port
behaves as in the ECO revision in every cycle of every run, and `make
check-trace-lp-crossing` does so for directed resets of one side of the
ring crossing. The tree script puts each macro gate where the released
tree put the macro's buffer, with a 12x drive. The survey
(`runs/lp_survey.rst`) measured where the ECO revision's 98.05 mW of
release 1.5 went and projected the
savings; the layout record (`runs/lp_layout.rst`) has the attempts, power
by group and macro before and after, the macro clock pins, gate enables and
claim loop. Utilization at global placement is 46.90%, below the floorplan
check's band, because the gates removed the banks' multiplexers; the check
lists it for this level (`lp/low_utilization.txt`).

![The low-power revision, routing hidden, clock gates in red](runs/floorplan_lp.png)

## Compact derivative

The compact derivative (`signoff/rotorua_ude_rect.toml`, which includes the
locked limits: every limit of the low-power revision and `die_area_um2` at
most 38,100) implements the low-power revision's RTL byte for byte in a
rectangle for a two-port chip. Its copy of the sources takes the low-power
revision's patches in `build/rect/source/`, and `make check-rect-source`
holds it to `build/lp/source/` file for file, with a planted difference
that must fail. Its layout settings (`flow/rect.tcl`, `OUTLINE=rect`) give
the outline, macro plan, pin plan and region table; the floorplan, grid,
tree, spare and view scripts find the objects by query, so the L levels
rebuild byte for byte. The outline is 195.21 x 194.94 um, 1:1 because the
west column holds an entry macro over two stacked payload buffers, with
59.94% utilization at global placement. The streams are on the east edge
(`tx_` north, `rx_` south), the host ports on the west edge in the released
order, the rest on the south edge, none on the north edge. The first
floorplan was judged at global placement and global route (region
densities of 30% to 52%, no overflow, every header stage with room,
`runs/rect_floorplan.rst`) and routed unchanged; the first routed layout
lost the `rst_n` port buffer to setup repair, which the global route stage
now puts back (`runs/rect_layout.rst`). The plan (section Compact
derivative in a rectangular outline) derives the outline, regions and pins.

![The compact derivative, routing hidden, clock gates in red](runs/floorplan_rect.png)

## 512-entry cache derivative

The derivative with a 512-entry cache (`signoff/rotorua_ude_ah512.toml`,
which includes the locked limits: every limit of the low-power revision,
with 3 mW for the new 256x256 macro) implements the low-power revision's
function with the address-handle cache split into two banks selected by
`ah[8]`, each a 256x32 tag and a 256x256 entry macro, in the released L
with the released pins and pin order. `ah512/rtl.patch` and
`ah512/tb.patch` apply after the low-power revision's patches to a copy in
`build/ah512/source/`; the hit stays at 5 cycles and the ports behave as
the low-power revision's up to the first lookup whose outcome differs
between 256 and 512 entries (`make check-trace-ah512`). The layout settings
(`flow/ah512.tcl`, `CACHE_ENTRIES=512`) stack the tags, face the entry
macros across a 20 um channel, move the receive context down to
y = 54.0 um so that the band ends 32 um short of the notch, and put the
entry macros' write data on branches of their own before hold repair,
which keeps hold buffers off the header sum and claim loop paths (the
claim loop +138.9 ps on the layout of the mended RTL). The first
floorplan was judged at placement and global route
(`runs/ah512_floorplan.rst`) and routed unchanged; sign-off passes with
65.17 mW (`runs/ah512_layout.rst`, `runs/rtl_mends.rst`). The plan (section Derivative with a
512-entry address-handle cache) derives the memories, area and macro plan.

![The 512-entry cache derivative, routing hidden, clock gates in red](runs/floorplan_ah512.png)

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and the
  derivation of sizes and margins.
- `doc/interface.rst`: ports and registers, the outcome wherever requests
  meet on one resource, and the ECO's multicast loopback rule.
- `doc/claim_loop.rst`: the claim loop's closure note.
- `doc/design_review.rst`: faults found in the plan and the runs that cover them.
- `doc/integration.rst`: notes for chip integration, both revisions, the
  1 GHz grade with its port budgets and spare cells, its length-check
  revision, the low-power revision, the compact derivative's pins by edge,
  abstract, power and spares, the 512-entry derivative, every level's
  power at SS, TT and FF for the chip's budget, and the hand-off views.
- `runs/`: the table of runs and a record of each run that decided something.

## Closed and open

Closed: the specification, interface and review table; the Murphi models
of the claim protocol; the full-size RTL with ten replica contexts, frozen
apart from three mends;
the testbench (twelve runs, 99.8% of lines and of branches, 29 of 30 and 18
of 20 mutants); synthesis, floorplan, power grid, scan (16 chains),
placement, clock tree, routing, GDS and hand-off views of both revisions,
with a LEF abstract that leaves the notch free; equivalence; crossings;
timing in both modes at SS, TT and FF; clocks; electrical limits; IR drop;
DRC and LVS as far as the kit allows; the functional ECO with its own
sign-off configuration, frozen table and disturbance goal; the claim loop
closure note and the timing closure record (`runs/closure_timing.rst`);
the 1 GHz speed grade from synthesis to GDS with its own sign-off
configuration (pins, pin order and outline frozen against the release),
its first timing run on the released layout, its hand-off views, spare
cells, plan, integration notes and review rows; the grade's length-check
revision as a metal-only ECO, with its RTL and testbench patches, directed
checks and planted faults, port trace against the grade, base-layer digest,
survey, own checks and review rows; release 1.2 of all four levels from a
clean checkout; the low-power revision at 850 MHz with macro and register
clock gating, from its RTL patch, port traces against the ECO revision,
crossing testbench and planted faults to its survey, layout, sign-off
(62.51 mW against the 78.0 mW goal), own checks and review rows; the
compact derivative in a rectangle, from its source-copy check, outline,
regions, pin plan and first floorplan judged before routing to its layout,
sign-off (38,054.2 um2 against 38,100, 62.64 mW), own checks, integration
notes and review rows; a macro enable count that sees two of the low-power
RTL's surviving mutants; the derivative with a 512-entry cache, from its
RTL and testbench patches, port trace, planted faults and macro shift
check to its first floorplan judged before routing, layout with hold
padding on macro branches, sign-off (65.17 mW), own checks, integration
notes and review rows. The signoff pending list is empty; the testbench's
pending list is the locked one, and no testbench fault was found.

Release 1.6 of all seven levels from a clean checkout is closed, and with
it: the three RTL mends, each seen failing its checks in the `drops` or
`core_reset` run on every level before the mend and passing after it
(`runs/rtl_mends.rst`); the port trace against the first freeze candidate
held to the three runs that the mends change, with a fault case; a
crossing testbench run of two one-cycle core resets 0 to 30 cycles apart,
with a fault case of its own; the ECO done again on the new base (the
loopback skip's event bit, and transition repair of the base nets that it
taps); the length check done again as a metal-only change of the new grade
(19 spare cells, both kinds of state-bit reader) with a new base-layer
digest; the 512-entry derivative's first tag listed in the floorplan check,
with a fault case; the claim loop recorded before and after on every
level; every level's power at SS, TT and FF on the new layouts; and the
documents' ten clarifications (reserved bits, the buffer free point and
its probe, `make check-buffer-free`, the group entry write, finish edges,
`cq_active` in reset, accesses completed before a core reset, flits after a
ring reset, STATUS after a ring reset, the reset width and the outstanding
miss). Earlier: each level's power at three corners with its six planted
faults (`9a003f1` to `8f32434`), `make ci` with five parts side by side
(`5e36a7e`), and the placed pictures' legend (`c15bf2c`). Nothing of these
is open.

Weaknesses of the RTL mends, listed and left alone:

- The port trace no longer matches the first freeze candidate in three
  runs, as the requirements ask; `make check-trace-base` holds each to its
  listed first difference (`tests/cases/trace_freeze_differences.tsv`).
  After a core reset, STATUS[0] now clears one clk cycle later, which is
  what the `send_limits` run shows.
- A core reset of under one ring cycle that comes within about three ring
  cycles after the previous core reset ends is owed: it is raised only once
  the ring side's view of the first has gone, so its ERROR answers and
  STATUS[0] can start later than the 3 `ring_clk` edges that the interface
  specification gives. The crossing testbench's `core_reset_twice` run
  covers that window for replays and a stuck crossing, not for that
  latency, which no run measures.
- The claim loop's slack fell in the grade and its length check (+130.6 to
  +96.8 ps) and in the low-power revision (+146.3 to +91.1 ps) with the new
  placements; no mend touches the claim unit, and the loop still closes in
  one cycle.
- The compact derivative's worst hold at FF is +1.3 ps (a scan input to
  `u_writer.dma_bytes[1]`), the least of the seven levels.
- The length check's worst path, the length registers to the header
  builder's slot count, has +44.6 ps at SS, half the grade's +89.7 ps: its
  16 branches run about 100 um on M2 to M4 from x1 registers to a spare
  cluster, with no buffer, since the change may add no cell.
- The 512-entry derivative's first tag macro is listed in the floorplan
  check: its logic lies 2.2 um east of its centre on the final layout while
  its pins face west (`ah512/pins_facing_listed.txt`).
- The placed pictures of the compact and 512-entry derivatives'
  floorplan records (`runs/rect_floorplan_gp.png`,
  `runs/ah512_floorplan_gp.png`) show their first floorplans, before the
  mends; they were not drawn again.

Weaknesses of the power at three corners, listed and left alone:

- The macros, about three quarters of every level's power, take their
  typical Liberty view and the limits' adder at SS and FF alike, since the
  kit has no other view; their real power at those corners is unknown.
- The figures are taken on the record runs' layouts; the release run
  rebuilt each level's final DEF, compared by digest in
  `runs/signoff_release_1_6.rst`.
- The power session takes the ports' drivers and loads with no clock
  defined, as sign-off's power check does, and finds the clock networks
  afterwards; with ideal clocks defined, the TT total was 0.29 mW higher.

Weaknesses, listed and left alone:

- The 512-entry derivative's worst hold at FF is +2.6 ps (sign-off, a scan
  input of the writer's replica contexts), less than the low-power
  layout's +5.3 ps. Its `tx_tdata` to pin stage keeps +214.4 ps, because
  the header corner is 32 um wide instead of 50 um.
- The 512-entry derivative's sign-off draw keeps a new survivor, the
  context wrapper's enable without `~scan_en`, which only a run in shift
  shows; `make check-macro-shift-ah512` sees it, but holds the mixed run in
  shift for 786 edges only, since the bench stops after 20 errors once the
  macros are held off (`runs/mutants.rst`).
- The low-power record once said that every port group's registers lie
  within 24.5 ps of the register mean; the `fill_` inputs also reach the
  fill clock gate, 101.1 ps early, which only widens their hold margin.
  The record is corrected (`runs/lp_layout.rst`).

- The low-power revision's utilization at global placement, 46.90%, lies
  under the floorplan check's band of 48% +/- 1%, because gating removed
  the banks' multiplexers in an outline that the chip fixes. The check
  lists it for this level and still fails a value above the band.
- Two mutants of sign-off's draw on the low-power RTL survive besides the
  listed ones, as they must in sign-off, whose runs look only at ports:
  the tag macro's enable stuck at 1, and the payload buffer's `~write_held`
  stuck at 1 in a read select. `make check-macro-enables-lp` sees the first
  (and the listed `u_pbuf1_even` survivor) as enables beyond what the
  traffic needs. The second leaves every pin of the macro unchanged in
  every cycle, because `write_held` already enables the macro whenever the
  term differs, so no test can see it. `make check-macro-pins-read-held`
  proves the macro pins equal from any state both versions share, in
  two-valued logic; with X modelled they differ before the first reset
  (`runs/mutants.rst`). The count does not bound enables during a core
  reset.
- The compact derivative's IR drop is 1.10% against 0.92% in the
  low-power layout. Its outline sits 45.8 um2 under the 38,100 um2 goal and
  0.0014 over the lowest aspect ratio.
- The derivative's regions are measured at global placement, not fenced,
  and its floorplan check holds the streams only as every `tx_` pin north
  of every `rx_` pin, not as fixed halves of the east edge.
- The crossing testbench depends on timing: its ring reset must fall inside
  the 64-cycle index clear after a core reset, and it checks index accesses
  against the answer latency of its own fixed clocks. It covers only QP 9's
  indices and no context, multicast or invalidate access through the
  crossing. Its trace is seen failing in sign-off's fault runs and in one
  fault case of its own, the owed core reset left out
  (`make check-trace-lp-crossing-fault`).
- The port trace does not record `ring_clk` edges; ring ports are sampled
  at `clk` edges, three or more per ring cycle, which sees every change
  only because every ring output is a flop.
- Power is judged at the typical corner only, and its macro share rests on
  typical-only views; no power figure at SS or FF was run.
- Sign-off 1.6d's mutants check can fail to start a run with "Text file
  busy": it writes each run's time-limit script and starts it while its
  other threads start processes, and a process started in that window may
  still hold the script open for writing. It happened once, in `make ci`
  on a clean clone of `2100980` with the four CI parts side by side (exit 2
  after 589 s); the release runs and the CI runs of the landed commits
  passed it. CI now runs the base's mutants check alone before the four
  parts, which narrows the window but cannot close it; nothing retries a
  failed run. It is not a pending row, since no check fails in a run that
  starts its benches.

- Three mutants survive that no port-level test grounded in the
  specification sees (`runs/mutants.rst`). Two of them are taken as
  equivalent by reading of the RTL, not by proof.
- The base and ECO revisions and the 1 GHz grade do not check a work
  request's length. A request over the 4 KB MTU is sent unchanged and not
  counted, and above 65,480 bytes its IPv4 length wraps (interface
  specification, Work requests). Only the grade's length-check revision
  drops it; the 850 MHz revisions have no spare cells for the change.
- The length check's port trace compares the send_limits run only up to
  its first long request (5,649 of its cycles), so a compare that drops
  exactly 4,096 bytes differs only after the cut; the directed 4,096-byte
  check and the planted fault `length_check_at_4096` cover it. Since the
  revision's testbench posts no long request in the cache run, the wrapped
  length fields are exercised only by the grade's testbench.
- In the length check's testbench, the check that a long request on a QP
  not in RTS counts once was never seen failing (it passes on the grade as
  it must, and no double-count fault was planted), and the full-rate check
  was seen failing only behind the fault that removes the drop term.
- The layout's netlist proved equal to the length-check RTL; against the
  grade's RTL the same proof ends undecided (exit 2) rather than with a
  counterexample.
- `AH_INVALIDATE` waits without a time-out for the fill of an outstanding
  miss, and the ring node answers every other access with RETRY meanwhile,
  so one withheld fill stops the node's ring accesses until a core reset.
- The testbench holds twelve runs, sign-off's maximum, so the ECO's
  directed loopback checks run inside the multicast run of the ECO
  revision.
- The replicator leaves 4 or 5 cycles between the claim bursts of
  successive packets, so the ring index flood run has gaps between its
  16-claim bursts.
- The ECO layout's netlist is proved equal to the patched RTL in two steps
  (through the ECO synthesis), because the direct proof ended undecided:
  on the first version of the patch, and twice on the final patch within
  1,800 s, with the resets free and with both resets named
  (`runs/eco.rst`). Sign-off's own equivalence check compares it with the
  ECO synthesis, and its `rtl` check with the patched RTL.
- The 1 GHz grade's margin moved with small flow changes: holding the scan
  enable tree in the placement repair took the worst setup slack from
  +105.8 to +52.5 ps, and leaving the claim loop's files on the release's
  clock branches took it back to +89.9 ps (`runs/g1000_layout.rst`). On
  the layout of the mended RTL the grade's worst path is the `dma_ready`
  input to the writer's queue count, at +89.7 ps.
- The grade's spare flops are on no scan chain, so scan does not test them
  until a change puts them to use.
- In the ECO's reference model, a returned replica of a packet with a
  length error counts in 0x011C whether or not it was issued, where the RTL
  counts only issued ones. No run sends such a packet, so this is
  unchecked. The ECO's check of a bit changed with packets in flight uses a
  window a little looser than the one the interface specification states,
  and a skip followed by a claim of the same QP in the next cycle was seen
  only with a probe on internal signals, which the testbench may not use.
- The abstract's obstructions on M1 to M7 overlap the pin shapes, as the
  kit's SRAM abstracts do. This has not been tried in a parent design.
- SRAM timing and power rest on typical-only views, so slack, power and IR
  drop through the macros are estimates.
- The DRC deck runs on a fifth of the die's windows, and markers in the 13
  rules that stock blocks also break are not judged. LVS traces metal only,
  with the SRAMs as black boxes.
- Sign-off's area figures read the bounding box, not the L, so its
  `utilisation_pct` (43.6%) is not the specification's figure. The floorplan
  check measures the L.
- The limits state no port driver or load. The configuration sets
  `BUFx2_ASAP7_75t_R` and 10 fF.
- The kit's technology LEF has no overlap layer, so a parent placer sees the
  abstract's bounding box as the footprint even though the notch carries no
  obstruction.
