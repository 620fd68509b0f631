Claim loop closure
==================

The claim loop is the one path in Rotorua-UDE that must close in a single
cycle with a memory at both ends. Back-to-back claims to one QP take
consecutive receive buffers, so the consumer index that a claim writes must
be the one the next claim reads. The unit (``ude_claim``) takes at most one
index operation per cycle (a claim, a doorbell, or a ring index read or
write) and runs it through three stages.

.. list-table:: Loop registers and memories
   :header-rows: 1
   :widths: 36 64

   * - Register or memory
     - Role in the loop
   * - ``u_idx_prod.u_macro``, ``u_idx_cons.u_macro`` (fakeregfile_64x64)
     - Producer and consumer indices, four QPs to a 64-bit word. The loop
       starts at their read data and ends at their write data.
   * - ``s1_*``
     - Operation, QP and value of the slot, with the word address sent to
       both register files
   * - ``s2_*``, ``s2_forward``
     - The operation whose word is being read, and whether the previous
       operation wrote the same word
   * - ``forward_producer``, ``forward_consumer``
     - The whole words written in the previous cycle, which a read of the
       same word takes instead of the register files' data

In the second stage the word comes from the register file or the forwarding
registers, each of the four lanes compares its producer and consumer index
and increments its consumer index in parallel, and the lane of the
operation is then merged into the word. The merged lane goes to the write
port under the lane's write mask, and the whole word to the forwarding
registers. The claim is answered from the same compare.

Place in the floorplan
----------------------

The loop sits in the region that the notch squeezes, south-west of the
notch's inner corner (167.076, 134.46 um). Both register files stand in one
column at x = 148.2 um, the producer file at y = 103.7 um and the consumer
file at y = 71.3 um, 8.4 um wide and 28 um tall each. The receive context
(``u_ctx_recv``, 16.7 x 84 um) stands 11 um to their west and the group
table (``u_mcast_group``, 33.3 x 46.8 um) 16 um to their east, with the send
context (``u_ctx_send``) north-west of the column under the north band. The
claim unit's 1,595 cells are centred at (147.3, 97.7 um), between the two
files, and the replicator's 192 cells at (166.7, 63.2 um), beside the group
table that feeds it. Every pin of the register files is on their west edge,
so the read data leaves and the write data arrives on the side that faces
the claim logic. The picture of the floorplan is ``runs/floorplan.png``.

Restructuring and slack
-----------------------

The loop's slack was measured at each step by ``flow/claim_loop.tcl`` on
the flow's own timing (ideal clocks, and wires estimated from placement
until routing), and on the routed layouts by ``flow/closure_report.tcl`` on
sign-off's extraction with propagated clocks. Setup slack is at the slow
corner in mode ``func``.

.. list-table::
   :header-rows: 1
   :widths: 64 20 16

   * - RTL and run
     - Timing
     - Slack (ps)
   * - Lane selected before the compare and the increment, synthesized
       netlist after sizing
     - synthesis
     - +0.9
   * - Compare and increment on all four lanes in parallel, the lane
       selected after them, synthesized netlist after sizing
     - synthesis
     - +116.7
   * - Same claim RTL, first placement (flow of ``a9da296``)
     - placement
     - +135.1
   * - Ten replica contexts, placement (``bf7a702``)
     - placement
     - +111.7
   * - Ten replica contexts, routed (``90f23c1``)
     - routed, ideal clocks
     - +142.1
   * - Base revision, routed (``90f23c1``)
     - sign-off's extraction
     - +126.0
   * - Base revision, scan enable tree held out of repair (``1f4fb14``)
     - sign-off's extraction
     - +132.2

The one restructuring moved the lane select behind the compare and the
increment. Selecting the lane first put a 4:1 mux of 16 bits ahead of a
16-bit compare and a 16-bit increment. With all four lanes computed at once,
the read data goes straight into the compares, and the select and merge
come last, where only one AND-OR level is left.

Worst path at sign-off
----------------------

On the base revision's layout of ``90f23c1``, the worst loop path starts at the producer
file's read clock and ends at the consumer file's write data. The file's
clock-to-output takes 240 ps (the typical view with the SRAMs' 10% derate),
the forwarding mux, lane compare and empty test 205 ps, the increment's
carry chain 353 ps, and the merge and the write-data gate 126 ps. The
consumer file's write setup is 50 ps. Its clock arrives 53 ps before the
producer file's, which costs the loop that much. The loop's margin of
126 ps was 30 ps more than the block's worst path (+96.6 ps, a counter in
the ring node). On the layout of ``1f4fb14`` the same path has +132.2 ps,
15 ps more than the block's worst (+117.6 ps, a port path), so the loop
does not set the block's speed.

Margin left
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Revision
     - Layout
     - Claim loop slack (ps)
   * - Base
     - ``1f4fb14``
     - +132.2
   * - ECO
     - ECO stage on the base of ``1f4fb14``
     - +132.3

The ECO adds no cell to the loop and moves none of its cells. Its new
cells sit in the ring node and the key check, and the 0.1 ps between the
two revisions comes from the extraction after the incremental route. With 132 ps left,
the loop still holds more margin than the block's worst path, and about 11%
of the period.

1 GHz speed grade
-----------------

At 1 GHz the loop loses the whole 176 ps by which the period shrinks. The
table follows it through the grade's changes (plan, section 1 GHz speed
grade). Setup slack at SS in mode ``func``, at 1.000 ns with the grade's
constraints. The flow's extraction uses the same rules as sign-off's, and
``flow/closure_report.tcl`` reads the layout with propagated clocks.

.. list-table::
   :header-rows: 1
   :widths: 56 24 20

   * - Layout and run
     - Timing
     - Slack (ps)
   * - Released base layout timed at 1.000 ns (``runs/g1000_measure.rst``)
     - sign-off's extraction
     - -43.7
   * - Grade, first layout: synthesis at 1.000 ns, repairs with LVT and
       SLVT, setup repair after global placement, both register files on
       one branch of the tree (flow of ``e948570``, ``runs/g1000_layout.rst``)
     - sign-off's extraction
     - +114.7
   * - Grade with the scan enable tree held in the placement repair, both
       files on one branch (flow of ``18f50cb``)
     - the flow's extraction
     - +108.3
   * - The same, the files hung as in the release (flow of ``81f0789``,
       the grade's final layout)
     - the flow's extraction
     - +125.5
   * - Grade, final layout (``runs/g1000_layout.rst``)
     - sign-off's extraction
     - +130.6

On the released layout at 1 GHz the loop started at the producer file's
read clock, ran through 13 RVT gates and ended at the consumer file's write
data, and the consumer file's clock arrived 52 ps before the producer's.
In the grade, repair put LVT and SLVT cells on the compare and increment
(the forwarding AND-OR, the lane compare's OR4 and the increment's AND
chain), and the worst loop path is now the consumer file's read data to
its own write data. The grade's tree, from its own placement, clocks the two
files within 1 ps of each other (247.6 and 248.6 ps at SS), so the early
capture is gone without a change to the tree. Hanging both files on one
branch was tried (``claim_loop_macros`` in ``flow/grade_1000.tcl``): it held
the clocks together by construction, but the repairs that followed came out
17 ps worse on the loop and 38 ps worse on the block's worst path, so the
grade leaves it off. No RTL change was needed, and the loop's structure is
the release's.

Length-check revision
=====================

The grade's metal-only ECO adds the work request length check on spare cells
(``runs/mtu_eco.rst``). It touches no cell, clock or wire of the claim unit:
the new nets start at the cache's job stage and end at the header builder.
The closure report on the revision's sign-off extraction gives the loop
+130.6 ps at SS in mode ``func`` (``make mtu-closure-report``), as in the
grade.

Low-power revision
==================

The low-power revision gates the index files' read and write clocks, and
the loop starts at the producer and consumer files' read clock, so a late
gated read clock would take its margin directly. Each file's gates stand
where the released tree put the file's buffer and drive like its 12x
buffer, and in the revision's layout the read clocks arrive 1.2 ps before
(producer) and 1.7 ps after (consumer) the mean register arrival at SS,
against 16.2 ps and 3.1 ps after it in the rebuilt base layout
(``runs/lp_layout.rst``). No claim unit register is in a gated bank. The
closure report on the revision's sign-off extraction gives the loop
+146.3 ps at SS in mode ``func`` (``make lp-closure-report``), against
+132.3 ps in the ECO revision, so no gate was left out for the loop.

Compact derivative
==================

The derivative has the low-power revision's RTL, so the loop's logic and
its gated index file clocks are unchanged. Its claim cluster sits north of
the midline on the east side, with the receive context facing the two
index files across an 11 um channel. The closure report on the
derivative's sign-off extraction gives the loop +99.6 ps at SS in mode
``func`` (``make rect-closure-report``), against +146.3 ps in the
low-power revision. The worst path runs from the forwarding register
``s2_forward`` to the consumer file's write data, whose last net carries two
hold buffers (73 ps) that a short path into the same pin needs for the
file's 50 ps input hold at FF, and the consumer's write clock arrives about
13 ps earlier than in the L. At global placement, with ideal
clocks, the loop reads +137.2 ps (low-power layout +125.1 ps), so the
cluster itself did not lengthen it (``runs/rect_floorplan.rst``,
``runs/rect_layout.rst``).

Derivative with a 512-entry cache
=================================

The derivative keeps the low-power revision's claim logic and gated index
file clocks, and moves the receive context down one macro grid step to
y = 54.0 um to make room for the wider cache band. The closure report on
its sign-off extraction gives the loop +147.6 ps at SS in mode ``func``
(``make ah512-closure-report``), against +146.3 ps in the low-power
revision, with no hold buffer on the worst path, which runs from the
producer file's read data to the consumer file's write data. At global
placement, with ideal clocks, the loop reads +162.8 ps (low-power layout
+125.1 ps), so the receive context's new place did not lengthen it
(``runs/ah512_floorplan.rst``, ``runs/ah512_layout.rst``).

After the RTL mends
===================

The three mends of release 1.6 change the writer, the replicator and the
ring node, and no register, gate or clock of the claim unit. Every level
was synthesized and laid out again, so the loop's cells and wires moved
with the new placements. The closure report on each level's sign-off
extraction (``make closure-report`` and the levels' own targets) gives,
at SS in mode ``func``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Before the mends (ps)
     - Release 1.6 (ps)
   * - Base
     - +132.2
     - +153.3
   * - ECO
     - +132.3
     - +153.3
   * - 1 GHz grade
     - +130.6
     - +96.8
   * - Length check
     - +130.6
     - +96.8
   * - Low power
     - +146.3
     - +91.1
   * - Compact derivative
     - +99.6
     - +141.1
   * - 512-entry cache derivative
     - +147.6
     - +138.9

The loop closes in one cycle on every level and keeps more margin than
the block's worst path on each, by 5 ps in the compact derivative (+135.8
ps), 7 ps in the grade (+89.7 ps) and 16 ps in the low-power revision
(+75.3 ps) at the least.
