Release run 1.5: seven levels, with the 512-entry cache derivative
==================================================================

``make -j2 signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
``2553c02`` with an empty ``build/``, an empty home folder and a bare
environment. It built and signed off the seven levels at the release bars,
two at a time, each level's steps in turn and each level followed by the
project's own checks on its final layout: the compact derivative and the
base first, then the ECO revision, the 1 GHz grade, the low-power
revision, the 512-entry derivative and the grade's length-check revision as
the slots came free. The first six levels are built as in release 1.4
(``signoff_release_1_4.rst``). The 512-entry derivative:

- made its own copy of the sources with the ``ah512/`` patches, synthesized
  it, and built its floorplan in the released L, grid, placement with the
  spare cells, tree with the macro clock gates and the write data branches,
  route, GDS, views, clock figures and the macro clock pin, port register
  and gate enable reports;
- ran its sign-off, ``make ah512-equivalence-final`` (EQUIVALENT), the final
  stage report on sign-off's extraction, ``make check-trace-ah512`` and
  ``make check-macro-shift-ah512``, and the own checks on its final layout.

It took 12,910 s (215 minutes) and ended with exit code 0. For
its first 28 minutes a ``make ci`` on another clean clone ran beside it;
nothing else ran on the machine. All seven runs ended in SIGNOFF PASS at the release bars, with
empty pending lists, and the ``record`` check passed on each, so every
figure equals the recorded one. The final DEFs of all seven layouts are
byte for byte those of the working tree or of release 1.4 (``cmp``): the
six released levels equal release 1.4's, and the 512-entry derivative
equals the working tree's layout of its record run.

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
     - +117.6
     - +5.8
     - 2.21%
     - 98.05
     - 8,431.7
     - scan, four-state, SLVT, floorplan, abstract, traces and their
       fault cases: PASS
   * - ECO
     - +117.8
     - +5.8
     - 2.21%
     - 98.05
     - 8,436.7
     - ``make equivalence-eco`` EQUIVALENT, scan, four-state, SLVT,
       floorplan: PASS
   * - 1 GHz grade
     - +89.9
     - +5.8
     - 1.19%
     - 115.29
     - 8,487.0
     - EQUIVALENT, scan, four-state, SLVT, floorplan, spares: PASS
   * - Length check
     - +90.4
     - +5.8
     - 1.19%
     - 115.30
     - 8,487.0
     - digest, EQUIVALENT, trace, scan, four-state, SLVT, floorplan,
       spares: PASS
   * - Low power
     - +127.4
     - +6.8
     - 0.92%
     - 62.36
     - 7,868.1
     - EQUIVALENT, traces, enable counts, scan, four-state, SLVT,
       floorplan (utilization listed), spares: PASS
   * - Compact derivative
     - +49.0
     - +4.7
     - 1.10%
     - 62.77
     - 7,863.5
     - source copy, EQUIVALENT, scan, four-state, SLVT, floorplan,
       spares: PASS
   * - 512-entry derivative
     - +111.0
     - +4.2
     - 0.92%
     - 65.31
     - 8,062.3
     - EQUIVALENT, trace, macro shift, scan, four-state, SLVT, floorplan
       (53.36%, pins as released), spares: PASS

Power and IR drop rest on typical-only macro views and are estimates.

Sign-off's verdicts, from the run's log, in the order they ended:

.. code-block:: text

   SIGNOFF PASS rotorua_ude_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude_lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rotorua_ude_ah512: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rotorua_ude_1000_mtu: 31 passed; not applicable: antenna, rebuilt, levels
