# Rotorua-UDE

Rotorua-UDE is the unreliable-datagram (UD) queue engine of one 200 Gb/s port
of an 800 Gb/s RDMA NIC. It builds RoCEv2 UD headers for send work requests,
and it checks, replicates and delivers received UD packets into host receive
buffers, with completions on credits. It is one flat block, `rotorua_ude`, in
ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with 13 SRAM macros and an L-shaped
outline whose north-east notch belongs to the port's transport block.

![Floorplan of the routed block, routing hidden](runs/floorplan.png)

**Status: release 1.0.** Both revisions, the base and the functional ECO
(block-multicast-loopback), are signed off at 850 MHz in the fixed outline.
One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
`8e549ff` built both and gave SIGNOFF PASS at the release bars for each,
with the project's own checks passing on both final layouts
(`runs/signoff_release.rst`). The figures below come from that run. Release
1.0 is tagged `v1.0`. The commits after `8e549ff` up to the tag change
documents, the CI script and the export of `FLOW_HOME` to synthesis, which
the run's environment already set, so they change no built result.

## Targets and results

The ECO revision is the base layout with 39 cells added and one removed
(`runs/eco.rst`). Slack figures are sign-off's, at SS for setup and FF for
hold, with extracted parasitics and 5% OCV.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns), SS, 5% OCV, 35 ps uncertainty | setup slack +117.6 ps (func), +757.5 ps (shift) | +117.8 ps (func), +736.3 ps (shift) |
| Hold, FF and SS | >= 0 with 8 ps uncertainty | +5.8 ps at FF, +30.0 ps at SS | +5.8 ps at FF, +30.0 ps at SS |
| RX throughput | >= 990 beats per 1000 cycles | 1000 | 1000 |
| TX throughput | >= 990 beats per 1000 cycles | 1000 | 1000 |
| Address-handle hit | <= 7 cycles accept to first header beat | 5 (asserted on every hit) | 5 |
| Fixed outline | 250.614 x 224.1 um, `die_area_um2` <= 56,163 | 56,162.6 um2 | 56,162.6 um2 (frozen: outline, pins, pin order, clock tree, placement) |
| Starting utilization | 48% of the L core | 48.81% at global placement | as base |
| SLVT share | <= 28% of cells | 0% | 0% |
| Routing layers | M1 to M7 | M1 to M7, no router violation, no DRC marker in the judged rules | same |
| Static IR drop | <= 2.5% per rail, 3 mW per macro | 2.21% (estimate: typical-only macro views) | 2.21% |
| Power on the workload run | recorded | 98.05 mW (estimate, as above) | 98.05 mW |
| Cells | about 50,000 (bar 100,000) | 41,718 synthesized, 52,945 placed with taps, fill, scan, tree and repair | 52,983 placed |
| ECO disturbance | <= 200 cells added or moved | | 39 added, 0 moved (0 resized, 1 removed, 96 nets rerouted) |
| ECO equivalence | proved against the changed RTL | | equivalent (sign-off `equiv` and `rtl`, and `make equivalence-eco` in two steps) |
| Claim loop | recorded before and after each restructuring | +132.2 ps on sign-off's extraction (`doc/claim_loop.rst`) | +132.3 ps |
| Testbench | coverage and mutants | 12 runs, 99.8% of lines, 99.8% of branches, 29 of 30 and 18 of 20 mutants | same runs with the ECO's loopback checks, same figures |

## Using the repository

The block builds from a clean checkout with the installed tools. The tools
that each step needs, and their versions, are listed in
[tools/README.rst](tools/README.rst). The project's sign-off is the
installed `signoff` command, configured in `signoff/` with one configuration
for each revision.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, coverage and mutants, placement, equivalence of the placed netlist, the early sign-off run, the floorplan and abstract checks and their fault cases, and the ECO revision's testbench |
| `make synth` | Synthesis into `build/synth/` |
| `make place` | Floorplan, power grid, placement and scan into `build/flow/` |
| `make handoff` | The base revision: clock tree, routing, GDS, LEF, Liberty, netlist, SPEF and SDC in `build/flow/` |
| `make handoff-eco` | The ECO revision on the routed base database, with the same views in `build/eco/flow/` |
| `make signoff` | Both revisions from a clean checkout, both whole sign-off runs, equivalence of the ECO layout and the own checks on both final layouts (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make checks` | Scan shift through every chain, unknowns after reset, SLVT share, port traces against the freeze candidate and of the ECO revision against the base |
| `make closure-report` | Worst paths, electrical margins and the claim loop on a sign-off run's parasitics |
| `make picture` | The floorplan picture above |
| `make model` | The Murphi models of the buffer-claim protocol, outside CI (needs the Debian package `rumur`) |

`build/` may be a link to a folder elsewhere. Every result in it is rebuilt
from committed files. `make ci` took 1,006 s on a clean clone of commit
`922e43f` with an empty home folder and a bare environment, while a
sign-off run shared the machine.

## RTL freeze and the ECO

The RTL is frozen. The first freeze candidate is commit
`9c1ae694f62540b131596b230b3b201281468aa2`, and `make check-trace` runs every
testbench run on the current RTL and on that commit's RTL and fails at the
first cycle where a port differs. The outline is 250.614 x 224.1 um with the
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

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and the
  derivation of sizes and margins.
- `doc/interface.rst`: ports and registers, the outcome wherever requests
  meet on one resource, and the ECO's multicast loopback rule.
- `doc/claim_loop.rst`: the claim loop's closure note.
- `doc/design_review.rst`: faults found in the plan and the runs that cover them.
- `doc/integration.rst`: notes for chip integration, both revisions and the
  hand-off views.
- `runs/`: the table of runs and a record of each run that decided something.

## Closed and open

Closed: the specification, interface and review table; the Murphi models
of the claim protocol; the full-size RTL with ten replica contexts, frozen;
the testbench (twelve runs, 99.8% of lines and of branches, 29 of 30 and 18
of 20 mutants); synthesis, floorplan, power grid, scan (16 chains),
placement, clock tree, routing, GDS and hand-off views of both revisions,
with a LEF abstract that leaves the notch free; equivalence; crossings;
timing in both modes at SS, TT and FF; clocks; electrical limits; IR drop;
DRC and LVS as far as the kit allows; the functional ECO with its own
sign-off configuration, frozen table and disturbance goal; the claim loop
closure note and the timing closure record (`runs/closure_timing.rst`).
Both pending lists are empty, and nothing is open.

Weaknesses, listed and left alone:

- Three mutants survive that no port-level test grounded in the
  specification sees (`runs/mutants.rst`). Two of them are taken as
  equivalent by reading of the RTL, not by proof.
- The block does not check a work request's length. A request over the
  4 KB MTU is sent unchanged and not counted, and above 65,480 bytes its
  IPv4 length wraps (interface specification, Work requests). A check
  would need an RTL change.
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
  (through the ECO synthesis), because the direct proof ended undecided.
  Sign-off's own equivalence check compares it with the ECO synthesis.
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
