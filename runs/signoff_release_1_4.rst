Release run 1.4: six levels, with the compact derivative
========================================================

``make -j2 signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
``6d6d372`` with an empty ``build/``, an empty home folder and a bare
environment. It built and signed off the six levels at the release bars,
two at a time, each level's steps in turn and each level followed by the
project's own checks on its final layout: the derivative and the base
first, then the ECO revision, the 1 GHz grade, the low-power revision and
the grade's length-check revision as the slots came free. The first five
levels are built as in release 1.3 (``signoff_release_1_3.rst``). The
derivative:

- made its own copy of the sources and held it to the low-power revision's
  (``make check-rect-source``, PASS; its planted difference in
  ``rtl/ude_claim.v`` failed as expected), synthesized it, and built its
  rectangle's floorplan, grid, placement with the spare cells, tree with
  the macro clock gates, route, GDS, views, clock figures and the macro
  clock pin, port register and gate enable reports;
- ran its sign-off, ``make rect-equivalence-final`` (EQUIVALENT), the final
  stage report on sign-off's extraction, and the own checks on its final
  layout.

It took 8,738 s (146 minutes) and ended with exit code 0; nothing else ran
on the machine. All six runs ended in SIGNOFF PASS at the release bars, with
empty pending lists, and the ``record`` check passed on each (29, 30, 29,
29, 29 and 29 items), so every figure equals the recorded one: base, ECO
and grade as in release 1.1, the length-check revision as in release 1.2,
the low-power revision as in release 1.3, and the derivative as for its
record run on the tree of ``d6ec7a1`` (``rect_layout.rst``). The final DEFs
of the base, ECO, grade, low-power and derivative layouts are byte for byte
the ones built in the working tree (``cmp``); the length-check layout was
not built in the working tree this time and was not compared.

Two earlier attempts were stopped. The first, ``make -j4`` on a fresh clone
of ``feedb36``, signed off the base and the derivative (SIGNOFF PASS at the
release bars, 29 checks each, ``record`` passing), but with three sign-off
runs side by side the machine ran out of its 47 GB and the kernel killed
the ECO and low-power sign-offs; ``make signoff`` has been run with ``-j2``
since. The second, ``make -j2`` on ``835ce5b``, was stopped when the rebuilt
grade layout differed from the released one: the global route stage's port
buffer rule, in its first form, buffered two ``scan_in`` ports behind their
inverters, which would have failed the length-check revision's base-layer
digest. The rule counts an inverter as a buffer since ``d6ec7a1``, and in
this run the digest check passed (169,759 instances, 340 buckets equal to
release 1.1).

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Check
     - Base
     - ECO
     - 1 GHz grade
     - Length check
     - Low power
     - Derivative
   * - Scan shift through all 16 chains (12,515 flops)
     - PASS; three fault cases failed as expected
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS
   * - No control output unknown after reset
     - RTL PASS, netlist PASS; fault case failed as expected
     - netlist PASS
     - netlist PASS
     - netlist PASS
     - netlist PASS
     - netlist PASS
   * - SLVT share, at most 28%
     - 0.00%; fault case failed as expected
     - 0.00%
     - 2.20%
     - 2.20%
     - 0.00%
     - 0.00%
   * - Floorplan and scan check on the routed layout
     - passed (48.81%)
     - passed (48.81%)
     - passed (48.78%)
     - passed (48.78%)
     - passed, utilization listed (46.92%)
     - passed (59.94%, band 60% +/- 1%)
   * - LEF abstract
     - PASS (L outline)
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS (rectangle)
   * - Equivalence of the layout's netlist with its RTL
     - (sign-off ``equiv`` and ``rtl``)
     - ``make equivalence-eco``, EQUIVALENT in both steps
     - ``make grade-equivalence-final``, EQUIVALENT
     - ``make mtu-equivalence-final``, EQUIVALENT
     - ``make lp-equivalence-final``, EQUIVALENT
     - ``make rect-equivalence-final``, EQUIVALENT
   * - Spare cells and the check's fault case
     - not applicable
     - not applicable
     - 288 tied; the case failed as expected
     - 17 used, 271 tied; the case failed as expected
     - 288 tied; the case failed as expected
     - 288 tied; the case failed as expected
   * - Port traces, macro enable counts and fault cases
     - traces PASS against the freeze candidate and of the ECO against
       the base; both fault cases failed as expected
     - (run with the base)
     - (RTL is the ECO's)
     - PASS against the grade's RTL up to each run's first request above
       4,096 bytes; base-layer digest PASS and its case failed as expected
     - traces PASS against the ECO revision's RTL (12 runs, and 4 of the
       crossing testbench); enable counts PASS in 12 runs, both fault
       cases failed as expected
     - source copy PASS; its case failed as expected (the testbench is the
       low-power revision's)

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - Base
     - ECO
     - 1 GHz grade
     - Length check
     - Low power
     - Derivative
   * - Clock period (ns)
     - 1.176
     - 1.176
     - 1.000
     - 1.000
     - 1.176
     - 1.176
   * - Die area (um2)
     - 56,162.6
     - 56,162.6
     - 56,162.6
     - 56,162.6
     - 56,162.6
     - 38,054.2 (goal at most 38,100)
   * - Setup slack, SS, ``func`` (ps)
     - +117.6
     - +117.8
     - +89.9
     - +90.4
     - +127.4
     - +49.0
   * - Hold slack, FF (ps)
     - +5.8
     - +5.8
     - +5.8
     - +5.8
     - +6.8
     - +4.7
   * - Power on the workload (mW)
     - 98.05
     - 98.05
     - 115.29
     - 115.30
     - 62.36 (goal at most 78.0)
     - 62.77 (goal at most 78.0)
   * - Static IR drop, worst rail
     - 2.21%
     - 2.21%
     - 1.19%
     - 1.19%
     - 0.92%
     - 1.10%
   * - Synthesized cells
     - 41,718
     - 40,898 (ECO synthesis)
     - 41,059
     - 41,067 (sign-off's reference)
     - 32,679
     - 32,679
   * - Placed cells
     - 52,945
     - 52,983
     - 53,209
     - 53,209
     - 47,503
     - 47,300
   * - Cell area, sign-off (um2)
     - 8,431.7
     - 8,436.7
     - 8,487.0
     - 8,487.0
     - 7,868.1
     - 7,863.5

Power and IR drop rest on typical-only macro views and are estimates.

Sign-off's verdicts, from the run's log, in the order they ended:

.. code-block:: text

   SIGNOFF PASS rotorua_ude_rect: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rotorua_ude_lp: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rotorua_ude_1000_mtu: 31 passed; not applicable: antenna, rebuilt, levels
