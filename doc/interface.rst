===================================
Rotorua-UDE interface specification
===================================

Rotorua-UDE sits between the host side of one port (work requests,
address-handle fills, doorbells, DMA writes and completions) and the port's
transport block (a header stream out and a packet stream in). You configure
it over the register ring. All ports except the ring run on ``clk``. The
ring ports run on ``ring_clk``, which is asynchronous to ``clk``.

Conventions
===========

Edges are rising edges of the port's clock. A transfer on a valid/ready port
happens at an edge that samples valid and ready high. Once an output valid is
high it stays high, with its data stable, until the transfer, except when the
domain enters reset. No output valid waits for its ready.

No output depends combinationally on an input, and a ready does not follow
its valid within a cycle.

Byte k of a 256-bit beat is bits [8k+7:8k], and byte 0 is the first byte on
the wire. A multi-byte field in a table or in a register holds its numeric
value and goes on the wire most significant byte first. For example, the
source MAC 02:00:00:00:00:01 is 0x0200_0000_0001, and the address 10.0.0.1 is
0x0A00_0001. Reserved fields are ignored on input and zero on output, except
that reserved bits of QP contexts and group entries are stored and read back
as written. Write them as 0.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 250 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1, 1
     - Work request handshake
   * - ``wr_data``
     - in
     - 128
     - Work request (see Work requests)
   * - ``fill_req_valid``, ``fill_req_ready``
     - out, in
     - 1, 1
     - Miss request handshake
   * - ``fill_req_ah``
     - out
     - 24
     - Address handle that missed
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - Fill handshake
   * - ``fill_ah``
     - in
     - 24
     - Address handle that the fill answers
   * - ``fill_data``
     - in
     - 256
     - Address-handle entry
   * - ``db_valid``, ``db_ready``
     - in, out
     - 1, 1
     - Doorbell handshake
   * - ``db_qp``
     - in
     - 8
     - QP index
   * - ``db_prod_index``
     - in
     - 16
     - New receive producer index of the QP (absolute, not an increment)
   * - ``dma_valid``, ``dma_ready``
     - out, in
     - 1, 1
     - DMA write beat handshake
   * - ``dma_data``
     - out
     - 256
     - Write data, bytes [``dma_bytes``-1:0] are written
   * - ``dma_qp``
     - out
     - 8
     - QP index
   * - ``dma_wqe_index``
     - out
     - 16
     - Receive WQE index (the consumer index claimed)
   * - ``dma_offset``
     - out
     - 16
     - Byte offset in the receive buffer
   * - ``dma_bytes``
     - out
     - 6
     - Byte count, 1 to 32
   * - ``dma_last``
     - out
     - 1
     - Last beat of the replica
   * - ``cq_valid``
     - out
     - 1
     - One 32-byte completion in this cycle (no ready)
   * - ``cq_data``
     - out
     - 256
     - Completion
   * - ``cq_credit``
     - in
     - 1
     - One-cycle pulse, one credit
   * - ``cq_active``
     - out
     - 1
     - High when the core is out of reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 96
     - Ring flit in, on ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 96
     - Ring flit out, on ``ring_clk``
   * - ``tx_tvalid``, ``tx_tready``
     - out, in
     - 1, 1
     - Header stream handshake
   * - ``tx_tdata``, ``tx_tkeep``, ``tx_tlast``
     - out
     - 256, 32, 1
     - Header beat, byte enables, last beat
   * - ``tx_tuser``
     - out
     - 41
     - Header sideband (see Transmit header)
   * - ``rx_tvalid``, ``rx_tready``
     - in, out
     - 1, 1
     - Packet stream handshake
   * - ``rx_tdata``, ``rx_tkeep``, ``rx_tlast``
     - in
     - 256, 32, 1
     - Packet beat, byte enables, last beat
   * - ``rx_tuser``
     - in
     - 3
     - Packet sideband (see Receive stream)

QP context
==========

Each of the 256 QPs has a 128-bit context. The block keeps a send copy and a
receive copy with the same layout and writes both in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [1:0]
     - State: 0 RESET, 1 INIT, 2 RTR (may receive), 3 RTS (may receive and
       send)
   * - [2]
     - ``block_mcast_loopback``. In the ECO revision a multicast replica
       that returns to this QP is skipped (Multicast loopback). The base
       revision reads the bit and ignores it.
   * - [31:8]
     - QPN of this QP
   * - [47:32]
     - P_Key
   * - [79:48]
     - Q_Key
   * - [87:80]
     - Completion queue number
   * - [7:3], [127:88]
     - Reserved, stored and read back as written. Write them as 0.

Send
====

Work requests
-------------

Only UD SEND is supported.

.. list-table:: ``wr_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [7:0]
     - Send QP index
   * - [31:8]
     - Address handle: cache index ``ah[7:0]`` (bits [15:8]), tag
       ``ah[23:8]`` (bits [31:16])
   * - [55:32]
     - Destination QPN
   * - [87:56]
     - Q_Key. When its bit 31 is set, the send context's Q_Key is sent
       instead.
   * - [103:88]
     - Payload length in bytes
   * - [119:104]
     - WQE index
   * - [120]
     - Solicited event (BTH SE)
   * - [127:121]
     - Reserved

The payload length must be 0 to 4,096 bytes, the MTU of the port. Which
revisions check it:

.. list-table:: Length check by revision
   :header-rows: 1
   :widths: 40 60

   * - Revision
     - A work request above 4,096 bytes
   * - Base, ECO and low-power revisions (850 MHz), 1 GHz grade
     - Not checked: you must not post one
   * - Length-check revision (1 GHz grade, metal-only ECO)
     - Dropped and counted in 0x011A, as below

Where the length is not checked, a longer request is sent like any other and
is not counted. Its length goes out unchanged in ``tx_tuser``, and the IPv4
total length and the UDP length of the header are taken modulo 2^16. Up to
65,480 bytes both fields are correct, but a receiver of this design drops the
packet as BAD_PACKET because its length is above 4,096 bytes. Above 65,480
bytes the IPv4 total length wraps (65,481 bytes gives 0), and above 65,500
bytes the UDP length wraps as well (65,501 bytes gives 0). The header
checksum is computed over the wrapped total length.

A work request whose send context is not in RTS is dropped and counted in
0x011A, and it sends no header. In the length-check revision a work request
whose payload length is above 4,096 bytes is dropped in the same way, whatever
its send context's state; a request of exactly 4,096 bytes is sent. A request
that is both over length and on a QP not in RTS is counted once. A dropped
request's handle is looked up first, so a miss still makes a fill request and
the fill is written, and the request is dropped once the fill is written.
Headers leave in the order in which their work requests were accepted, and a
dropped request takes no place in that order.

Take the edge that accepts a work request as edge 0. A dropped request that
hits returns its header slot (its credit) at edge 4, and one that misses two
edges after its fill is written, so dropped requests never hold back later
ones. With ``wr_valid`` held high, dropped requests that hit are
accepted at one each second cycle, the rate of sent requests with ``tx_tready``
high, however many follow one another, and a request that can be sent and
follows any number of dropped ones is accepted at the same rate and sent.
Every request of 4,096 bytes or less behaves in the length-check revision as in
the 1 GHz grade, cycle for cycle.

``wr_ready`` can be low in any cycle. It is always low while
``CONTROL.enable`` is 0 and while an ``AH_INVALIDATE`` runs.

Address-handle cache and fills
------------------------------

The cache is direct mapped with 256 entries (512 in the derivative with
the larger cache, see its section). A work request hits when the tag word
at ``ah[7:0]`` is valid and holds ``ah[23:8]``.

.. list-table:: Address-handle entry (``fill_data``)
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [47:0]
     - Destination MAC
   * - [95:48]
     - Source MAC
   * - [127:96]
     - Destination IPv4 address
   * - [159:128]
     - Source IPv4 address
   * - [167:160]
     - Traffic class (IPv4 DSCP and ECN byte)
   * - [175:168]
     - TTL
   * - [191:176]
     - UDP source port
   * - [255:192]
     - Reserved

Bits [127:0] are stored in ``u_ah_entry_lo`` and bits [255:128] in
``u_ah_entry_hi``. The tag word in ``u_ah_tag`` holds ``ah[23:8]`` in [15:0]
and the valid bit in [16], and the other bits are 0.

On a miss the block raises ``fill_req_valid`` with the handle in
``fill_req_ah`` and holds all later work requests until the miss is filled.
At most one miss is outstanding. A miss is outstanding from the edge at which
``fill_req_valid`` rises, whether or not the request has been taken, until its
fill is written. A fill is taken when a miss is outstanding and ``fill_ah``
equals its handle. It writes the tag and both entry halves in one cycle. Any
other fill is accepted and discarded, and counted in 0x011B. Out of reset a
fill is always accepted in the end, whatever the other ports do.

Transmit header
---------------

Each header is 62 bytes in two beats. Beat 0 carries bytes 0 to 31 with
``tx_tkeep`` all ones. Beat 1 carries bytes 32 to 61 in its bytes 0 to 29,
with ``tx_tkeep`` 0x3FFF_FFFF, bytes 30 and 31 zero and ``tx_tlast`` high.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Bytes
     - Field
     - Value
   * - 0-5
     - Destination MAC
     - Entry [47:0]
   * - 6-11
     - Source MAC
     - Entry [95:48]
   * - 12-13
     - EtherType
     - 0x0800
   * - 14
     - IPv4 version and IHL
     - 0x45
   * - 15
     - Traffic class
     - Entry [167:160]
   * - 16-17
     - IPv4 total length
     - 52 + len + pad
   * - 18-19
     - Identification
     - 0
   * - 20-21
     - Flags and fragment offset
     - 0x4000
   * - 22
     - TTL
     - Entry [175:168]
   * - 23
     - Protocol
     - 17
   * - 24-25
     - Header checksum
     - IPv4 header checksum over bytes 14 to 33
   * - 26-29
     - Source IPv4 address
     - Entry [159:128]
   * - 30-33
     - Destination IPv4 address
     - Entry [127:96]
   * - 34-35
     - UDP source port
     - Entry [191:176]
   * - 36-37
     - UDP destination port
     - 4791
   * - 38-39
     - UDP length
     - 32 + len + pad
   * - 40-41
     - UDP checksum
     - 0
   * - 42
     - BTH opcode
     - 0x64 (UD SEND only)
   * - 43
     - SE, M, pad count, TVer
     - SE in bit 7, M = 0, pad in bits 5:4, TVer = 0
   * - 44-45
     - P_Key
     - Send context P_Key
   * - 46
     - Reserved
     - 0
   * - 47-49
     - Destination QPN
     - Work request
   * - 50
     - AckReq and reserved
     - 0
   * - 51-53
     - PSN
     - WQE index, zero-extended
   * - 54-57
     - DETH Q_Key
     - Work request, or send context when its bit 31 is set
   * - 58
     - Reserved
     - 0
   * - 59-61
     - Source QPN
     - Send context QPN

Here len is the payload length and pad = (4 - len mod 4) mod 4. The
transport block appends the payload, the pad and the 4-byte ICRC.

.. list-table:: ``tx_tuser``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [0]
     - Start of packet, high on beat 0 only
   * - [8:1]
     - Send QP index
   * - [24:9]
     - WQE index
   * - [40:25]
     - Payload length in bytes

Bits [40:1] are the same on both beats.

Latency and rate
----------------

Take the edge that accepts a work request as edge 0. When the request hits,
``tx_tvalid`` of its beat 0 is sampled high at edge 7 or earlier, provided
the TX stream is idle with ``tx_tready`` high, no earlier request is still
waiting, ``CONTROL.enable`` is 1, and no ring access takes the send context
or the cache macros meanwhile. Each such ring access can add one cycle. With
every request hitting and ``tx_tready`` always high, the TX stream carries
one beat per cycle, which is one work request each second cycle.

Receive
=======

Receive stream
--------------

.. list-table:: ``rx_tuser``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [0]
     - Error (ICRC or link), valid from the first beat and constant to the
       last
   * - [1]
     - Loopback, valid from the first beat and constant to the last
   * - [2]
     - Start of packet, high on the first beat only

``rx_tkeep`` is all ones except on the last beat, where it is contiguous from
byte 0. The ICRC has already been checked and removed. After reset, and
between packets, beats without ``rx_tuser[2]`` are taken and discarded. A
beat with ``rx_tuser[2]`` in the middle of a packet ends the current packet
there and starts the next one. The ended packet has a length error if its
header was complete, and is a bad packet otherwise.

A packet carries Ethernet (14 bytes), IPv4 (20), UDP (8), BTH (12) and
DETH (8) at the byte positions of the transmit header, then the payload and
its pad. The payload length is

.. math::

   len = \mathrm{UDP\ length} - 32 - pad

with pad from the BTH. The stream length must equal 14 + IPv4 total length
- 4, which is 62 + len + pad. The IPv4 header checksum, TTL, identification
and flags are not checked.

A packet is multicast when its destination IPv4 address is in 224.0.0.0/4
and its destination QPN is 0xFF_FFFF. Any other packet is unicast and is
delivered to QP index ``destination QPN[7:0]``.

Checks and drop reasons
-----------------------

A packet is counted under the first packet check it fails (BAD_PACKET, then
UNKNOWN_GROUP) and makes no replica. Each replica is counted under the first
replica check it fails, in the order of the table, and is skipped without a
claim.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Reason
     - Applies to
     - Counter
     - Condition
   * - BAD_PACKET
     - packet
     - 0x0111
     - ``rx_tuser[0]`` set, EtherType not 0x0800, IPv4 version not 4 or IHL
       not 5, protocol not 17, UDP destination port not 4791, opcode not
       0x64, TVer not 0, UDP length not IPv4 total length - 20, UDP length
       below 32 + pad, len above 4,096, or the packet ended before its header
       was complete
   * - UNKNOWN_GROUP
     - packet
     - 0x0112
     - Multicast, and the group entry does not hold the group address, or
       its count is 0 or above 16
   * - LOOPBACK
     - replica
     - 0x011C
     - ECO revision only. Multicast, ``rx_tuser[1]`` set, the context has
       ``block_mcast_loopback`` set and its QPN equals the DETH source QPN
   * - BAD_QP
     - replica
     - 0x0113
     - Receive context state not RTR or RTS, or (unicast) destination QPN
       not the context QPN
   * - PKEY
     - replica
     - 0x0114
     - P_Key bits [14:0] differ from the context's, or bit 15 is 0 in both
   * - QKEY
     - replica
     - 0x0115
     - DETH Q_Key not the context Q_Key
   * - NO_BUFFER
     - replica
     - 0x0116
     - Receive queue empty (producer index equals consumer index)
   * - LENGTH
     - packet
     - 0x0117
     - Stream length wrong, found at the last beat

Every packet whose start beat is taken is counted in 0x0110. LENGTH is
counted for each packet that passed both packet checks and has a wrong
stream length, whatever became of its replicas.

Multicast groups
----------------

The group table has 64 entries. A packet's entry index is the XOR of the
six-bit groups of its 32-bit group address ``a``:

.. code-block:: text

   a[5:0] ^ a[11:6] ^ a[17:12] ^ a[23:18] ^ a[29:24] ^ {4'b0, a[31:30]}

.. list-table:: Group entry
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [31:0]
     - IPv4 group address
   * - [36:32]
     - Count of attached QPs, 0 to 16
   * - [39:37]
     - Reserved, stored and read back as written. Write them as 0.
   * - [167:40]
     - 16 slots of one QP index each, slot s in bits [47+8s:40+8s]
   * - [255:168]
     - Reserved, stored and read back as written. Write them as 0.

The first ``count`` slots are replicated in slot order. A QP that appears in
two slots gets two replicas, which take consecutive buffers.

Delivery
--------

Each replica that claims a buffer writes the 40-byte GRH and then the
payload. For RoCEv2 over IPv4, GRH bytes 0 to 19 are zero and bytes 20 to 39
are the received IPv4 header (packet bytes 14 to 33).

.. list-table:: DMA beats of one replica
   :header-rows: 1
   :widths: 25 20 20 35

   * - Beat
     - ``dma_offset``
     - ``dma_bytes``
     - ``dma_data`` bytes
   * - GRH 0
     - 0
     - 32
     - GRH bytes 0 to 31
   * - GRH 1
     - 32
     - 8
     - GRH bytes 32 to 39
   * - Payload k
     - 40 + 32k
     - min(32, len - 32k)
     - Payload bytes 32k onwards

Every beat carries the replica's ``dma_qp`` and ``dma_wqe_index``.
``dma_last`` is high on the replica's final beat, which is GRH 1 for a
zero-length payload. Replicas are written one after another in issue order,
which is packet order and then slot order. You should treat each beat as a
complete write, because a core reset can end a replica without
``dma_last``.

Completions
-----------

.. list-table:: ``cq_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [15:0]
     - WQE index
   * - [23:16]
     - QP index
   * - [31:24]
     - Completion queue number (receive context)
   * - [55:32]
     - Source QPN (DETH)
   * - [63:56]
     - Status: 0 success, 1 length error
   * - [79:64]
     - Byte length: 40 plus the payload bytes written
   * - [80]
     - GRH present, always 1
   * - [81]
     - Multicast
   * - [82]
     - Solicited event (BTH SE)
   * - [83]
     - Loopback (``rx_tuser[1]``)
   * - [111:96]
     - P_Key of the packet
   * - [143:112]
     - Source IPv4 address
   * - [95:84], [255:144]
     - Zero

A replica's completion is sent after its last DMA beat has been taken and
after its packet's length verdict is known. Completions leave in replica
order, one per cycle at most, and only with a credit. Replicas completed with
status 0 are counted in 0x0118.

The block's credit counter is 0 after a core reset. A ``cq_credit`` pulse
sampled at an edge where ``cq_active`` is high adds one credit, and each
``cq_valid`` cycle spends one. Pulses sampled while ``cq_active`` is low are
ignored. The counter holds up to 1,023 credits, and the completion engine
must not grant more than that.

Length errors
-------------

When the stream length is wrong, each replica of the packet that claimed a
buffer, started or not, completes with status 1. It writes the GRH and the
payload bytes that were received, up to the stated length, with ``dma_last``
on its final written beat. Replicas not yet issued when the error is found
are skipped without a claim.

Rate
----

With ``dma_ready`` always high and only unicast traffic, RX takes one beat
per cycle for packets of 10 beats and more (a payload of 225 bytes and up).
A multicast packet to N QPs holds the DMA port for N x (B + 2) cycles plus a
fixed latency, where B = ceil(len / 32). Outside the index clear that
follows a core reset, a doorbell is accepted no later than 8 cycles after
``db_valid`` is first sampled high, however busy the claim loop is.

Receive queues
--------------

The producer index of a QP is written by doorbells and the consumer index is
advanced by claims. Both are 16 bits and the queue is empty when they are
equal. A core reset sets both to 0 for every QP. Each claim takes WQE index = consumer index and then increments the
consumer index modulo 2^16.

Register ring
=============

The ring is slotted, with one flit per ``ring_clk`` cycle and no
back-pressure. A slot with ``ring_in_valid`` low is empty. The node registers
each flit, which leaves one cycle after it arrives.

.. list-table:: Flit
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [95:94]
     - Kind: 0 read request, 1 write request, 2 response, 3 other
   * - [93:90]
     - Hops. A request with hops 0 is for this node.
   * - [89:88]
     - Status of a response: 0 OK, 1 ERROR, 2 RETRY
   * - [87:80]
     - Tag, copied into the response
   * - [79:64]
     - Word address
   * - [63:0]
     - Write data, or read data in a response

A request with hops other than 0 is passed on with hops reduced by one.
Responses and kind 3 flits pass unchanged. When a request for this node
arrives and the node is idle, the node takes it and the slot leaves empty.
The node puts its response into the first empty slot that arrives after the
access completes. A response has kind 2, hops 0, the request's tag and
address, and in its data field the read data of a successful read or else
the request's own data. A request for this node that
arrives while the node still holds one is turned in place into a RETRY
response.

The node answers ERROR for an unmapped address, a write to a read-only
register, and any core register or table while the core is in reset.

.. list-table:: Address map (64-bit words)
   :header-rows: 1
   :widths: 17 20 10 10 43

   * - Address
     - Name
     - Domain
     - Access
     - Contents
   * - 0x0000
     - ID
     - ring
     - RO
     - 0x0000_0000_5544_0001
   * - 0x0001
     - STATUS
     - ring
     - RO
     - [0] core in reset, [1] ``CONTROL.enable``, both synchronized.
       STATUS[1:0] read 0 in reads taken up to edge 3 after a ring reset
       ends (edge 0 being the first that samples ``ring_rst_n`` high, edge
       4 with a slow first flop), whatever the core's state.
   * - 0x0002
     - SCRATCH
     - ring
     - RW
     - 0 after a ring reset
   * - 0x0100
     - CONTROL
     - core
     - RW
     - [0] enable, 0 after a core reset
   * - 0x0101
     - AH_INVALIDATE
     - core
     - WO
     - [23:0] handle, [32] all entries. Reads return 0.
   * - 0x0110-0x011C
     - Counters
     - core
     - RO
     - See below
   * - 0x011D-0x011F
     - Reserved
     - core
     - RO
     - Read 0
   * - 0x1000 + 2q + w
     - QP context q, word w
     - core
     - RW
     - w = 0 bits [63:0], w = 1 bits [127:64]
   * - 0x2000 + q
     - Producer index of QP q
     - core
     - RW
     - [15:0]
   * - 0x2100 + q
     - Consumer index of QP q
     - core
     - RW
     - [15:0]
   * - 0x3000 + 4g + w
     - Group entry g, word w
     - core
     - RW
     - Bits [64w+63:64w]

Registers
---------

``CONTROL.enable`` gates work requests. Clearing it does not cancel an
outstanding miss, whose fill is still taken.

A write to ``AH_INVALIDATE`` holds ``wr_ready`` low, waits until no accepted
work request is still in the lookup pipeline and no miss is outstanding,
clears the valid bit at the handle's cache index ``ah[7:0]`` (or at all 256
indices when bit 32 is set), and then answers OK. The valid bit is cleared
whatever tag the entry holds, so another handle that shares the index is
fetched again on its next use. A work request accepted after the response
misses on the invalidated handle.

The wait has no time-out. A miss that is outstanding when the write arrives
must be answered by its fill first, and so must a miss of the one request
that may wait behind it at the intake. Until then the node holds the write,
answers every other request for this node with RETRY (ID, STATUS and SCRATCH
included) and keeps ``wr_ready`` low. You must therefore answer every fill
request, because the node serves no other ring access until you do. A fill
with another handle is discarded and does not end the wait. A core reset
ends it, and the write is then answered ERROR.

After a core reset the cache clears the valid bits of all 256 entries, one
per cycle, and holds work requests meanwhile. An ``AH_INVALIDATE`` written
during that clear is answered when the clear ends.

The counters are 32 bits in [31:0] and saturate at 0xFFFF_FFFF. They clear
on a core reset, not on a read.

.. list-table:: Counters
   :header-rows: 1
   :widths: 15 85

   * - Address
     - Count
   * - 0x0110
     - Packets started
   * - 0x0111 to 0x0117
     - Drops, see Checks and drop reasons
   * - 0x0118
     - Replicas delivered with status 0
   * - 0x0119
     - Headers sent
   * - 0x011A
     - Work requests dropped: send QP not in RTS, or (length-check revision)
       payload above 4,096 bytes
   * - 0x011B
     - Fills discarded
   * - 0x011C
     - Replicas skipped for multicast loopback (ECO revision, 0 in the base
       revision)

A QP context write to word 0 is held in a staging register. A write to word 1
writes word 1 and the staged word 0 into both copies in one cycle. A group
entry write to words 0 to 2 is staged the same way, and the write to word 3
writes the whole entry. There is one staging register for contexts and one
for group entries, so you must write all words of one context or entry in
order before starting another. The staging registers have no reset, so after
a reset of either domain you must start again at word 0. Reads return the
stored entry, not the staged words, and a context is read from the receive
copy.

Index access latency
--------------------

A read or write of a producer or consumer index (0x2000 to 0x21FF) has a
latency set by the two clocks and by the claims that compete with it. Take
the ``ring_clk`` edge at which the node takes the request as ring edge 0, and
number the ``clk`` edges from the first one after it (core edge 1). The claim
loop answers at core edge 10 + W, where W is the number of cycles that the
access waits for its slot. W is 0 when no claim competes, which is always the
case while no received packet is being replicated, and never more than 4.
The response then leaves on ``ring_out`` at the fourth ``ring_clk`` edge
after the first ``ring_clk`` edge that follows core edge 10 + W, or in the
first empty slot after that edge. The rule does not hold during the index
clear that follows a core reset, where the access waits for the clear to
end.

At 850 MHz and 250 MHz this gives the following ring edges, counted from the
edge that takes the request to the edge from which ``ring_out_valid`` carries
the response (testbench run ``test=ring_flood``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - W
     - Response at ring edge
   * - 0
     - 7
   * - 1
     - 7 or 8, by the phase of the clocks
   * - 2 or 3
     - 8
   * - 4
     - 8 or 9, by the phase of the clocks

The rule assumes that each synchronizer flop resolves at the edge that
samples a change. In silicon a change close to a sampling edge can resolve
one edge later in each of the two crossings, which gives up to ring edge 9
with W = 0 and ring edge 10 with W = 4.

Where requests meet
===================

Inside the block each index operation has one slot of the claim loop, and
every shared single-port macro gives a ring access the port for one cycle.
At the ports this appears as a window. A change (a doorbell or a ring write)
is seen by each packet or work request that starts after the change has
completed at its port, and by none that finished before the change began.
Between the two, either outcome is allowed, but a user sees the whole change
or none of it.

A doorbell begins at its transfer. It takes its slot of the claim loop at
most 12 cycles later, outside the index clear that follows a core reset, and
counts as completed 12 cycles after its transfer. A ring write begins when
its request is taken at ``ring_in`` and completes when its response leaves
on ``ring_out``. A replica starts at the transfer of its packet's second beat
and finishes at the first edge at which ``dma_valid`` carries its first DMA
beat. A work request starts at its transfer and finishes at the first edge at
which ``tx_tvalid`` carries its beat 0. For a group entry write, a packet
starts at the transfer of its second beat and finishes at the first DMA beat
of its first replica that writes, counted the same way, or, if none writes,
at the transfer of the second beat of the packet two places after it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Ring write of ``block_mcast_loopback`` and replicas of that QP in
       flight (ECO revision)
     - Replicas follow the old value up to one point of the issue order and
       the new value after it. A skipped replica finishes at the first DMA
       beat of the next replica that claims. The window applies.
   * - Doorbell and claim, one QP, same cycle
     - Slot arbitration (last row but one) decides. The second sees the first
       through forwarding, and neither index is lost.
   * - Doorbell and claim, one QP, adjacent cycles
     - Slot order. The later operation sees the earlier one through
       forwarding.
   * - Doorbell or claim on one lane, and an operation on another lane of
       the same word
     - The other lanes of the word are not changed. Both effects remain.
   * - Two doorbells to one QP
     - Doorbells take their slots in transfer order, and the later one sets
       the producer index.
   * - Ring index write and claim, one QP
     - The ring operation takes a slot like a doorbell. Slot order decides.
       A consumer index write after a claim replaces the claim's increment.
   * - Ring index write and doorbell, one QP
     - Slot order. The later one sets the producer index.
   * - Ring index read and claim or doorbell
     - Returns the index at the read's slot.
   * - Ring context write and a packet of that QP in flight
     - Each replica reads the receive context once and uses the old or the
       new context whole, never a mix. The window applies.
   * - Ring context write and a work request of that QP
     - The header uses the old or the new send context whole. The window
       applies.
   * - Ring group entry write and a multicast packet of that group
     - Each packet reads its entry once and uses the old or the new list
       whole. The window applies.
   * - Fill and lookup of one cache index
     - Work requests are looked up in acceptance order, and each request
       behind a miss is looked up after that fill is written. The result
       equals that of one request at a time, and so does the sequence of
       ``fill_req_ah``.
   * - ``AH_INVALIDATE`` and work requests
     - Requests accepted before the write's request is taken are looked up
       before the entry is cleared. Requests accepted after its response miss
       on the handle. Requests in between may do either.
   * - ``AH_INVALIDATE`` and an outstanding miss
     - The invalidate waits until the fill is written, so no fill can
       reinstall an entry after the invalidate completes.
   * - Ring access and the pipeline on ``u_ctx_send``
     - Context writes take the port for one cycle, and the TX read waits
       one cycle.
   * - Ring access and the pipeline on ``u_ctx_recv``
     - Context reads and writes take the port for one cycle, and the replica
       check read waits one cycle.
   * - Ring access and the pipeline on ``u_mcast_group``
     - Group reads and writes take the port for one cycle, and the group
       lookup waits one cycle.
   * - Ring access and the pipeline on ``u_ah_tag``
     - Only ``AH_INVALIDATE`` writes the tag, and it runs while no lookup is
       in the pipeline.
   * - Ring index access and the claim loop on ``u_idx_prod``, ``u_idx_cons``
     - One slot each, as above. A doorbell or ring operation that has
       waited 4 cycles takes the next slot and holds the replicator one
       cycle. When both have waited, the ring operation goes first.
   * - Two ring requests for the node
     - One at a time. The second gets RETRY.

``u_ah_entry_lo``, ``u_ah_entry_hi``, the payload buffers and ``u_cq_stage``
have no ring access.

Resets
======

Each reset passes two flops in its own domain. A reset takes effect when one
edge of its domain's clock samples the pin low. There is no other minimum
width. Count the first edge that samples the pin low as edge 0. The
synchronized reset is asserted after edge 1, and the domain's registers take
their reset values at edge 2. Ready outputs are low from edge 1 on, so no
transfer is taken at edge 2 or later. Valid outputs and ``ring_out_valid``
are low from edge 2 on. ``cq_active`` is low from edge 1 on, like the
readies. A completion sampled at edge 2 is a completion like any other and
spends a credit. A transfer at edge 1 is taken before the reset and is then
lost with the rest of the state. Count the first edge that samples the pin
high as edge 0. The logic leaves reset at edge 1 and the first transfer can
be taken at edge 2. A slow first flop can add one edge. The clocks must run
during reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - Core reset alone (``rst_n``)
     - Ring reset alone (``ring_rst_n``)
   * - Outputs held low
     - ``wr_ready``, ``fill_ready``, ``db_ready``, ``rx_tready``,
       ``cq_active``, ``tx_tvalid``, ``dma_valid``, ``cq_valid``,
       ``fill_req_valid``
     - ``ring_out_valid``
   * - Cleared
     - Every ``clk`` register (CONTROL, counters, credit counter, staging
       registers, work requests in flight and the outstanding miss, RX
       packet state, payload buffers, replica contexts, completions not yet
       sent), both halves of the crossing, the valid bits of all 256 cache
       entries (one per cycle after release), and every producer and
       consumer index, which is set to 0 (one word per cycle for 64 cycles
       after release)
     - Every ``ring_clk`` register (SCRATCH, the node's held request) and
       both halves of the crossing
   * - Kept
     - QP contexts, the group table, and every ``ring_clk`` register
       outside the crossing
     - Every ``clk`` register outside the crossing, including CONTROL and
       the counters
   * - Cut short
     - A header after beat 0, a replica before ``dma_last``, the RX packet
       in progress
     - A ring access in flight, whose response is lost and whose effect on
       the core is whole or none. Flits that arrive during the reset are
       lost.
   * - The other domain
     - The node keeps forwarding flits, answers core requests with ERROR
       and shows STATUS[0] = 1. An access it had passed to the core is
       answered ERROR and its effect is whole or none. An access that the
       core completed before its reset acted may be answered OK with its
       result.
     - The core runs on and its traffic continues. A core access in
       progress completes, and its response is dropped.
   * - After release
     - ``wr_ready`` stays low until ``CONTROL.enable`` is set and the
       cache is cleared, and all fills are discarded until then. RX
       discards beats until a start beat. ``cq_active`` rises and the
       credit counter starts at 0.
     - Flits sampled from edge 2 on are forwarded, where edge 0 is the
       first edge that samples ``ring_rst_n`` high. Flits sampled earlier
       are lost.

Each domain sees the other's reset through a two-flop synchronizer. The core
side also holds a core reset until the ring side's view of it has come back,
and keeps its half of the crossing in reset until that view has gone, so a
core reset of any width is seen by both halves and no access that the ring
had passed to the core runs again after it. The node starts answering ERROR
within 3 ``ring_clk`` edges of the core entering reset, and serves the core
again once STATUS[0] reads 0.

Low-power revision
==================

The low-power revision at 850 MHz has the ECO revision's function. It gates
the macro clocks and banks of registers inside the block, and every port
behaves as in the ECO revision in every cycle, in reset and after it. Where
this specification names the ECO revision, the low-power revision is meant
too. Its ports, register map, latencies and rates are unchanged.

Compact derivative
==================

The compact derivative is the low-power revision's RTL byte for byte, laid
out in a rectangle for a two-port chip. Its ports, register map, latencies,
rates and reset behaviour are the low-power revision's, and so the ECO
revision's, in every cycle. Only the pins' places differ (see the
integration notes), so where this specification names the ECO or the
low-power revision, the derivative is meant too.

Derivative with a 512-entry cache
=================================

The derivative with a 512-entry cache has the low-power revision's ports,
register map (the ID register included), latencies, rates and reset
behaviour. Only the cache differs, and software sees it only in the miss
rate.

The cache is direct mapped with 512 entries in two banks. The index is
``ah[8:0]``: ``ah[8]`` selects the bank and ``ah[7:0]`` the word in it. A
work request hits when the addressed bank's tag word is valid and holds
``ah[23:9]``:

.. list-table:: Tag word of the 512-entry cache
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [14:0]
     - ``ah[23:9]``
   * - [15]
     - 0
   * - [16]
     - Valid
   * - [31:17]
     - 0

The entry macro of each bank holds the whole entry: ``fill_data[191:0]``
in [191:0] and the stored IPv4 header sum in [207:192]. A fill writes the
tag and entry of bank ``fill_ah[8]`` only. ``AH_INVALIDATE`` of one handle
clears index ``ah[8:0]`` and leaves the entry with the same ``ah[7:0]`` in
the other bank valid; ``AH_INVALIDATE`` of all entries and the clear after
a core reset clear both banks, one index of each per cycle, in 256 cycles
as before.

A lookup never meets a fill or an invalidate on the macros. While a miss
is outstanding no lookup issues; the fill writes its bank in the cycle in
which the job is handed to the header builder, and the next lookup, in
either bank and at any index, issues one cycle later at the earliest and
reads the written entry where the index is the same. An ``AH_INVALIDATE``
starts only when no lookup, miss or job is in flight, and work requests
wait while it runs. The hit takes exactly 5 cycles, as in the low-power
revision.

The ports therefore behave as the low-power revision's in every cycle up
to the first lookup whose outcome differs between 256 and 512 entries. Two
handles with equal ``ah[7:0]`` and different ``ah[8]`` no longer evict
each other, and an ``AH_INVALIDATE`` of one of them leaves the other valid.

Multicast loopback (ECO revision)
=================================

This section applies to the ECO revision. The base revision reads
``block_mcast_loopback`` and ignores it, and its counter 0x011C always reads 0.

The transport block can return a multicast packet that this port sent to the
receive stream, with ``rx_tuser[1]`` set, and the block takes that flag and the
DETH source QPN as received. Without the ECO such a packet is
also delivered to the QP that sent it, when that QP is attached to the group.
You stop this by setting ``block_mcast_loopback`` (bit [2]) in the QP's
context. A replica is then skipped when all of these hold:

- the packet is multicast,
- ``rx_tuser[1]`` is set on the packet,
- the receive context of the replica's QP has ``block_mcast_loopback`` set,
- the DETH source QPN equals the context QPN (bits [31:8]) in all 24 bits.

A skipped replica claims no buffer, makes no DMA write and no completion, and
is counted in 0x011C and in no other counter. The other replicas of the
packet are delivered as usual. Each replica is compared with the context of
its own QP, so a member that has the bit set but another QPN is not skipped.
Unicast packets are never skipped by this rule, whatever their loopback flag
and source QPN.

Order of the checks
-------------------

The loopback rule is the first replica check. A returned replica is therefore
counted as a loopback skip even when its QP is in RESET or INIT, its P_Key or
Q_Key differs, or its receive queue is empty.

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 56

   * - Order
     - Reason
     - Counter
     - Condition
   * - 1
     - LOOPBACK
     - 0x011C
     - The four conditions above
   * - 2
     - BAD_QP
     - 0x0113
     - As in Checks and drop reasons
   * - 3
     - PKEY
     - 0x0114
     - As in Checks and drop reasons
   * - 4
     - QKEY
     - 0x0115
     - As in Checks and drop reasons
   * - 5
     - NO_BUFFER
     - 0x0116
     - As in Checks and drop reasons

The packet checks come before any replica. A packet that fails BAD_PACKET
(for example with ``rx_tuser[0]`` set) or UNKNOWN_GROUP is counted there only,
and not in 0x011C.

Buffers and claims
------------------

A skipped replica leaves the consumer index of its QP unchanged, so the next
claim of that QP takes the buffer that the skipped replica would have taken.
This holds at every slot, from slot 0 to slot 15, and also when the claim
follows in the next cycle, as it does for a unicast packet to the sender right
behind a returned packet whose last slot is the sender. A QP that appears in
two slots is skipped in both.

When no replica of a packet claims a buffer, the payload buffer is freed at
once. A returned packet to a group whose only member is the sender is taken
from the receive stream and shows only in 0x0110 and 0x011C.

Replicas that are not yet issued when a length error is found are skipped
without a count (Length errors). A returned replica of a packet with a length
error is therefore counted in 0x011C only when it was issued before the error
was found.

Changing the bit with packets in flight
---------------------------------------

Each replica reads the receive context of its QP once, one cycle after it is
issued, or later while a ring access holds ``u_ctx_recv``. Replicas are issued
at most one per cycle, in packet order and then in slot order, and they read
their contexts in that same order. The write of context word 1 writes all 128
bits in one cycle, in which no replica reads. A change of
``block_mcast_loopback`` therefore splits the issue order in two: the replicas
that read before the write follow the old value, and all later replicas follow
the new value. Once a replica of a QP has followed the new value, no later
replica of that QP follows the old one.

At the ports, the window of Where requests meet applies. A skipped replica
counts as finished at the first DMA beat of the next replica, in issue order,
that claims a buffer.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Packet
     - Replicas to the QP whose bit changed
   * - Second beat transferred after the response to the word 1 write has
       left on ``ring_out``
     - Follow the new value
   * - Every replica finished before the word 1 write was taken at
       ``ring_in``
     - Follow the old value
   * - Any other packet
     - Either value, in the order stated above

Core reset
----------

A core reset clears 0x011C with the other counters. It keeps the contexts, so
``block_mcast_loopback`` stays as it was written. Returned packets that
arrive after the reset are skipped as before, also while every receive queue
is still empty.

What you must guarantee
-----------------------

- Write both words of the context, word 0 first. The bit takes effect with the
  write of word 1, like every other context field.
- Wait for the response to the word 1 write before you rely on the new value.
  Packets that arrive earlier may follow either value, as stated above.
- Give every QP that is attached to a group its own QPN. A returned packet is
  skipped for each member whose context holds its source QPN and has the bit
  set.
