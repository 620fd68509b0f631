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
     - A buffer is freed when the replica list is finished and every claimed
       replica has written, and right after the last RX beat when none
       claimed.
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
       answered ERROR while the core is in reset.
     - ``test=core_reset``, ``test=ring_reset`` (each reset alone in
       mid-traffic, ring accesses during it and in the first cycle after
       it, no context changed unasked)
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
