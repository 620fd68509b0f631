# Rotorua-UDE

Rotorua-UDE is the unreliable-datagram (UD) queue engine of one 200 Gb/s port
of an 800 Gb/s RDMA NIC. It builds RoCEv2 UD headers for send work requests,
and it checks, replicates and delivers received UD packets into host receive
buffers, with completions on credits. It is one flat block, `rotorua_ude`, in
ASAP7 at 850 MHz (SS, 0.63 V, 100 C), with 13 SRAM macros and an L-shaped
outline whose north-east notch belongs to the port's transport block.

![Placed and routed layout](runs/layout.png)

**Status: base revision signed off.** One whole sign-off run on the layout and
testbench of commit `90f23c1` gave SIGNOFF PASS (run record
`runs/signoff_final.rst`; the figures below come from it), and the project's
own checks pass on the routed netlist. The RTL is frozen at commit `9c1ae69`,
the first freeze candidate. The functional ECO is not started, so the work
as a whole is not complete.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns), SS, 5% OCV, 35 ps uncertainty | setup slack +96.6 ps (func), +784.5 ps (shift) | sign-off, `90f23c1` |
| Hold, FF and SS | >= 0 with 8 ps uncertainty | +5.9 ps at FF, +26.0 ps at SS | sign-off, `90f23c1` |
| RX throughput | >= 990 beats per 1000 cycles | 1000 | testbench run `test=workload` |
| TX throughput | >= 990 beats per 1000 cycles | 1000 | testbench run `test=workload` |
| Address-handle hit | <= 7 cycles accept to first header beat | 5 (asserted on every hit) | testbench run `test=cache` |
| Starting utilization | 48% of the L core | 48.81% at global placement | floorplan check, `90f23c1` |
| SLVT share | <= 28% of cells | 0% | synthesis cell report and SLVT check |
| Routing layers | M1 to M7 | M1 to M7, no router violation, no DRC marker in the judged rules | sign-off, `90f23c1` |
| Static IR drop | <= 2.5% per rail, 3 mW per macro | 2.21% (estimate: typical-only macro views) | sign-off, `90f23c1` |
| Cells | about 50,000 (bar 100,000) | 41,718 synthesized, 52,834 placed with taps, fill, scan, tree and repair | synthesis and sign-off, `90f23c1` |
| Functional ECO | signed off | not started | |

## Using the repository

The block builds from a clean checkout with the installed tools. The tools
that each step needs, and their versions, are listed in
[tools/README.rst](tools/README.rst); the project's sign-off is the
installed `signoff` command, configured in `signoff/`.

| Command | What it does |
|---|---|
| `make ci` | The test command: testbench, mutants, placement, equivalence of the placed netlist, the early sign-off run and the floorplan and scan check |
| `make synth` | Synthesis into `build/synth/` |
| `make place` | Floorplan, power grid, placement and scan into `build/flow/` |
| `make handoff` | Clock tree, routing, GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make signoff` | Everything from a clean checkout to GDS, the whole sign-off run and the project's own checks |
| `make checks` | Scan shift through every chain, unknowns after reset, SLVT share, trace comparison |
| `make model` | The Murphi models of the buffer-claim protocol, outside CI (needs the Debian package `rumur`) |

`build/` may be a link to a folder elsewhere; every result in it is rebuilt
from committed files.

## RTL freeze

The RTL is frozen. The first freeze candidate is commit
`9c1ae694f62540b131596b230b3b201281468aa2`. `make check-trace` runs every
testbench run on the current RTL and on that commit's RTL, records every port
of the design at each clock edge, and fails at the first cycle where the two
traces differ. From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, and its record gives the claim loop's
slack before and after (`runs/README.rst`). The outline that 48%
utilization gave is 250.614 x 224.1 um with the notch from x = 167.076 um
and y = 134.46 um to the north-east corner, a die of 56,162.6 um2 and an L
core of 48,674.3 um2 (flow of commit `a9da296`).

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and the
  derivation of sizes and margins.
- `doc/interface.rst`: ports and registers, and the outcome wherever
  requests meet on one resource.
- `doc/design_review.rst`: faults found in the plan and the runs that cover them.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

Closed in this revision: the specification, interface and review table;
the Murphi models of the claim protocol; the full-size RTL with ten replica
contexts; the testbench (ten runs, 99.6% of lines and 98.9% of branches,
28 of 30 and 17 of 20 mutants); synthesis, floorplan, power grid, scan (16
chains), placement, clock tree, routing, GDS and hand-off views;
equivalence; crossings; timing in both modes at SS, TT and FF; clocks;
electrical limits; IR drop; DRC and LVS as far as the kit allows. The
pending list is empty.

Not done: the functional ECO (block-multicast-loopback) and the second
sign-off configuration that it needs.

Weaknesses, listed and left alone:

- Five mutants survive that no port-level test grounded in the
  specification sees (`runs/mutants.rst`); two of them are taken as
  equivalent by reading of the RTL, not by proof.
- SRAM timing and power rest on typical-only views, so slack, power and IR
  drop through the macros are estimates.
- The DRC deck runs on a fifth of the die's windows, and markers in the 13
  rules that stock blocks also break are not judged. LVS traces metal only,
  with the SRAMs as black boxes.
- The LEF abstract covers the notch with obstructions, so a parent that
  places the transport block there needs an abstract without them.
- Sign-off's area figures read the bounding box, not the L, so its
  `utilisation_pct` (43.6%) is not the specification's figure; the floorplan
  check measures the L.
- The limits state no port driver or load; the configuration sets
  `BUFx2_ASAP7_75t_R` and 10 fF.
