First whole sign-off run
========================

The layout of commit ``bf7a702`` (ten replica contexts, 41,718 synthesized
cells, 52,834 placed cells with taps, fill, scan, clock tree and repair) was
built by ``make handoff`` and judged by one whole ``signoff run
signoff/rotorua_ude.toml``, which took 31 minutes. Every check that has a
real item to judge passed but three: mutants, gate-level simulation and the
record. The other failures in the run were rows of ``signoff/pending`` that
had nothing left under them, and those rows were removed.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 223 s
   OPEN  mutants      1 of 2 items passed, 1164 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   OPEN  gatesim      18 of 20 items passed, 856 s
           fail synth/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [1477] check: writes to read-only registers answered ERROR
   FAIL  ir           2 of 3 items passed, 1273 s
           note: static, with ideal supplies: VDD over its 23 pin shapes on M7; VSS over its 23 pin shapes on M7
   FAIL  drc          3 of 4 items passed, 1394 s
           note: the deck ran on 120 of the die's 598 windows; --seed draws others
   OPEN  record       0 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +96.6 / +236.9 / +300.4 ps
   * - Hold slack, func, SS / TT / FF
     - +26.0 / +14.3 / +5.9 ps
   * - Setup slack, shift, SS
     - +784.5 ps
   * - Clock skew, latency at SS, pin slew at TT
     - 29.6 ps, 264.4 ps, 29.7 ps
   * - Port register skew
     - 16.2 ps
   * - Static IR drop
     - 2.21% (15.5 mV)
   * - Power on the workload run
     - 98.0 mW, 75.2 mW of it in the macros
   * - Router violations, DRC markers judged
     - 0, 0
   * - Line and branch coverage
     - 99.6%, 98.9%
   * - Control mutants
     - 80% (16 of 20)

The two open function items have one cause each. The ring run expects
context and group words that it never wrote to read as zero, but the
gate-level runs start every macro with random contents, so the run fails
there while it passes on the RTL. The five mutants that survive in the main
draw sit where no run looks yet: bit 6 of the send-context address, the
enable of one payload macro in shift, keep bit 30 of a last beat, one
counter event, and the tie between an expired doorbell and an expired ring
operation in the claim arbiter. Each needs a directed check in the
testbench.

Not judged here: the DRC deck ran on a fifth of the die's windows, and the
57,471 markers in the 13 rules that stock blocks also break were not
counted. LVS traced metal and vias only, with the SRAMs as black boxes.
Power and IR drop rest on the macros' typical views and the 3 mW each that
the specification assumes, so both are estimates.
