====================
Design review
====================

The plan was reviewed by readers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and
recomputed its budgets. The outline from 48% utilization, the macro area and
its fit in the regions, the west-edge pin count, the claim loop, the
address-handle hit stages, the IR drop through the M7 supply pins and the
SLVT share all closed. The first seven faults below came from that review and
the last six from a second reading of the corrected plan. Each is fixed in
the plan and the interface specification. The last column names the model
or testbench run that checks the fix. Both models pass, and every named run
passes on the RTL and on the routed netlist (the whole sign-off of commit
``90f23c1``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Alternating 4 KB and 256 B packets with two one-packet buffers
       written and read store-and-forward. The third packet waits for
       buffer 0 until the writer finishes the first, which gives about 540
       RX beats per 1,000 cycles (about 770 for the random workload).
     - high
     - Beat j goes to the even or odd macro of its buffer. The first replica
       streams through a few beats behind RX and reads the macro RX is not
       writing. ``rx_tuser`` is valid from the first beat.
     - ``test=workload`` (``rx_beats_per_kcycle`` at least 990),
       ``test=alternating`` with its own figure
   * - 2
     - Four QPs share an index word. A doorbell for QP 5 writes word 1 while
       a claim for QP 4 reads it, and QP 4's producer index comes back
       corrupted. Back-to-back claims to QPs 4 and 5 collide the same way in
       the consumer file.
     - high
     - Forwarding carries whole words by word address, and one index
       operation takes the loop per cycle. A doorbell or ring index
       operation waits while a claim has the slot.
     - Claim pipeline model, ``test=claims`` (back-to-back claims to
       QPs 4 to 7 with doorbells to neighbour lanes in the same cycles)
   * - 3
     - Two unicast packets to a QP with an empty receive queue hold both
       buffers for good and ``rx_tready`` stays low. Key failures, bad
       packets, unknown groups and a skipped last replica do the same.
     - high
     - A buffer is freed when the replica list is finished and the writer
       has read the last beat of every claimed replica, and right after the
       last RX beat when none claimed.
     - ``test=drops`` (each drop reason three times in a row, then a good
       packet that must be delivered)
   * - 4
     - A full MGID and 16 QP slots fill the group entry and leave no count,
       so a group with 3 attached QPs replicates 16 times.
     - medium
     - The entry holds the IPv4 group address, a 5-bit count and 16 slots
       (165 bits).
     - ``test=multicast`` (groups of 0, 3 and 16 QPs and a hash collision)
   * - 5
     - Issuing a replica only when the writer is idle costs at least 3
       cycles per replica. A 256 B multicast to 16 QPs takes 208 cycles
       instead of 160, and unicast caps near 959 beats per 1,000 cycles.
     - medium
     - A free replica context counts as an idle output. One replica is
       issued per cycle while contexts are free, reserved at issue.
     - ``test=multicast`` (write-port cycles of a 16-QP multicast against
       N x (B + 2) plus a fixed latency)
   * - 6
     - With ``rst_n`` low a ring write to QP 7's context is taken and then
       lost, or applied later in no stated order. With only ``ring_rst_n``
       low, the crossing sees a toggle change and clears QP 0's context.
     - high
     - Each domain receives the other's reset. Both halves of the crossing
       are reset while either reset is asserted, and core accesses are
       answered ERROR while the core is in reset. A core reset is held
       until the ring side's view of it comes back, and the core half stays
       in reset until that view has gone, so both halves see a core reset
       of any width and leave it from a common reset state.
     - ``test=core_reset``, ``test=ring_reset`` (each reset alone in
       mid-traffic, ring accesses during it and in the first cycle after
       it, no context changed unasked, core resets of 1 to 8 cycles after
       a CONTROL write and after an index write)
   * - 7
     - Fills matched by order. A fill request completes, the core is reset,
       and the next miss on another handle takes the old fill, so every
       later header carries the wrong address.
     - high
     - The fill carries its handle, and a fill that does not match the
       outstanding miss is discarded.
     - ``test=cache`` (core reset between a fill request and its fill,
       then a miss on another handle)
   * - 8
     - A 16-QP group with empty queues and back-to-back 10-beat packets
       gives a claim every cycle, so a doorbell never gets the read slot
       on the producer indices and the queues stay empty.
     - high
     - A doorbell or ring index operation that has waited 4 cycles takes the
       next slot and holds the replicator for one cycle. A doorbell always
       reads before it writes.
     - Claim pipeline model, ``test=claims`` (16-QP group with empty
       queues and back-to-back 10-beat packets, doorbells waiting)
   * - 9
     - After a core reset in the middle of a packet, RX takes the next
       payload beat as a header and can deliver payload bytes as a packet.
     - high
     - Start-of-packet bits ``rx_tuser[2]`` and ``tx_tuser[0]``. RX discards
       beats until a start, and a start in the middle of a packet ends that
       packet with a length error.
     - ``test=core_reset`` (core reset during a packet whose payload holds
       a valid header), ``test=drops`` (a start beat in the middle of a
       packet)
   * - 10
     - A handle number reused for a new destination keeps hitting its old
       entry, so headers go to the old address.
     - high
     - Ring command ``AH_INVALIDATE`` (one handle or all), which completes
       only when no older lookup or outstanding fill can use or reinstall
       the old entry. The driver must issue it before it reuses a handle.
     - ``test=cache`` (invalidate with a hit in the pipeline and
       with a miss outstanding on the same index, then reuse)
   * - 11
     - A core reset zeroes the block's credit counter while the completion
       engine still counts those credits as granted, so its free slots are
       lost.
     - high
     - Output ``cq_active``, low during core reset. The engine cancels
       unspent credits while it is low and grants its free slots after it
       rises. The block's counter resets to 0.
     - ``test=core_reset`` (core reset with credits granted and unspent)
   * - 12
     - A length error ended only the first replica, so later replicas that
       had claimed a buffer completed with status 0 and a short payload.
     - high
     - Every replica that claimed a buffer completes with an error status.
       Replicas not yet issued are skipped without a claim.
     - ``test=drops`` (length error on a multicast packet to several QPs,
       short and long)
   * - 13
     - A fill requested before a core reset answers a new miss on the same
       handle after it, with data that may predate a change.
     - medium
     - After a core reset ``wr_ready`` stays low and every fill is discarded
       until ``CONTROL.enable`` is set. The driver sets it only after the
       fill source reports that earlier requests have drained.
     - ``test=cache`` (fill requested before a core reset and delivered
       before ``CONTROL.enable`` is set, then a miss on the same handle)

Review of the 1 GHz speed grade
===============================

The plan's section on the 1 GHz speed grade and its limits were read by one
reader hunting faults against budgets and limits. The port budget shares,
the crossing bound of one ``clk`` period, scan shift, hold (the period does
not enter it), the SLVT limit and the claim loop (about 44 to 62 ps short at
1.0 ns on the released layout, which SLVT on the loop and an even clock at
its two register files cover) were recomputed and closed. Three faults were
found, each fixed in the plan, and each names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 14
     - Static IR drop at 1 GHz has no margin, and 3 mW for each macro
       understates a macro accessed every cycle. Switching power scales by
       1,176 / 1,000, so 2.21% becomes 2.44% on the released grid; with
       3.53 mW for each macro about 2.60%, over 2.5%.
     - high
     - The limits take 3.53 mW for each macro. The grade's grid gets more
       strap density where the released IR map peaks, and power spent on
       SLVT and upsizing counts against it.
     - Sign-off's ``ir`` and ``power`` on the released layout at 1 GHz
       (``runs/g1000_measure.rst``, 2.60%, peak at the index register
       files) and on the grade's layouts (``runs/g1000_layout.rst``, with
       the IR map of the first grade layout)
   * - 15
     - The fixed outline leaves about 93 um2 for a larger netlist. The
       floorplan check holds 48% +/- 1% at global placement, where the
       release stands at 48.81% (7,983 um2 of cells and taps). A synthesis
       that grows cell area by more than 1.2%, or a new pipeline stage of
       more than about 260 bits, fails in the same outline.
     - high
     - The plan budgets 8,076 um2 of cells and taps at global placement,
       and speed comes first from threshold-voltage swaps and sizing after
       global placement.
     - The floorplan check on the grade's placed and routed layouts, with
       the grade's area at global placement in the runs table
       (``runs/g1000_layout.rst``, ``runs/README.rst``)
   * - 16
     - The plan said a port path loses half of the period change. Stream
       ports lose 106 ps (706 to 600 ps inside the block), ``cq_`` 97 ps,
       ``wr_`` 88 ps and ``dma_`` 81 ps, so a stream path at the released
       worst slack keeps +12 ps, not +30 ps.
     - low
     - Losses stated for each port group; stream and completion port paths
       watched with ``wr_`` and ``fill_``.
     - The grade's first timing run on the released layout, with its
       failing endpoints by class (``runs/g1000_measure.rst``)

Review of the metal-only ECO (work request length check)
========================================================

The plan's section on the length check was read against the interface
specification, the header builder and cache RTL, the spare set and the
grade's timing record by one reader hunting faults at limits, errors and
mode changes and against the budgets. The test itself (65,480 bytes give an
IPv4 total length of 65,532, 65,481 give 0), the gate count, the 16 spare
flops against a 32-bit counter, the length register holding while
``job_valid`` is high, the reuse of the present drop path for misses, QPs
not in RTS, ``AH_INVALIDATE``, resets and counter saturation, the three
credits and the frozen table were recomputed and closed. Five faults were
found, each fixed in the plan, and each names the test or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 17
     - The directed lengths never set bits 15 to 13 alone. Every
       over-length case had bit 12 and a low bit set, so an RTL that ANDs
       the high bits with the OR of bits 11 to 0 passes them, and
       equivalence then proves the netlist against that wrong RTL.
     - medium
     - The directed lengths add 8,192, 12,288, 16,384, 32,768, 61,440 and
       4,096 + 2^k for k = 0 to 11.
     - The send_limits run of ``mtu/tb.patch``; the planted faults
       ``length_check_high_bits_anded``, ``length_check_at_4096`` and
       ``length_check_above_4097`` fail the bench in sign-off's ``faults``
       check (``runs/mtu_eco.rst``)
   * - 18
     - The frozen table compares the ECO with the grade as rebuilt in the
       same run, not as released, so a rebuild that moves one cell still
       passes while the new metal no longer fits the released base masks.
     - medium
     - A committed digest of the released grade's base layers (name,
       master, orientation, place and status of every instance, fill and
       spares included) is compared with the rebuilt grade before the ECO
       stage, which stops on a difference.
     - ``scripts/base_digest.py`` in the ECO stage and
       ``make check-base-digest``; its fault cases move, remove and change
       cells (``make check-base-digest-fault`` in CI, and one spare moved by
       a site on the rebuilt layout in ``make signoff``)
   * - 19
     - No spare cluster is near either end of the new path. Every cluster
       stands at y = 133.4 um or below, 20 to 110 um from the header
       builder and the job stage, and the length registers are x1 flops
       that must drive their branches with no buffer.
     - medium
     - The compare goes in the cluster nearest the length registers, its
       result leaves on an x2 cell, and the branches are added on M1 to M4
       without rerouting the tapped nets' wiring.
     - The first run on the grade's layout (``runs/mtu_survey.rst``) and
       the ECO run's slack and transition on the new nets
       (``runs/mtu_eco.rst``)
   * - 20
     - Push and drop are separate terms, and drop is a register. Gating
       only the slot clock gates' enables leaves a long request neither
       sent nor counted and keeps its credit, and after three of them
       ``wr_ready`` stays low until a core reset.
     - low
     - Both cones traced in the grade's netlist; the change clears push and
       sets the ``job_dropped`` register's input.
     - Equivalence of the final netlist with the new RTL (sign-off's
       ``equiv`` and ``rtl``, ``make mtu-equivalence-final``), the directed
       check of three long requests followed by a sent one, and the planted
       fault ``length_check_push_cleared_only``
   * - 21
     - The ``wr_ready`` check for back-to-back long requests had nothing to
       compare with, because the trace stops at the first long request and
       the reference model does not predict ``wr_ready``.
     - low
     - The interface specification states the accept rate and when a
       dropped request's credit returns; the check holds those figures, and
       a 4,096-byte request after four long ones is sent. The traffic goes at
       the end of its run.
     - The full-rate check at the end of the send_limits run of
       ``mtu/tb.patch``


Review of the low-power revision
================================

The plan's section on the low-power revision and its limits were read
against the specification, the released RTL, the macro models, the
testbench's workload, the Liberty files and the records by one reader
hunting faults at limits, errors and mode changes and against the budgets.
The macro clock power (2.29 mW a pin, 15 pins), the saving from the
workload's enable rates, the closing of the 78.0 mW goal, the limits'
comment and the index files' read enable were recomputed and closed. Four
faults were found, each fixed in the plan, and each names the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 22
     - A gate's reset term taken from the domain's reset misses the
       crossing's own resets. ``request_toggle`` resets on ``ring_reset``
       or ``core_reset_in_ring``, so after a ring write and a core reset
       alone a bank enabled on its load condition or ``ring_reset`` keeps
       1 and the core replays the held write; the mirror case with
       ``ack_toggle`` answers the first access after a ring reset with old
       data.
     - high
     - Each gate's enable carries its registers' own reset terms. The
       crossing's toggle, acknowledge and taken flops and every
       synchronizer stay ungated, and no bank of the revision has a reset.
     - The port trace of every run against the ECO revision
       (``make check-trace-lp``, core_reset and ring_reset with accesses
       in flight), the directed crossing runs (``make
       check-trace-lp-crossing``), and the planted faults
       ``ring_request_toggle_on_domain_reset``,
       ``core_ack_toggle_on_domain_reset`` and
       ``core_request_taken_on_domain_reset``
   * - 23
     - An x1 clock gate cannot drive a macro clock pin: into 23 to 25 fF it
       gives 203 ps of transition at TT and 329 ps at SS against the
       macro's 227 ps, 171 ps late, which would take the claim loop's
       margin and hold at FF on the macro inputs.
     - high
     - Each macro gate stands where the released tree put the macro's
       buffer, as an ``ICGx8DC`` cell with the drive of a 12x clock buffer;
       the tree script finds the gated pins by query.
     - Each macro clock pin's driver, arrival, transition and worst input
       hold at SS and FF, the claim loop's slack and hold at FF, in the
       layout record (``runs/lp_layout.rst``, ``make lp-layout-clock-pins``)
   * - 24
     - An enable wider than a register's own load condition corrupts it
       once its multiplexer is gone: the cache's job stage banked on
       ``lookup_wait | fill_match`` takes the next request's fields when a
       fill arrives, and a reset term on unreset registers changes
       ``fill_req_ah`` during reset.
     - high
     - A register loses its multiplexer only where its bank's enable is its
       own load condition; banks are split by load condition and by reset;
       no reset term goes on an unreset bank. The job stage stays as it
       was.
     - The port trace of every run; the planted faults
       ``cache_job_stage_wide_enable`` (caught by the testbench) and
       ``fill_request_handle_reset_term`` (caught by the trace)
   * - 25
     - An enable computed in the previous cycle cannot cover the first
       cycle of a reset, so banks would reset one edge late and
       ``fill_req_valid`` would stay high one cycle into reset.
     - medium
     - Every enable is the same cycle's combinational load condition,
       latched by the gate while the clock is low.
     - The port trace over the core_reset run, and the four-state check
       that no control output is unknown after reset on the synthesized,
       placed and final netlists


Review of the compact derivative
================================

The plan's section on the compact derivative and its limits were read
against the specification and the low-power revision's records, floorplan
script and port list by one reader hunting faults against the budgets. The
38,068 um2 outline at 60%, the rows left outside macros and halos (about
18,300 um2), the pin counts by edge and the limits file, which equals the
low-power one except for the die area, were recomputed and closed. Three
faults were found, each fixed in the plan, and each names the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 26
     - A send half and a receive half crowd the receive side. At 1:1 the
       south half (19,043 um2) keeps 5,075 um2 of rows beside its nine
       macros with halos (13,968 um2) for about 5,500 um2 of logic, while
       the north half holds about 1,600 um2 of logic in 13,000 um2; at
       1.4:1 the south half is lower than the receive context with its
       halos.
     - high
     - Regions are drawn by area around the data flow: the claim cluster
       and the multicast table north of the midline on the east side, the
       payload buffers stacked in the south-west, an aspect ratio of 1:1,
       and each region's free rows checked against its cell area at global
       placement before routing.
     - Cell area against free rows and density by region at global
       placement (``scripts/region_areas.py``), congestion by layer and the
       worst paths at placement and global route (``make
       rect-layout-stage-report``), in ``runs/rect_floorplan.rst``
   * - 27
     - The header path was judged against a 7-cycle budget that the
       derivative's RTL, the low-power revision's byte for byte, cannot
       use: the hit is 5 cycles and no stage can be added, while the
       256-bit path from the entry macros to the east edge grows to 123
       to 170 um.
     - medium
     - The hit stays at 5 cycles. Each of the three stages after the cache
       (job register to header slot, slot to ``tx_tdata``, ``tx_tdata``
       to the pin) is reported on its own; a failing stage would move the
       cache or the job registers east.
     - ``flow/header_stages.tcl`` at placement, at global route and on
       sign-off's extraction, in ``runs/rect_floorplan.rst`` and
       ``runs/rect_layout.rst``; the testbench's check of the 5-cycle hit
       on every hit
   * - 28
     - Scaling the IR drop by the average power density misses its peak,
       which sits at the two index register files: a grid drawn afresh
       with a wider pitch over them could exceed the scaled 1.2%.
     - low
     - The grid keeps the low-power layout's 5.4 um M5 strap pitch over
       both index files, and the estimate follows that layout's 0.92%.
     - Sign-off's ``ir`` of ``rotorua_ude_rect``, with its worst tiles and
       macros (``scripts/ir_map.py``) in ``runs/rect_layout.rst``

Review of the large-cache derivative
====================================

The plan's section on the derivative with a 512-entry cache and its limits
were read against the specification, the released cache, intake and header
RTL, the low-power patch, the interface specification, the low-power and
compact layouts' records and the kit's SRAM abstracts and Liberty files,
by one reader hunting faults in ordinary operation, at limits, errors and
mode changes, and against the budgets. The 18,902 um2 of macros, the 53.35%
utilization, about 25,300 um2 of free rows, the power of about 65 mW, the
830 ps left on the macro read to the job register and the hit, miss, fill,
invalidate, clear and scan sequences with two banks were recomputed and
closed. Three faults were found, each fixed in the plan, and each names the
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 29
     - The north-west band's macros collide with the released receive
       context. An 84 um macro in the band stands at y = 138.24 um at the
       lowest, and ``u_ctx_recv`` (x 120.1 to 136.8 um) ends at 140.16 um.
       With the released margins the send context overlaps it, and with
       the released channels the header corner in front of 332 ``tx_``
       pins narrows from 48.6 to about 31 um.
     - medium
     - The receive context moves down one macro grid step to y = 54.0 um,
       the band ends 32 um short of the notch, the channel between the
       entry macros is sized from the first global route, the band's free
       rows are checked against its units' cells at global placement, and
       the claim loop is recorded with the receive context's new place.
     - The floorplan check (``macros.overlap``, ``halo.cells`` and a
       stacked-macro fault case, ``make ah512-check-floorplan-faults``);
       region areas, congestion, header stages and the claim loop at
       placement and global route in ``runs/ah512_floorplan.rst``
   * - 30
     - The tag compare width contradicted the tag. An RTL that stores
       ``ah[23:9]`` in [14:0] and compares {1, ``ah[23:8]``} hits only
       when ``ah[23:8]`` is 0, so every workload handle misses after its
       own fill.
     - low
     - The compare is 16 bits, the valid bit and ``ah[23:9]``, and the tag
       word (valid in [16], ``ah[23:9]`` in [14:0], 0 elsewhere) is stated
       in the interface specification.
     - The cache run's two-bank checks (partners that differ only in
       ``ah[8]`` both hit, with the 5-cycle hit checked) and the workload
       run's TX figure, in sign-off's ``bench`` of ``rotorua_ude_ah512``
   * - 31
     - The single-handle invalidate was checked in one direction only. An
       RTL that writes bank 0 on every single invalidate passes when the
       invalidated handle is in bank 0; invalidating a bank-1 handle then
       clears its bank-0 partner and leaves it valid, so a request after
       the host rewrites its entry leaves with the old addresses.
     - low
     - The directed check runs with the invalidated handle in bank 0 and
       again in bank 1, each checking that it misses and its partner still
       hits.
     - The cache run's invalidate checks, and the planted faults
       ``cache_invalidate_one_bank0`` and
       ``cache_invalidate_one_both_banks``, which fail the bench in
       sign-off's ``faults`` of ``rotorua_ude_ah512``
   * - 32
     - A replica pushed into the writer in the cycle after its packet's
       length verdict, when the payload buffer held back the packet's last
       write, saw neither the verdict nor the buffer's done flag. Its
       completion never came and later ones waited behind it, or it took
       the verdict of the next packet in the same buffer, or the buffer was
       never freed and ``rx_tready`` stayed low.
     - high
     - The writer keeps the verdict for one more cycle, and a replica
       pushed then takes it from the buffer's error flag, so every replica
       takes its own packet's verdict exactly once.
     - ``test=drops`` (six-QP packets of 1,256 to 1,400 bytes behind
       twelve empty replicas, alone and with a short packet two places
       later)
   * - 33
     - After a core reset of under two ring cycles, the core half of the
       ring crossing left reset before the ring half had cleared its
       request toggle and ran the last ring access again. With one or two
       cycles the ring side could miss the reset altogether.
     - high
     - The core side holds a core reset until the ring side's view of it
       comes back, and its half of the crossing stays in reset until that
       view has gone.
     - ``test=core_reset`` (core resets of 1 to 8 cycles after a CONTROL
       write and after an index write, after odd and even numbers of core
       accesses)
   * - 34
     - LENGTH was counted for every packet that passed BAD_PACKET, and a
       multicast packet whose length error was known early got no group
       lookup, so unknown-group packets with a wrong stream length were
       counted as UNKNOWN_GROUP and LENGTH, or as LENGTH alone.
     - medium
     - Every multicast packet that passed BAD_PACKET is looked up, and the
       replicator counts LENGTH for a multicast packet only once its group
       is found.
     - ``test=drops`` (unknown groups with a wrong stream length, alone
       and right behind another unknown-group packet)
