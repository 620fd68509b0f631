RTL mends: replica verdict, short core reset, LENGTH of unknown groups
======================================================================

Three faults in the RTL that every level shares were mended in one pass,
and every level was laid out and signed off again. The testbench taken
from the lock at commit ``217daac`` carries a check for each fault in the
``drops`` and ``core_reset`` runs.

Faults and mends
----------------

A replica that claimed in the cycle after its packet's length verdict lost
the verdict. When the payload buffer holds back a packet's last write, it
sets the buffer's done flag a cycle after the verdict, and a replica pushed
into the writer in that cycle saw neither. Its completion never came and
every later one waited behind it, or it took the verdict of the next packet
in the same buffer, or, with more replicas than free contexts, the buffer
was never freed and ``rx_tready`` stayed low. The writer now keeps the
verdict's valid and slot for one more cycle, and a replica pushed then
takes the verdict from the buffer's error flag (``3d4829e``).

A core reset of under two ring cycles ran the last ring access to the core
again. The core half of the crossing left reset as soon as the core reset
ended, while the ring half cleared its request toggle only two ring edges
later, so the core half took the still-set toggle for a new request. With
one or two cycles the ring side could miss the reset altogether. The core
side now holds a core reset on a flop of its own until the ring side's
view of it comes back, and keeps its half of the crossing in reset until
that view has gone, so both halves leave a core reset from a common reset
state. A reset that comes before the view has gone is owed and raised after
it (``1629db4``, crossing entries in ``28f44ed``).

Unknown-group packets with a wrong stream length were counted under
UNKNOWN_GROUP and LENGTH, or under LENGTH alone. The RX parser counted
LENGTH for every packet that passed BAD_PACKET, and the replicator finished
an aborted multicast packet without a group lookup. The replicator now
looks up every multicast packet that passed BAD_PACKET and counts LENGTH
itself, for a multicast packet once its group is found (``b3ec3c5``).

Testbench before and after
--------------------------

Sign-off's ``bench`` on each level's copy of the sources, with the new
testbench (the compact derivative runs the low-power testbench byte for
byte):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Level
     - RTL of ``e36350c``
     - Mended RTL
   * - Base, ECO, 1 GHz grade, length check, low power, 512-entry
     - 14 of 16 runs pass; ``drops`` and ``core_reset`` fail on each
     - 16 of 16 runs pass on each
   * - Compact derivative
     - not run alone (the low-power testbench and sources)
     - 16 of 16 runs pass

On the base before the mends, ``drops`` reported LENGTH 24 for 21,
UNKNOWN_GROUP 16 for 17, two completions that never came and four with
status 1 for 0, and ``core_reset`` reported CONTROL.enable and the
producer index of QP 125 read back after core resets of 1 to 5 cycles.

Port traces
-----------

Against the first freeze candidate, 9 of the 12 runs still match in every
clk cycle. Three differ, each first at ``ring_out_data`` in a ring read,
and ``make check-trace-base`` now holds them to these cycles
(``tests/cases/trace_freeze_differences.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - First clk cycle
     - Why
   * - ``drops``
     - 12,523
     - The LENGTH counter reads 21 where the freeze candidate reads 24:
       unknown-group packets with a wrong stream length count as
       UNKNOWN_GROUP only.
   * - ``core_reset``
     - 10,510
     - STATUS reads 1 where the freeze candidate reads 0: a core reset of
       one cycle is now held until the ring side has seen it.
   * - ``send_limits``
     - 4,146
     - STATUS reads 1 where the freeze candidate reads 0, 13 cycles after
       a 40-cycle core reset ends: the held reset releases the ring side
       one clk cycle later, which is a ring cycle later in this phase of
       the clocks.

The requirement that the final RTL's trace match the freeze candidate's
cycle for cycle no longer holds for these three runs. Every other trace
compares mended RTL with mended RTL and matches: the ECO revision against
the base, the low-power revision against the ECO revision (12 runs and the
4 crossing testbench runs), the length check against the grade up to its
first long request, and the 512-entry derivative against the low-power
revision up to its first differing lookup.

Length-check revision
---------------------

The grade's new synthesis reads the state bits of the send context in the
header builder differently: drop's OA211 ``u_hdr_build._3284_`` reads both
inverted bits, and push's AND3 ``u_hdr_build._2226_`` reads both true bits
through an inverter each. ``flow/mtu_eco.tcl`` was generalized to find
both kinds of reader. The first form made push's input as a NOR in the
state bits' cluster, about 50 um off the path, and missed setup by 54.8 ps
at the slot count on the flow's extraction. The inverted length result is
now made by the compare's own cluster and runs straight to push's reader:
+18.4 ps on the flow's extraction and +44.6 ps at sign-off. The change uses
19 spare cells (17 in cluster 7, 2 in cluster 2) and adds, moves or resizes
none. The base-layer digest was written again from the rebuilt grade
(``90aa45a``). ``make mtu-equivalence-final`` proved the layout's netlist
equal to the revision's RTL.

Layout and sign-off
-------------------

Every level was built and signed off with ``make -j2 signoff
SIGNOFF_FLAGS=--record`` on a clean clone. The compact derivative, the base
and the grade passed on ``28f44ed``. The ECO revision then failed four
checks: the ECO's cone copy still named ``event_bits[13]``, which the
two-bit LENGTH event had turned into the discarded-fill event, so counter
12 never counted a loopback skip (``gatesim``, ``equiv``, ``rtl``), and two
other base cells were removed while the frozen table's tie cell exception
matched nothing (``frozen``). With the
copy on ``event_bits[14]`` (``3cfaf9d``, ``cd1ef2a``) it failed only
``electrical``: the new cells tap base register outputs far from their
drivers, and two pins reached 337 and 335 ps of transition at SS against
320 ps. The ECO stage now opens the tapped base nets that miss the limit
to buffering after its first repair (``9f203c0``): 7 nets, 22 buffers, 54
cells added in all. A first form that opened every tapped net added 185.

The 512-entry derivative passed sign-off on ``cd1ef2a`` but failed the
project's floorplan check on its final layout: ``u_ah_tag0`` faces west
towards the intake while the mean place of the cells on its nets lies
2.2 um east of its centre (0.3 um at placement), because its read data runs
to the tag compare in the entry channel. It is listed with a bound of
4.0 um and a fault case (``76b9a89``, ``ah512/pins_facing_listed.txt``).
The low-power revision and the length check passed on ``cd1ef2a``, the ECO
revision on ``9f203c0``. The figures were recorded in ``1a03448``.

Sign-off's figures (SS setup in ``func``, FF hold, record runs, equal to
release 1.6) and the claim loop on sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level
     - Setup (ps)
     - Hold (ps)
     - IR VDD
     - Power (mW)
     - Claim loop before (ps)
     - Claim loop after (ps)
   * - Base
     - +138.4
     - +4.1
     - 2.21%
     - 98.47
     - +132.2
     - +153.3
   * - ECO
     - +125.6
     - +4.1
     - 2.21%
     - 98.48
     - +132.3
     - +153.3
   * - 1 GHz grade
     - +89.7
     - +5.0
     - 1.24%
     - 114.94
     - +130.6
     - +96.8
   * - Length check
     - +44.6
     - +5.2
     - 1.24%
     - 114.95
     - +130.6
     - +96.8
   * - Low power
     - +75.3
     - +5.3
     - 0.92%
     - 62.51
     - +146.3
     - +91.1
   * - Compact derivative
     - +135.8
     - +1.3
     - 1.10%
     - 62.64
     - +99.6
     - +141.1
   * - 512-entry derivative
     - +81.8
     - +2.6
     - 0.92%
     - 65.17
     - +147.6
     - +138.9

The testbench figures are unchanged: 99.8% of lines and of branches on
every level, 29 of 30 and 18 of 20 mutants on the base, ECO, grade and
length check, 28 of 30 and 18 of 20 on the low-power revision and both
derivatives.

Not run
-------

- No run measures how late ERROR and STATUS[0] start for an owed core
  reset (one that comes within about three ring cycles after the last
  ended); the ``core_reset_twice`` run checks only that no access runs
  again and that the crossing serves the core afterwards.
- The placed pictures of the derivatives' floorplan records were not drawn
  again.
