Payload buffer free point
=========================

The plan took the reuse of a payload buffer from the first replica's last
DMA beat, at most 12 cycles after the packet's last RX beat. With unicast
packets back to back and the DMA port and credits always ready, that beat
comes 16 cycles after the last RX beat, yet RX still takes one beat per
cycle. The buffer is freed earlier, at the edge at which the writer reads
the last replica's last beat from it, before the beat has passed the
writer's output queue. The plan now measures L to that edge.

The probe ``tests/buffer_free_probe.sv`` is bound into the block and
records, by packet length, the edges from a packet's last RX beat to the
edge at which its buffer's busy flag clears and to the edge that takes its
first replica's last DMA beat. It fails when a buffer is freed after the
edge at which the header beat of the packet two places later takes it.
``make check-buffer-free`` runs it with the testbench's alternating run,
and ``make check-buffer-free-fault`` asks for one spare edge where three
are available, which fails on every 4 KB packet followed by a 256 B one.
Both ran on the RTL and testbench of commit ``e36350c``, and
``make check-buffer-free`` again on commit ``54c4dbb``, after the RTL mends
to the writer, replicator and ring node, with the same four lines:

.. code-block:: text

   buffer_free: 101 packets, 101 buffers taken, 101 replicas ended
   buffer_free: 10-beat packets, freed 12 to 12 edges and first replica's last DMA beat 16 to 16 edges after the last beat
   buffer_free: 130-beat packets, freed 12 to 12 edges and first replica's last DMA beat 16 to 16 edges after the last beat
   buffer_free: PASS, every packet freed by the header beat of the packet two places after it

The same probe on the low-power revision's sources (the base RTL with the
patches in ``eco/`` and ``lp/``) gave the same lines. The other rows of the
table are trains of 60 packets of one length, sent back to back to QPs 8
to 15 from a copy of the testbench with a run of its own, which is not
kept. They show where the plan's bound L <= R(n+1) + 3 bites:

.. list-table::
   :header-rows: 1

   * - Packets
     - Freed after the last beat
     - Last DMA beat after the last beat
     - Cycles with ``rx_tvalid`` high and ``rx_tready`` low
   * - 4 KB and 256 B alternating (130 and 10 beats),
       ``make check-buffer-free``
     - 12
     - 16
     - 0
   * - 256 B (10 beats)
     - 12
     - 16
     - 0
   * - 224 B (9 beats)
     - 12
     - 16
     - 0
   * - 192 B (8 beats)
     - 12
     - 16
     - 29
   * - 160 B (7 beats)
     - 12
     - 16
     - 58

L is 12 for every length, so packets of 9 beats and more keep one beat per
cycle, and 8-beat packets lose about one cycle in two packets. The
specification states the rate for 10 beats and more.

Not run: multicast packets, a DMA port or credits that are not always
ready, and the probe on the ECO revision, the 1 GHz grade, the length-check
revision and the two derivatives. Their writer and payload buffers are the
base revision's (ECO, grade, length check) or the low-power revision's
(both derivatives).
