=========================
Rotorua-UDE design plan
=========================

Rotorua-UDE is the unreliable-datagram (UD) queue engine of one 200 Gb/s port
of an 800 Gb/s RDMA NIC. The NIC carries four of them. For each send work
request the engine builds the RoCEv2 UD header (Ethernet, IPv4, UDP, BTH and
DETH) and hands it to the port's transport block, which appends the payload.
On receive it checks each UD packet against its queue pair (QP), replicates
multicast packets to the attached QPs, claims one receive buffer per delivery
and writes the packet into that buffer through the DMA engine, followed by a
completion.

The block is one flat level, ``rotorua_ude``, in ASAP7. It closes at 850 MHz
at the SS corner (0.63 V, 100 C) with about 50,000 standard cells and 13 SRAM
macros. It serves 256 QPs, IPv4 only. The ports and registers are specified in
the interface specification. How the block is placed in the chip is in the
integration notes.

Units
=====

Each unit is one module in its own file. SRAMs, clock gates and synchronizers
sit behind wrappers, one per macro type.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Job
     - Macros
   * - ``ude_wr_intake``
     - Accepts work requests and decodes their fields
     -
   * - ``ude_ah_cache``
     - Direct-mapped address-handle (AH) cache with one outstanding miss,
       served in order
     - ``u_ah_tag``, ``u_ah_entry_lo``, ``u_ah_entry_hi``
   * - ``ude_qp_ctx``
     - QP context in a send copy and a receive copy, written together from
       the ring
     - ``u_ctx_send``, ``u_ctx_recv``
   * - ``ude_hdr_build``
     - Header fields, IPv4 header checksum, 256-bit header mux
     -
   * - ``ude_rx_parse``
     - RX input slice, start-of-packet tracking, header parse, payload
       realignment to 32-byte beats
     -
   * - ``ude_key_check``
     - QP state, P_Key and Q_Key checks, drop reasons
     -
   * - ``ude_mcast_table``
     - Group table indexed by a hash of the IPv4 group address
     - ``u_mcast_group``
   * - ``ude_replicator``
     - ``REPLICA_CONTEXTS`` replica contexts, at most one replica issued per
       cycle
     -
   * - ``ude_claim``
     - Receive producer and consumer indices, one index operation per cycle
     - ``u_idx_prod``, ``u_idx_cons``
   * - ``ude_payload_buf``
     - Two ping-pong packet buffers of 4 KB
     - ``u_pbuf0_even``, ``u_pbuf0_odd``, ``u_pbuf1_even``, ``u_pbuf1_odd``
   * - ``ude_writer``
     - DMA writes of the GRH and then the payload, one replica at a time
     -
   * - ``ude_cmpl``
     - 32-byte completions, staged and sent on credits
     - ``u_cq_stage``
   * - ``ude_ring_node``
     - Register ring node, configuration, counters and the crossing to
       ``clk``
     -

Send path
=========

A work request names a send QP, an address handle, the destination QPN, the
Q_Key, the payload length and the WQE index. The intake registers it and
reads the cache and the send context in the next cycle. The cache index is
the low byte of the handle and the tag is the upper 16 bits. On a hit the
header is built from the cache entry, the send context and the request, and
leaves on the TX stream as two beats (62 bytes). The transport block appends
the payload, the pad and the ICRC.

After a core reset the cache clears its 256 valid bits, one per cycle,
because the tag macro powers up with random contents. On a miss the cache
sends one fill request and holds all later work requests until the fill for
that handle arrives. The fill writes the tag and both entry halves in one
cycle, and the waiting requests are then looked up in their order of
acceptance. A request on a QP whose send context is not in RTS
is dropped and counted after its lookup, and no header is sent.

The hit path has 7 cycles from accept to the first header beat. The cache
macros are placed at the north edge and the header mux at the notch edge,
about 100 um away. The table gives the stages as read from the RTL of
``ude_wr_intake``, ``ude_ah_cache`` and ``ude_hdr_build``, and the
testbench's ``cache`` run sees the first header beat at edge 5 on every hit
and asserts at most 7. Edge 0 is the edge that samples ``wr_valid`` and
``wr_ready`` high.

.. list-table:: Address-handle hit stages
   :header-rows: 1
   :widths: 8 18 74

   * - Edge
     - Unit
     - Work in the cycle that ends at this edge
   * - 0
     - intake
     - ``wr_data`` is registered
   * - 1
     - cache
     - Tag, both entry halves and the send context latch the cache index
       and the QP
   * - 2
     - cache
     - Tag compare, and the entry, the context and the request are
       registered as one job
   * - 3
     - header
     - Lengths, pad, Q_Key select, RTS check and the IPv4 partial sum are
       written into one of three header queue slots
   * - 4
     - header
     - Checksum fold, beat 0 laid out, ``tx_tdata`` and ``tx_tvalid``
       registered
   * - 5
     -
     - First edge at which the sink samples ``tx_tvalid`` high

A hit therefore takes 5 of the 7 cycles. The job and queue registers
between edge 2 and edge 4 can be placed along the 100 um, and the two spare
cycles leave room for two more register stages if the distance needs them.

The macro read at edge 1 gives data 240 ps after the edge (218 ps derated by
10%). After the setup uncertainty, a flop's setup and 5% OCV, the stage that
ends at edge 2 keeps about 830 ps for the 16-bit compare and the job
registers. A ring access that takes the send context for a cycle, or an
invalidation that holds lookups, delays the header, and the interface
specification states this exception.

Header beats leave at one per cycle, and TX sustains a work request each
second cycle while requests hit.

Receive path
============

``ude_rx_parse`` tracks packet starts on ``rx_tuser[2]``, parses the 62-byte
header from the first two beats and realigns the payload, which starts at
byte 30 of beat 1, into 32-byte beats. The packet's verdict on its length is
known only at its last beat.

A unicast packet makes one replica, for the QP named by the low byte of the
destination QPN. A multicast packet is looked up in the group table at the
hash of its IPv4 group address and makes one replica for each of the first
``count`` QP slots of the entry, in slot order. The replicator issues at most
one replica per cycle. The reference document Research on Two-level Packet
Split Multicast NoC Router (section 2) splits a replica off only when its
output is idle. Here the output counts as idle while a replica context is
free, so a replica is issued every cycle while contexts are free and its
context is reserved at issue.

Each issued replica reads its QP's receive context once. The QP state, the
destination QPN (unicast), P_Key and Q_Key checks use that one read. A replica
that fails a check is skipped without a claim and returns its context. One
that passes claims its QP's next receive buffer in ``ude_claim``. A replica
that finds the queue empty is dropped as well.

The writer serves replica contexts in issue order. For each replica it writes
the 40-byte GRH (2 beats) and then the payload (B beats), and queues one
completion. A length error found at the last beat gives each replica of the
packet that claimed a buffer an error completion. Replicas not yet issued at
that point are skipped without a claim. The writer holds a replica's
completion until the packet's verdict is known.

Payload buffers
---------------

Each of the two buffers holds one packet of up to 4 KB in two 64x256
macros. Beat j of the payload goes to the ``even`` macro when j is even and
to the ``odd`` macro when j is odd. A packet takes a buffer at its first
payload beat. The first replica streams through a few beats behind the RX
writes and always reads the macro that RX is not writing in that cycle, so
the writer's lag behind RX stays odd. Later replicas read the whole buffer
while RX fills the other one.

A buffer is freed when the replica list is finished, RX has taken the
packet's last beat and the writer has read the last beat of each claimed
replica from the buffer. It is freed at the edge of that last read, while
the beat still has to pass the writer's output queue to the DMA port. When
no replica claimed a buffer (a bad packet, an unknown group, failed keys, an
empty queue) it is freed right after the last RX beat.

Claim loop
----------

The producer and consumer indices of four QPs share one 64-bit word, lane
``qp[1:0]`` of word ``qp[7:2]``, in the two 64x64 register files. Each cycle
at most one index operation (a claim, a doorbell, or a ring index read or
write) reads its word from both files, takes the word written in the
previous cycle from the forwarding registers by word address, compares for an
empty queue, increments or replaces one lane, writes that lane back under the
write mask and keeps the whole word in the forwarding registers. Back-to-back
claims to one QP take consecutive buffers, and a claim answers
``CLAIM_LATENCY`` = 3 cycles after it is taken. The design never depends on a read
of an address that is written in the same cycle, and the register file model
corrupts such a read so that the testbench catches a dependence.

Doorbells are accepted into a two-entry buffer and take slots from its head.
Claims win the slot. A doorbell or ring index operation that has waited 4
cycles takes the next slot and holds the replicator for that cycle. When both
have waited, the ring operation goes first. A doorbell always reads its word
before it writes, because the forwarding registers must hold the whole word.
After a core reset the unit sets every index of both files to 0, one word per
cycle, and takes no operation for those 64 cycles.

Protocol models
===============

The buffer-claim protocol (doorbells, claims and ring index operations that
meet on one QP or one index word) has two Murphi models in ``formal/``.
``make model`` builds their checkers with Rumur and runs them, outside CI.

The first models the messages, and a message that a state does not expect is
an error. The second models the claim pipeline cycle by cycle with both
register files, their read latency, the forwarding by word address, the slot
arbitration above and two QPs that share one word. They are to check
ownership (no buffer is claimed twice), data (every index matches a
sequential reference), order (claims to one QP take consecutive buffers) and
deadlock (every doorbell and ring operation takes a slot). A model that runs
longer than five minutes is cut down. The table records what each run
covered and what its model leaves out.

.. list-table:: Model runs (``make model``, 4 threads, on commit ``1aff4ed``)
   :header-rows: 1
   :widths: 18 16 12 54

   * - Model
     - States
     - Run time
     - Left out
   * - messages
     - 8,921,104
     - 36 s
     - Cycle timing (slots are atomic, with a response queue of two), reset
       and the clear after it, scan
   * - claim pipeline
     - 6,309,888
     - 154 s
     - Reset and the index clear, full 16-bit indices (indices count modulo
       4 with at most two buffers posted per QP), the doorbell port's
       handshake and the registered outputs. Three QPs in two words, of
       which one takes no claims, and ring writes only to one consumer index
       while its QP is idle

Both runs found no error. Earlier versions of the pipeline model found one
fault of the arbitration as first written: the wait count was compared for
equality while it kept counting, so a doorbell that expired in the same
cycle as a ring operation never entered. The count now saturates and is
compared with at least 4. Variants of the model showed why three other
choices were rejected: claims that always win starve doorbells, forwarding
by QP rather than by word corrupts a neighbour lane, and a doorbell that
writes its lane without reading the word loses the other three lanes. A
ring read returns the index at its own slot, which can be older than
claims completed by the time the ring answers.

The model runs also fixed three rules of the interface. ``db_ready`` depends
on a two-entry doorbell buffer alone, because a path from ``db_valid`` to
``db_ready`` would need both 590 ps port budgets within one cycle. The slot
order is an expired ring operation, then an expired doorbell, then a claim,
then a ring operation, then a doorbell. An empty claim writes the consumer
index back unchanged.

Each counterexample that the models produce becomes a testbench run.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 40 24 16 20

   * - Instance
     - Macro
     - w x h (um)
     - Area (um2)
   * - ``u_ah_tag``
     - fakeram7_256x32
     - 8.36 x 42.0
     - 351.1
   * - ``u_ah_entry_lo``, ``u_ah_entry_hi``, ``u_ctx_send``, ``u_ctx_recv``
     - fakeram_256x128
     - 16.72 x 84.0
     - 4 x 1,404.5
   * - ``u_mcast_group``, ``u_pbuf0_even``, ``u_pbuf0_odd``, ``u_pbuf1_even``,
       ``u_pbuf1_odd``, ``u_cq_stage``
     - fakeram7_64x256
     - 33.25 x 46.8
     - 6 x 1,556.1
   * - ``u_idx_prod``, ``u_idx_cons``
     - fakeregfile_64x64
     - 8.36 x 28.0
     - 2 x 234.1

The 13 macros cover 351.1 + 5,617.9 + 9,336.6 + 468.2 = 15,774 um2. All
macros have a typical view only (clock to output 218 ps, setup and hold 50 ps),
which sign-off derates by 10%. Timing figures that rest on a macro are
therefore estimates. The pins of all four types are on the left edge in
M4, so each macro is placed R0 or MY with its pins towards the logic it
serves. In the ``shift`` mode each wrapper holds its macro's chip enable off.

Sizes and margins
=================

Outline
-------

The core is an L, a bounding box of W x H with a notch of W/3 by 0.4H cut
from its north-east corner. Its area is WH - (W/3)(0.4H) = 0.8667 WH.
Utilization counts standard cells and macros over that area at global
placement and starts at 48%. With about 7,500 um2 of cells after scan:

.. math::

   A_{core} = (7{,}500 + 15{,}774) / 0.48 = 48{,}488\ \mathrm{um^2},
   \qquad WH = 48{,}488 / 0.8667 = 55{,}947\ \mathrm{um^2}

The first synthesis and placement fixed the outline (flow of commit
``a9da296``). Its cells and taps took 7,654.7 um2 at global placement, and the
box was set on the site and row grid, with the width a multiple of three
sites and the height a multiple of five rows, so that the notch corner falls
on the grid:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bounding box W x H
     - 250.614 x 224.1 um (56,162.6 um2)
   * - Notch
     - x from 167.076 to 250.614 um, y from 134.46 to 224.1 um
   * - L core
     - 48,674.3 um2
   * - Utilization, first netlist
     - 48.13%
   * - Utilization, ten replica contexts (commit ``bf7a702``)
     - 48.81% (7,983.0 um2 of cells and taps)

The floorplan check holds utilization at global placement to 48% +/- 1%.

Claim loop budget
-----------------

Back-to-back claims to one QP must close the loop in one cycle. The longest
path starts at the register file's read data and ends at its write data
pins.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Remaining
   * - Period at 850 MHz
     - 1,176
     - 1,176
   * - Setup uncertainty
     - 35
     - 1,141
   * - Register file clock to output, 218 ps + 10%
     - 240
     - 901
   * - Register file write setup, 50 ps + 10%
     - 55
     - 846
   * - 5% OCV on the logic and wires (846 / 1.05)
     - 40
     - 806

About 806 ps are left for the forwarding compare and mux, the lane select,
the empty compare, the increment and the wires among the five macros and the
replicator near the notch. A flop's setup at SS is about 25 ps, below the
register file's, and the write port sets the limit. The whole path is
estimated at about 800 ps including the clock to output, which leaves about
290 ps. Each run records the loop's slack before and after each
restructuring.

Port budgets
------------

Each port group has an external delay that the chip uses, and the block's
share is the period less that delay and the 35 ps setup uncertainty. Both
are tabled in the integration notes, section Port budgets. The external
delays of an input and an output of the ``wr_``, ``fill_``, ``db_`` or
``dma_`` ports add up to more than one period (590 + 590 ps and
640 + 640 ps against 1,176 ps), so no output may depend combinationally on an
input. A ready is therefore not a function of its valid in the same cycle.

Throughput
----------

The header is 14 + 20 + 8 + 12 + 8 = 62 bytes (Ethernet, IPv4, UDP, BTH and
DETH). It fills beat 0 and 30 bytes of beat 1. A packet with a payload of
``len`` bytes and ``pad = (4 - len mod 4) mod 4`` occupies

.. math::

   R = \lceil (62 + len + pad) / 32 \rceil

RX beats. One replica holds the write port for B + 2 cycles, where
B = ceil(len / 32) payload beats and 2 GRH beats. For each length from 0 to
4,096 bytes R equals B + 2 (256 bytes give R = 10 and B = 8). A unicast
stream therefore keeps RX and the writer equally busy, and any gap in either
is lost throughput. A multicast packet to N QPs holds the write port for
N x (B + 2) cycles, 160 cycles for 256 bytes to 16 QPs.

A buffer is reused two packets later. If packet n's last beat is taken at
edge e and its buffer is freed at edge e + L, the header beat of packet n+2
(its second beat) is taken at edge e + R(n+1) + 2 and takes a buffer at the
next edge, which can be the edge that frees it. One beat per cycle holds when

.. math::

   L \le R_{n+1} + 3

With unicast packets back to back and the DMA port and credits always
ready, L is 12 cycles for packets of 10 and of 130 beats, and the first
replica's last DMA beat is taken 16 cycles after the packet's last beat
(``make check-buffer-free`` on the RTL and testbench of commit ``54c4dbb``,
``runs/buffer_free_latency.rst``). Packets of 10 beats and more (a payload
of 225 bytes and up) therefore sustain one beat per cycle with an edge to
spare. Alternating 4 KB and 256 B packets are the tight case (130 and 10
beats, 140 beats in 140 cycles). The sustained workload (256 B to 4 KB) and
the alternating run both measure it.

Replica contexts
----------------

A context is reserved at issue and freed after the replica's last DMA beat.
If P cycles pass from issue to the point where the writer can start the
replica, the writer stays busy over a multicast list when

.. math::

   C \ge 1 + \lceil P / (B + 2) \rceil

The worst case is a zero-length payload (B + 2 = 2). With the planned 8
contexts the writer stays busy for P up to 14 cycles. Four contexts cover P up
to 6 and ten cover P up to 18. P is set by the RTL (context read, checks and
``CLAIM_LATENCY``, which is 3) and must be filled in from the RTL of
``ude_replicator`` and ``ude_key_check``. If you change ``REPLICA_CONTEXTS`` after trial synthesis,
keep it between 4 and 10. Each context holds at least the 160 bits of the
received IPv4 header, so 8 contexts are 1,280 flops or more before their
control, and this count moves the cell count most. Unicast traffic needs only
2.

Clocking and resets
===================

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.176 ns
     - Core, all units except the ring half of the node
   * - ``ring_clk``
     - 4.0 ns
     - Ring half of ``ude_ring_node``, asynchronous to ``clk``

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` held at 1
and keep their names. ``clk`` enters at the middle of the south edge and
reaches all registers and macro clock pins through one tree. Setup
uncertainty is 35 ps and hold uncertainty 8 ps. Hold is checked at FF as well
as at SS.

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each passes a two-flop synchronizer (``ude_reset_sync``) in its own domain,
and the registers of the domain are reset synchronously from it, because no
ASAP7 scan flop has an asynchronous reset. Assertion and release both take
two edges of the domain's clock, which must run during reset. Ready outputs
are gated low by the synchronized reset itself, not only by a flop that it
resets, because a registered ready would still be high at the first edge
that resets the logic behind it.

Each domain also receives the other's reset through a ``ude_sync`` bit
synchronizer. The crossing's core half is held in reset by the core reset or
the synchronized ring reset, and its ring half by the ring reset or the
synchronized core reset. The crossing carries one access at a time. Its
request fields are held stable while a toggle crosses through a two-flop
synchronizer, and the response returns the same way. Paths between the two
clocks are asynchronous, and the held fields are bounded by a maximum delay
of one period of the receiving clock so that they settle before the toggle
arrives.

Floorplan
=========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - North band, west of the notch
     - AH tag, both entry halves and the send context along the north edge,
       work request intake at the west edge, header build at the notch's
       west-facing edge
   * - Around the notch's inner corner
     - Claim unit with both index register files, receive context, group
       table and replicator
   * - South-east, under the notch
     - RX parse behind the RX pins, ring node at the south edge
   * - Centre and south
     - The four payload buffer macros, then the writer towards the DMA pins,
       completion staging near the ``cq_`` pins

The notch holds no cells, rows, wires or grid. Its west-facing edge carries
the TX stream and its south-facing edge the RX stream. Host-facing ports are
on the west edge, completions and the ring on the south edge.

.. list-table:: Pins per edge
   :header-rows: 1
   :widths: 30 30 12 28

   * - Edge (length)
     - Ports
     - Pins
     - Tracks per pin
   * - West (224 um)
     - ``wr_``, ``fill_``, ``db_``, ``dma_``
     - 769
     - 6.1 on M4 (4,666 tracks)
   * - Notch, west-facing (89.6 um)
     - ``tx_``
     - 332
     - 5.6 on M4 (1,866 tracks)
   * - Notch, south-facing (83.3 um)
     - ``rx_``
     - 294
     - 5.9 on M5 (1,736 tracks)
   * - South (250 um)
     - ``cq_``, ``ring_``, ``scan_``, clocks and resets
     - 490
     - 10.6 on M5 (5,208 tracks)

The north half of the west edge carries 438 pins (``wr_`` and ``fill_``) in
112 um, one pin in 5.3 M4 tracks at the 48 nm pitch.

The power grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps that
are the block's supply pins. Routing and grid stay within M1 to M7. Static IR
drop must stay at or below 2.5% of the supply on each rail, with 3 mW for
each macro (39 mW for the 13). SLVT cells stay at or below 28% of the cell
count and LVT is unrestricted.

Scan and clock gating
=====================

Scan is full, with 16 chains stitched by placement from ``scan_in[i]`` to
``scan_out[i]``. No chain mixes ``clk`` and ``ring_clk`` registers, and the
ring registers have separate chains. Clock gates are ICG cells behind
``ude_clock_gate`` with their test enable on ``scan_en``.

Functional ECO
==============

After netlist freeze the block gains one function as a functional ECO. A
multicast replica is skipped without a claim when its packet came back from
the neighbour's loopback (``rx_tuser[1]``), its DETH source QPN equals the QPN
in the replica's receive context, and that context has
``block_mcast_loopback`` set. The base revision already carries the loopback
flag, the source QPN and the bit to the replica's check stage and already
skips replicas that fail the Q_Key check, so the ECO adds one term to that
skip and counts it at 0x011C. It is an RTL and testbench patch in ``eco/`` and
a script on the routed base database that adds or moves at most 200 cells. The
clock tree, macros, pins and all other placement stay frozen, and new flops
join existing clock leaves and scan chains.

1 GHz speed grade
=================

The chip's faster bin runs each port's core clock at 1 GHz, so the block
has a second speed grade. It implements the ECO revision's function (the
base RTL with the patches in ``eco/``), synthesized and laid out afresh at
1.000 ns in the released outline, with the released pins and pin order. The
850 MHz base and ECO revisions stay as released. Its build is
``make grade-TARGET`` into ``build/g1000``; the constraints and layout
settings are the released files with ``SPEED_GRADE = 1000``.

Clock and budgets
-----------------

``clk`` in ``func`` has a period of 1.000 ns. ``ring_clk`` stays at 4 ns,
both clocks run at 10 ns in ``shift``, and the uncertainties (8 ps hold,
35 ps setup) and the 5% derates (10% on the macros) are unchanged. Each core
port group keeps the share of the period that it had at 850 MHz, rounded up
to 0.1%, because the neighbours run on the same faster clock:

.. list-table::
   :header-rows: 1
   :widths: 22 18 16 14 15 15

   * - Ports
     - 850 MHz external delay (ps)
     - Share of 1,176 ps
     - Grade's share
     - 1 GHz external delay (ps)
     - Time lost inside (ps)
   * - ``rx_``, ``tx_``
     - 470
     - 39.97%
     - 40.0%
     - 400
     - 106
   * - ``wr_``, ``fill_``, ``db_``
     - 590
     - 50.17%
     - 50.2%
     - 502
     - 88
   * - ``dma_``
     - 640
     - 54.42%
     - 54.5%
     - 545
     - 81
   * - ``cq_``
     - 530
     - 45.07%
     - 45.1%
     - 451
     - 97
   * - ``ring_in_``, ``ring_out_``
     - 1,600 on ``ring_clk``
     - 40% of 4,000 ps
     - unchanged
     - 1,600
     - 0

The time lost inside is the block's share at 850 MHz less its share at
1 GHz (for the streams 706 - 600 ps). An internal path loses the whole
176 ps. The constraints compute the grade's external delays from the shares
(``SPEED_GRADE = 1000``), so the period and the budgets come from one
place. An input and an output of the host ports still take more than one
period together (502 + 502 ps), so no output may depend combinationally on
an input, as at 850 MHz. The crossing bound between the clocks is one
functional ``clk`` period (1,000 ps), still under the two ``clk`` cycles of
the shortest synchronizer.

Area budget
-----------

The outline is fixed, and the floorplan check holds utilization at global
placement to 48% +/- 1%. The cells and taps at global placement may
therefore take at most

.. math::

   0.49 \times 48{,}674.3 - 15{,}773.8 = 8{,}076.6\ \mathrm{um^2}

against 7,983.0 um2 in the release (48.81%): 93.6 um2 more, about 1.2%. A
synthesis that grows the netlist by more, or a new pipeline stage of more
than about 260 bits, does not fit. Speed therefore comes from
threshold-voltage swaps, which keep the footprint in the kit, and from
sizing and buffering after global placement, which do not count. The
grade's synthesis at 1.000 ns came to 21,892.5 um2 with the macros, 1 um2
under the release's, and its cells and taps take 7,968.7 um2 (48.78%) at
global placement (``runs/g1000_layout.rst``). The spare cells are made after
global placement and are not counted there.

IR margin
---------

Static drop is taken at the grade's activity with 3.53 mW for each macro,
the 3 mW of the 850 MHz grade scaled by 1,176 / 1,000, since a macro that is
accessed every cycle draws power in proportion to the clock. The logic's
switching power scales the same way: 59.05 mW x 1.176 = 69.4 mW, and with
13 x 3.53 = 45.9 mW for the macros about 115 mW in all, which is what
sign-off reads (``runs/g1000_measure.rst``). On the released grid that
drops 2.60% on VDD, over the 2.5% limit, and the drop sits at the claim
unit's two index register files (18.2 mV against 5.8 mV in the logic).
Their M4 supply bars are fed by one or two of the core's M5 straps each, so
the grade gives them M5 straps of their own at 1.08 um. The grade's
layout drops 1.19% on VDD and 1.08% on VSS (``runs/g1000_layout.rst``),
which leaves 1.3 points for the power that SLVT and upsizing add and for the
chip's own grid.

Speed
-----

The released layout at 1.000 ns misses setup at 452 endpoints: the ring
node's saturating counters (396, -56.7 ps), the header checksum (37,
-55.8 ps), the claim loop (18, -43.7 ps) and one other (-7.3 ps); no port
group misses (``runs/g1000_measure.rst``). All are logic depth in RVT cells.
The grade's levers, in this order: repairs may use SLVT (capped at 28% of
cells by the project's check) and LVT, and setup is repaired once after
global placement, with the scan enable tree held. The claim loop's capture
clock led its launch by 52 ps on the released tree; in the grade's
placement the tree clocks the two register files within 1 ps of each other,
and hanging both on one branch made the loop and the block's worst path
worse, so the grade keeps the release's way of hanging them
(``doc/claim_loop.rst``). No path needed an RTL change, so the grade's RTL
is the ECO revision's. The grade carries 16 clusters of spare cells for later
metal-only changes (integration notes, section Spare cells).

Metal-only ECO: work request length check
==========================================

A work request above the 4 KB MTU leaves the 1 GHz grade as a malformed
packet, so the grade gets a length check as a metal-only ECO of its routed
layout. The base layers of the grade are frozen as released, so the check
rewires spare cells, and a respin changes at most the M1 to M4 and V1 to V3
masks. The 850 MHz revisions carry no spares and stay without the
check.

Function
--------

A work request whose payload length (``wr_data[103:88]``) is above 4,096
bytes is dropped as one on a QP that is not in RTS is dropped
(interface specification, Work requests). The decision is made where the
header builder tests the send context's state, from ``job_length`` and
``job_valid`` of the cache's job stage, so no register is added and no
cycle moves:

.. code-block:: verilog

   over_length = |job_length[15:13] | (job_length[12] & |job_length[11:0]);
   push = job_valid & (job_ctx_state == 3) & ~over_length;
   drop = job_valid & ((job_ctx_state != 3) | over_length);

The RTL change is ``mtu/rtl.patch``, applied after the ECO's patches to a
copy (``make mtu-source``); the testbench change is ``mtu/tb.patch``.

Netlist change
--------------

In the grade's netlist the push cone (the slot clock gates' enables, the
write pointer and the count) and the drop cone (the ``job_dropped``
register) each read both state bits once. Drop's OA211 reads the inverted
bits straight from the registers' QN outputs, and push's AND3 reads the true
bits through an inverter on each QN, which also feeds the state registers'
own hold logic. The change gives drop's reader the length result and the OR
of both inverted state bits in place of the two bits, and push's reader the
inverted length result and the NOR of both inverted bits, which turns both
cones into the new push and drop at once and touches no other gate in them.
``flow/mtu_eco.tcl`` finds both kinds of reader and stops unless each reads
both bits once.

The compare of the 16 bits needs 15 two-input merges. Cluster 7, the
nearest to the length registers, holds 4 NAND2, 4 NOR2, 3 INVx2, 2 AOI21,
2 OAI21, one AND2x2 and one OR2x2, whose 14 gates of two or more inputs give
15 merges if one OAI21 takes both the AND of bit 12 with the low bits and
the OR with bits 13 and 14. The registers have only QN outputs, so every
bit arrives inverted: NANDs take pairs of bits, NORs pairs of NAND outputs,
the two AOI21 and the other OAI21 serve as NANDs with one input left on the
cluster's tie net, and one INVx2 turns a zero test back. The OR2x2 adds
bit 15 and drives the result to drop's reader, and the third INVx2 inverts
it beside the compare for push's reader, so push's path takes no detour.
This takes 17 of cluster 7's 17 gates. The OR and the NOR of the state
bits go to the OR2x2 and a NOR2 of cluster 2, the next nearest to the
readers, whose paths start beside the readers and have time to spare.

Budgets
-------

The slot count and the slot clock gates' enables end the new paths, behind
push's AND3 and the gates after it, so they close first; the enables are
clocked from the tree's first leaf level, ahead of the length registers.
Each length register drives its branch of about 100 um (13 to 19 fF on
sign-off's extraction) with no buffer; an x1 flop reaches the 320 ps
transition limit near 23 fF at SS, but the branches' resistance brings the
far end closer to it, so the branches are routed at twice the spacing on
M2 to M4. The new nets lie on M2 to M4, the four state nets that gain or
lose a reader (both bits, inverted and true) are routed again there as they
lay before, and every other wire is held. ``runs/mtu_eco.rst`` and
``runs/rtl_mends.rst`` give the slack, transition and layers as built.

Low-power revision at 850 MHz
=============================

The 850 MHz product is over its power budget, so it gets a low-power
revision with the same function, pins and outline. It implements the ECO
revision's function and is synthesized and laid out afresh in the released
outline, with the released pins and pin order, like the 1 GHz grade. The
base and ECO revisions stay as released. Its RTL change is ``lp/rtl.patch``,
applied after the ECO's patches to a copy (``make lp-source``), and its
build is ``make lp-TARGET`` into ``build/lp``, with the 850 MHz constraints
and the layout settings of ``flow/lp.tcl`` (``LOW_POWER = 1``). Every port
must behave as in the ECO revision in every cycle of every testbench run.

Power budget
------------

Sign-off's power check on the ECO revision's released layout reads
98.05 mW on the workload run (``runs/lp_survey.rst``). Of that, 39.0 mW are
the 3 mW per macro that the limits add, which no change here can reduce.
The macros' own Liberty power is 36.17 mW, and it is clock power: each
macro clock pin takes 1.345 pJ on each edge, 2.287 mW at 850 MHz, whether
or not the macro is enabled, and enabling one adds at most 0.008 mW. The
standard cells take 22.88 mW, of which the 12,515 flops take 12.44 mW and
the clock tree 5.16 mW.

A gate on a macro clock pin saves the pin's power in the cycles in which
its enable is low. Over the whole workload run the payload, cache and send
context macros are enabled in 31% to 37% of the cycles, and the receive
context, completion stage and both index files in 0.7% to 1.9%, the group
table never:

.. math::

   P_{macro} = 2.287\ \mathrm{mW} \times \sum_{15\ \mathrm{pins}} (1 - r_{pin}) = 28.2\ \mathrm{mW}

A register bank behind a gate saves the clock and sequential power of its
flops, about 1.41 uW a flop (17.60 mW over 12,515 flops), in the cycles in
which it does not load. The writer's ten replica contexts (0.1% load rate)
and six output queue words (11%), the RX parser's two descriptor slots
(0.5%) and its two header beats (0.9%), the cache's held fill (0.1%), the
multicast table's ring access and staged words (0%) and the payload
buffer's held write (55%) hold 5,900 flops in 26 banks and project about
7.8 mW:

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Item
     - Survey (mW)
     - Saving (mW)
     - Budget (mW)
   * - ECO revision on the workload run
     - 98.05
     -
     - 98.05
   * - Macro clock gates (15 pins)
     -
     - 28.2
     - 69.9
   * - Register banks (5,900 flops)
     -
     - 7.8
     - 62.0
   * - Gates' own power, new tree
     -
     - -1.0
     - 63.0
   * - Goal
     -
     -
     - 78.0

The budget keeps 15 mW for the error in these estimates. Banks that load
nearly every cycle (the RX skid and main stages, the DMA and TX output
registers) save nothing and stay ungated, as do the reset synchronizers,
the ring crossing's toggle, acknowledge, taken and synchronizer flops, and
every register whose bank would be under 16 flops. The macro power rests on
typical-only views, so every power figure here is an estimate.

Gating rules
------------

A gate latches its enable while the clock is low, so a bank's enable is the
combinational load condition of the same cycle, never a registered
prediction. A register loses its recirculating multiplexer only when its
bank's enable equals its own load condition, and banks are split by load
condition and by reset. Every bank of this revision holds registers without
reset, so no enable carries a reset term. A macro's gate is enabled by
exactly the enable that its wrapper gives the macro (``ce & ~scan_en``, and
for each register file ``ren`` and ``wen`` apart), and the macro holds its
read data and contents while that enable is low, so gating its clock moves
no cycle. In ``shift`` the test enable (``scan_en``) opens every gate.

Clock tree
----------

An x1 gate into a 23 fF macro clock pin gives 134 ps of delay and a 268 ps
transition at SS, against the macro's 227 ps limit, so the tree script
finds every gated macro pin by query, puts its gate where the released tree
puts the macro's own buffer (on the parent net of the nearest register's
leaf buffer) and gives it the ``ICGx8DC`` cell, whose 35 ps and 38 ps at
23 fF match the 12x clock buffer used there before. The claim loop starts
at the index files' read clock, so its slack is recorded with the gates in
place (``doc/claim_loop.rst``).

Area
----

Gating removes the multiplexers of the gated banks, so synthesis gives
8,219 cells and 834 um2 fewer than for the ECO revision, and utilization at
global placement falls from the release's 48.81% to 46.92%, under the
floorplan check's band of 48% +/- 1%. The outline is fixed by the chip's
slot and no cell is added to reach a size, so the check lists the figure
with its cause for this level (``lp/low_utilization.txt``) and still fails
a value above the band. The 1 GHz grade's spare cells (16 clusters) are placed
as in the grade, so this revision can take metal-only changes at 850 MHz.

Compact derivative in a rectangular outline
===========================================

A second chip, a two-port 400 Gb/s NIC, places the engine in a rectangle
with its port's transport block along the east side and another engine to
the north, and asks for the smallest area that closes. The derivative
implements the low-power revision's RTL byte for byte, with no patch of its
own, so its port behaviour, testbench and clock gating are the low-power
revision's, and ``make check-rect-source`` holds its copy of the sources to
the low-power revision's file for file. Everything from the floorplan on is
new. Its build is ``make rect-TARGET`` into ``build/rect``, with the 850 MHz
constraints, the low-power layout settings and those of ``flow/rect.tcl``
(``OUTLINE = rect``). The five released levels keep their L.

Outline
-------

The starting utilization is 60%, counted as for the base: standard cells,
taps and macros at global placement over the outline. The low-power layout
has 7,066.6 um2 of cells and taps at global placement and the 13 macros
take 15,774 um2, so the rectangle is at most

.. math::

   A = \frac{7{,}066.6 + 15{,}774}{0.60} = 38{,}068\ \mathrm{um^2}

and the limits hold ``die_area_um2`` to 38,100 um2. The height follows from
the west column, which holds an 84 um tall cache macro over a stack of two
payload buffers (2 x 46.8 um). With the stack on the macro grid at 2.16 um,
a 2.88 um gap between the buffers and the north row 0.78 um under the die
edge, a row of logic at least 7.5 um tall is left between the halos only
for a height near 195 um:

.. math::

   H = 2.16 + 2 \times 46.8 + 2.88 + 11.52 + 84 + 0.78 = 194.94\ \mathrm{um}

At 1.05:1 (190.4 um) that channel shrinks to about 3 um, and at 1.25:1
(174.5 um) the stack no longer fits under the north row. The aspect ratio
is therefore the lowest allowed, 1:1. On the row grid H is 722 rows of
0.27 um and W is 3,615 sites of 0.054 um:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative
     - Low-power revision
   * - Die
     - 195.21 x 194.94 um, a rectangle
     - 250.614 x 224.1 um box, an L
   * - Die area
     - 38,054.2 um2
     - 56,162.6 um2 (box), 48,674.3 um2 (L)
   * - Aspect ratio
     - 1.0014
     - 1.118 (box)
   * - Utilization at global placement
     - 59.94%
     - 46.92%

Taps scale with the area: the rectangle holds 7,036.6 um2 of cells and
taps at global placement, 30 um2 fewer than the L.

Regions
-------

The receive side is far larger than the send side: its nine macros with
halos take about 13,970 um2, and its units hold about 10,100 of the 12,515
flops. Splitting the die into a send half and a receive half would leave
the south half with too few rows for its logic (design review, finding
20), so the regions are drawn by area around the data flow:

- Send side, north-west: the address-handle tag with its pins towards the
  intake at the ``wr_`` and ``fill_`` pins, the two entry macros facing
  each other across the cache's read channel, and the send context facing
  east. The header builder ends at the ``tx_`` pins in the north-east
  corner.
- Claim cluster, north of the midline on the east side: the receive
  context facing east, the claim unit's two index register files facing
  it across the claim logic, and the multicast table at the east edge
  with its pins towards the replicator.
- Receive side, south: the RX parser behind the ``rx_`` pins in the
  south-east, the four payload buffers in two facing pairs stacked in the
  south-west between the RX side and the writer at the ``dma_`` pins, the
  completion stage at the south edge by the ``cq_`` pins and the ring node
  by the ring pins.

The regions are not fences. ``scripts/region_areas.py`` measures each
one's free rows against the cell area of the units drawn for it at global
placement (``runs/rect_floorplan.rst``):

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 18 18 20

   * - Region
     - Area (um2)
     - Share
     - Free rows (um2)
     - Cells in it (um2)
     - Density
   * - Send
     - 12,158
     - 31.9%
     - 5,976
     - 1,763
     - 29.5%
   * - Claim cluster
     - 6,434
     - 16.9%
     - 2,077
     - 1,086
     - 52.3%
   * - Receive
     - 19,462
     - 51.1%
     - 10,118
     - 4,188
     - 41.4%

The receive side (claim cluster and south) takes 68% of the die and the
send side 32%, the header corner included. Every region stays under the
placer's target density of 60%.

Pins
----

The ``rx_`` and ``tx_`` streams (294 and 332 pins) face the transport block
on the east edge, ``tx_`` from 152 um up, north of the multicast table, and
``rx_`` in the south half. The ``wr_``, ``fill_``, ``db_`` and ``dma_``
ports (769 pins) keep the released order on the west edge, and ``cq_``,
the clocks and resets, ``scan_`` and the ring (490 pins) stand on the
south edge in that order from the west, ``cq_`` under the completion stage
and the ring under the ring node. The north edge, which faces the other
engine, has no pin. On M4 tracks at 0.048 um with two tracks a pin the
stream pins need 60 um of the east edge and the host pins 74 um of the
west edge; the south pins on M5 clear of the straps need about 53 um. Port
budgets are unchanged.

Header path
-----------

The hit stays at the released 5 cycles, because the RTL is the low-power
revision's, so the 256-bit slot multiplexer from the entry macros to the
east edge must fit the existing stages: job register to header slot, slot
to ``tx_tdata``, and ``tx_tdata`` to the pin within its 470 ps. A failing
stage would be fixed by moving the cache or the job registers east, never
by a stage. The three stages and the ``tx_`` outputs are reported by
``flow/header_stages.tcl`` at each stage of the layout.

Grid, clock and spares
----------------------

The grid keeps the released layers and pitches, laid out afresh for the
rectangle: M1 and M2 rails, M5 straps at 5.4 um and M6 straps at 5.4 um,
M7 straps at 10.8 um as the supply pins. The worst drop of the released
levels sits at the two index register files, so the grid keeps the
low-power layout's 5.4 um strap pitch over them (design review, finding
22), and the drop is expected near that layout's 0.92%. The clock tree,
the macro clock gates and the grade's 288 spare cells are placed as in the
low-power revision, by query over the new outline.

Derivative with a 512-entry address-handle cache
================================================

The four-port NIC's next chip serves about twice as many UD destinations
per port, and with one outstanding miss served in order, every miss stops
all sends for a fill's round trip. The derivative doubles the cache to 512
entries in the same slot: the low-power revision's function with a larger
cache, synthesized and laid out afresh in the released L with the released
pins and pin order, at 850 MHz. Its RTL and testbench changes are
``ah512/rtl.patch`` and ``ah512/tb.patch``, applied after the low-power
revision's patches to a copy (``make ah512-source``), and its build is
``make ah512-TARGET`` into ``build/ah512``, with the low-power layout
settings and those of ``flow/ah512.tcl`` (``CACHE_ENTRIES = 512``).

Memories and banks
------------------

The cache becomes two banks selected by ``ah[8]``. Each bank has a
256x32 tag macro and one 256x256 entry macro that holds the whole entry,
so a lookup or a fill clocks one tag and one entry macro of one bank:

.. list-table::
   :header-rows: 1
   :widths: 24 24 26 26

   * - Instance
     - Macro
     - Size (um)
     - Word
   * - ``u_ah_tag0``, ``u_ah_tag1``
     - fakeram7_256x32
     - 8.36 x 42.0
     - valid in [16], ``ah[23:9]`` in [14:0], 0 elsewhere
   * - ``u_ah_entry0``, ``u_ah_entry1``
     - fakeram7_256x256
     - 33.25 x 84.0
     - entry in [191:0], header sum in [207:192], 0 elsewhere

The tag compare takes 16 bits, the valid bit and ``ah[23:9]``. A lookup
enables the addressed bank's tag and entry only, and a fill writes the
addressed bank only. The clear after a core reset and an ``AH_INVALIDATE``
of all entries write one index in both banks in each cycle, so the clear
still takes 256 cycles; an ``AH_INVALIDATE`` of one handle clears index
``ah[8:0]``. The new wrapper gates its macro's clock with the macro's own
enable, as the low-power revision's wrappers do. The 14 macros take

.. math::

   15{,}774 - 351.1 - 2 \times 1{,}404.5 + 2 \times 351.1 + 2 \times 2{,}793.0
   = 18{,}902\ \mathrm{um^2}

Hit stages
----------

The hit stays at exactly 5 cycles, and miss, fill, drop, credit and clear
timing are the low-power revision's. A 256-bit bank multiplexer stands
before the job register at edge 2, selected by the issued request's
``ah[8]``, which the intake still holds in that cycle, as the tag compare
already assumes. The macro read to the job register keeps about 830 ps
after the macro's 240 ps read with derating, so the multiplexer fits. The
stages after it (job register to header slot, slot to ``tx_tdata``,
``tx_tdata`` to the pin within 470 ps) are those of the released RTL, and
a failing stage is fixed by placement, macro orientation or sizing, never
by a stage.

Area and utilization
--------------------

The RTL adds the bank select, the multiplexer and takes one tag bit away,
so the first synthesis gives 32,672 standard cells (low-power 32,679), and at global
placement the cells and taps take 7,070.4 um2. The utilization at global
placement follows from the fixed outline:

.. math::

   U = \frac{7{,}070.4 + 18{,}902.0}{48{,}674.3} = 53.36\%

This is a consequence of the slot, not a target. The floorplan check holds
the level to 53.4 +/- 1% (``floorplan_utilization_pct``). Free rows outside
the macros and their 2 um halos shrink to about 25,300 um2, so the cells
stand near 28% local density on average.

Macro plan
----------

The five macros of the north-west band need 91.6 um of width (the two tags
stacked in one column), against 58.5 um in the low-power layout. West of
the receive context's released column (x 120.1 to 136.8 um) that leaves no
channel between the entry macros, so the receive context moves down one
macro grid step to y = 54.0 um, its only legal place in the column, where
it ends 0.24 um under the band. The band then runs from the tags at
x = 16 um to the send context's east edge at 135.1 um:

- the tags at the west margin with their pins towards the intake;
- the entry macros facing each other across a 20 um channel that holds
  the bank multiplexer and the job registers, where both macros' read and
  write buses meet;
- the send context facing east towards the header corner, which keeps
  32.0 um in front of the ``tx_`` pins (at least 30 um required).

The first global route sized the channel (``runs/ah512_floorplan.rst``).
The other macros stand as in the low-power layout.

Power and grid
--------------

Each lookup or fill clocks one entry macro where the low-power revision
clocks two, so the entries' macro clock power about halves, while the 14th
macro adds the limits' 3 mW. The projection is about 65 mW against the
goal of 78.0 mW, from sign-off's ``power`` check on the workload run, whose
16 handles have distinct ``ah[7:0]`` and so the same traffic. The grid is
the low-power layout's, with its 5.4 um M5 strap pitch over both index
register files, where the worst drop stands. The clock tree and the macro
clock gates are built as in the low-power revision, the grade's 288 spare
cells are placed, and the abstract is the L. The held fill entry drives
both entry macros' write data, so hold padding for those pins goes on
branches of their own, off the stem that the header sum shares
(``macro_hold_branch_pins``).

Verification
============

The testbench is written from the interface specification, with a reference
model, by someone other than the RTL's author. Each failing case in the design
review names the run that is to check it. The sustained workload run prints
``FIGURE rx_beats_per_kcycle N`` and ``FIGURE tx_beats_per_kcycle N``, the
beats per 1,000 cycles on each stream over a window of at least 5,000 cycles,
with unicast packets of random length from 256 B to 4 KB on RX, work requests
that all hit on TX, sources always valid and sinks always ready. Both must be
at least 990. Any RTL restructuring must keep the port trace of the full
testbench equal, cycle for cycle, to that of the first freeze candidate. The
functional mends to the writer, replicator and ring node change three runs'
traces, which ``make check-trace-base`` holds to their listed first
differences.
