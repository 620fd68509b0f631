Release run 1.6: seven levels with the RTL mends
================================================

``make -j2 signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
``1a03448`` with an empty ``build/``. It built and signed off the seven
levels at the release bars, two at a time, each level's steps in turn and
each level followed by the project's own checks on its final layout. The
RTL of every level carries the three mends of ``rtl_mends.rst``, the ECO
revision is the ECO stage on the new base, and the length-check revision
the metal-only change on the new grade, held first to the base-layer
digest written from it.

It took 5,065 s (84 minutes) and ended with exit code 0. Nothing
else ran on the machine except light scripts on another clone (closure
reports and power at three corners of the record runs' layouts, in its first ten minutes).
All seven runs ended in SIGNOFF PASS at the release bars, with empty
pending lists, and the ``record`` check passed on each, so every figure
equals the one that the record runs wrote. The final DEFs equal those of
the record runs byte for byte (sha256, first 16 digits):

.. code-block:: text

   sha256 (first 16 digits)  bytes       final DEF
   e4ccc4a7d61f061e          77,211,022  build/flow/6_final.def            base
   dc8badb8e6ab8cee          77,346,457  build/eco/flow/6_final.def        ECO
   b763741da6145b84          77,067,493  build/g1000/flow/6_final.def      1 GHz grade
   40614b6542167a44          77,166,496  build/g1000_mtu/flow/6_final.def  length check
   73716b7f208225ca          69,105,296  build/lp/flow/6_final.def         low power
   4518ad157a06e4a3          65,375,357  build/rect/flow/6_final.def       compact derivative
   83efbb1df37a415a          67,839,307  build/ah512/flow/6_final.def      512-entry derivative

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 12 12 22

   * - Level
     - Setup SS ``func`` (ps)
     - Hold FF (ps)
     - IR drop, worst rail
     - Power (mW)
     - Cell area (um2)
     - Own checks on the final layout
   * - Base
     - +138.4
     - +4.1
     - 2.21%
     - 98.47
     - 8,469.1
     - scan, four-state, SLVT, floorplan, abstract, traces (with the three
       listed differences) and their fault cases: PASS
   * - ECO
     - +125.6
     - +4.1
     - 2.21%
     - 98.48
     - 8,475.4
     - ``make equivalence-eco`` EQUIVALENT, scan, four-state, SLVT,
       floorplan: PASS
   * - 1 GHz grade
     - +89.7
     - +5.0
     - 1.24%
     - 114.94
     - 8,463.5
     - EQUIVALENT, scan, four-state, SLVT, floorplan, spares: PASS
   * - Length check
     - +44.6
     - +5.2
     - 1.24%
     - 114.95
     - 8,463.5
     - digest, EQUIVALENT, trace, scan, four-state, SLVT, floorplan,
       spares: PASS
   * - Low power
     - +75.3
     - +5.3
     - 0.92%
     - 62.51
     - 7,913.0
     - EQUIVALENT, traces, enable counts, scan, four-state, SLVT,
       floorplan (utilization listed), spares: PASS
   * - Compact derivative
     - +135.8
     - +1.3
     - 1.10%
     - 62.64
     - 7,889.5
     - source copy, EQUIVALENT, scan, four-state, SLVT, floorplan,
       abstract, spares: PASS
   * - 512-entry derivative
     - +81.8
     - +2.6
     - 0.92%
     - 65.17
     - 7,881.4
     - EQUIVALENT, trace, macro shift, scan, four-state, SLVT, floorplan
       (first tag listed), spares: PASS

Lines from the run's log:

.. code-block:: text

   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS rotorua_ude_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude_lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rotorua_ude_1000_mtu: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rotorua_ude_ah512: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF PASS rotorua_ude_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   trace_compare: PASS, 9 runs match at every port in every clk cycle, and 3 differ first exactly as listed in tests/cases/trace_freeze_differences.tsv

Not run here: ``make ci`` (timed alone afterwards, README), the Murphi
models (``make model``, outside CI), and the buffer free probe
(``make check-buffer-free``, outside CI).
