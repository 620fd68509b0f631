=============================
Rotorua-UDE integration notes
=============================

The NIC carries four Rotorua-UDE blocks, one behind each 200 Gb/s port. Each
is a hard block with an L-shaped outline whose notch at the north-east corner
holds the port's transport and ICRC block. Each has its own register ring
node. The ports, fields and registers are specified in the interface
specification. These notes cover what you must provide around the block.

Clocks
======

``clk`` runs at 850 MHz and ``ring_clk`` at 250 MHz, asynchronous to each
other. Both must run while a reset is asserted, because the registers are
reset synchronously. In the ``shift`` mode both run at 10 ns with
``scan_en`` at 1. The clock and reset pins sit at the middle of the south
edge.

Port budgets
------------

Each port group has an external delay, which is the share of the ``clk``
period (or the ``ring_clk`` period for the ring) that the chip may use
outside the block. It applies to inputs and outputs alike in the ``func``
mode, and minimum delays are 0. Delays count from the mean clock arrival at
the block's port registers, so you must balance the clock at the neighbour's
registers against the block's insertion delay, which is in the block's
timing views.

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Ports
     - Edge
     - External delay (ps)
     - Block share (ps)
   * - ``tx_``, ``rx_``
     - notch
     - 470
     - 671
   * - ``wr_``, ``fill_``, ``db_``
     - west
     - 590
     - 551
   * - ``dma_``
     - west, south half
     - 640
     - 501
   * - ``cq_``
     - south, west half
     - 530
     - 611
   * - ``ring_in_``, ``ring_out_``
     - south, east half
     - 1,600
     - 2,365

The block's share is the period less the external delay and the 35 ps setup
uncertainty. No path runs through the block from an input pin to an output
pin.

Resets
======

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low and may be asserted and released asynchronously, and either may be
asserted alone. A reset takes effect when one edge of its domain's clock
samples the pin low. There is no other minimum width. While a domain is in
reset its ready, valid and credit outputs are low. What each reset clears
and keeps is listed in the interface specification, section Resets.

The neighbours must accept what a core reset does to their ports:

* The transport block can see a header cut after beat 0. It must drop it
  when the next beat carries ``tx_tuser[0]``.
* The DMA engine can see a replica end without ``dma_last``. It must treat
  each beat as a complete write.
* The completion engine must follow ``cq_active`` as described under
  Completion credits. If it is reset alone while the block runs, it must
  also reset the block's core, because the block would keep credits that
  the engine no longer counts.

A ring reset alone drops the flits that pass the node during the reset, so
the ring master must time out a request whose response does not come back.

Bring-up
========

The macros hold unknown data after power-up, and the RX path is open from
the end of the core reset. Bring the block up in this order:

#. Run both clocks, then release ``ring_rst_n`` and ``rst_n`` in either
   order.
#. Read STATUS until bit 0 is 0, starting after ``ring_clk`` edge 4 of
   the ring reset's release (edge 0 is the first that samples
   ``ring_rst_n`` high), because earlier reads show 0 whatever the core's
   state.
#. Write both words of every QP context. Give unused QPs the state RESET.
#. Write all four words of every group entry, with count 0 for unused
   entries.
#. Confirm that the fill source holds no request, then set
   ``CONTROL.enable``.
#. Let the transport block pass packets to the block. The chip must keep
   packets away until step 4 is done, because RX does not wait for
   ``CONTROL.enable``.
#. Post receive buffers with doorbells, starting at WQE index 0, because
   the core reset sets every index to 0. The completion engine grants its
   credits once ``cq_active`` is high.

After a core reset alone the contexts and group entries are kept, the block
clears its address-handle cache, and every producer and consumer index is
set to 0. Replicas in flight are lost, so a WQE may hold part of a packet
and have no completion. Restart each receive queue at WQE index 0 and post
its buffers again with doorbells. Then confirm that the fill source has
drained and set ``CONTROL.enable`` again.

After a ring reset alone the core runs on with its configuration. An access
that was in flight may or may not have taken effect, so read it back.
SCRATCH reads 0 after a ring reset, which you can use to detect one.

Register ring
=============

The ring is slotted and has no back-pressure. The master must leave empty
slots, because the node puts its response into the first empty slot after
the access completes. The hop count is 4 bits, so a request reaches at most
the 16th node. Each node serves one request at a time and answers any other
request for itself with RETRY, which the master should send again. An
``AH_INVALIDATE`` holds the node until all older work requests have been
looked up and any outstanding miss has been filled. If the fill source stops
answering, all later requests to the node get RETRY until the core is
reset.

Completion credits
==================

``cq_valid`` carries one completion per cycle with no ready, and only
against a credit. The completion engine grants one credit per ``cq_credit``
pulse and must not have more credits granted and unspent at the block
than its counter holds (interface specification, section Completions). While
``cq_active`` is low the engine cancels all unspent credits, and after it
rises the engine grants its free slots. A completion follows the
last DMA beat of its replica at the port, but the host must see the data
before the completion. You must order the completion engine's writes behind
the DMA engine's.

Work requests and fills
=======================

``CONTROL.enable`` gates work requests. After a core reset it is 0, and the
block discards all fills until it is set, so that a fill requested before
the reset cannot answer a new miss. The driver must set it only after the
fill source reports that all earlier requests have been answered or dropped.
Clearing it while the block runs stops new work requests but still takes the
fill of an outstanding miss.

Before the driver reuses an address handle number for another destination,
it must update the fill source's entry for that handle and then write
``AH_INVALIDATE`` for it. Work requests that use the handle must wait for the
response. Until then the cache can keep hitting the old entry.

Receive queues
==============

The WQE index on each DMA beat and completion is the 16-bit consumer index.
The DMA engine maps it to a buffer modulo the queue depth, which must
therefore be a power of two of at most 32,768 so that the mapping survives
the index wrap. Doorbells carry the absolute producer index. Write a QP's
indices over the ring only while the QP is not in RTR or RTS, because a
consumer index write replaces any claim made in the same window.

Transport block
===============

The transport block must give the ICRC and link verdict (``rx_tuser[0]``) and
the loopback flag from the first beat of a packet. It must therefore hold a
packet until its ICRC has been checked. It strips the ICRC and marks each
first beat with ``rx_tuser[2]``. On TX it appends the payload, the pad and the
ICRC to each 62-byte header, using the length and WQE index in
``tx_tuser``.

Power
=====

The M7 straps of the grid are the block's supply pins (``VDD`` and ``VSS``),
and nothing of the block uses a layer above M7. Static IR drop inside the
block must stay within 2.5% of the supply on each rail, measured from these
pins with 3 mW for each of the 13 macros. The chip's own drop down to the
pins adds to this, so the chip's grid needs its own share of the total.

Power by corner
---------------

For the chip's power budget, each level's power on the workload run at the
kit's three corners, on its final layout with the parasitics extracted at
that corner (``make power-corners``, on the layouts of release 1.6; the
record and the split by component and group are in
``runs/power_corners.rst``). Voltage and temperature are as the Liberty
files state them. Every figure is an estimate: the macro views are typical
only, so each macro takes its typical Liberty power and the limits' power
for each macro (3 mW, and 3.53 mW at 1 GHz) at every corner, and the
activity comes from a run without cell delays, so glitches are left out.

.. list-table::
   :header-rows: 1

   * - Level
     - SS, 0.63 V, 100 C (mW)
     - TT, 0.70 V, 25 C (mW)
     - FF, 0.77 V, 0 C (mW)
     - Worst corner
     - Of it at FF: macros, clock tree (mW)
   * - Base revision, 850 MHz
     - 93.71
     - 98.47
     - 105.14
     - FF
     - 75.18, 7.34
   * - ECO revision, 850 MHz
     - 93.72
     - 98.48
     - 105.14
     - FF
     - 75.18, 7.34
   * - 1 GHz grade
     - 109.54
     - 114.94
     - 122.58
     - FF
     - 88.13, 8.22
   * - Length-check revision, 1 GHz
     - 109.55
     - 114.95
     - 122.59
     - FF
     - 88.13, 8.23
   * - Low-power revision, 850 MHz
     - 59.44
     - 62.51
     - 66.88
     - FF
     - 47.01, 4.28
   * - Compact derivative, 850 MHz
     - 59.58
     - 62.64
     - 67.04
     - FF
     - 47.05, 4.19
   * - 512-entry cache derivative, 850 MHz
     - 62.08
     - 65.17
     - 69.64
     - FF
     - 49.48, 4.54

The TT column equals each level's sign-off power figure. FF is the worst
corner of every level: its higher supply raises switching and internal
power by more than the SS corner's 100 C raises leakage, which the
standard cells keep under 0.25 mW; the macros' leakage, 1.68 mW for 13
macros and 1.80 mW for 14, comes from their typical view at every corner. Budget the chip's supply at FF
with margin for the macros, whose real power at SS and FF these views do
not give.

Scan
====

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
stitched after placement. The ``ring_clk`` registers are on chains of their
own. In the ``shift`` mode both clocks must pulse at 100 MHz. Each macro's
chip enable is held off while ``scan_en`` is 1, and the block contains no
memory BIST.

Revisions
=========

Two revisions are delivered at 850 MHz. They have the same outline, pins,
macros, clock tree and placement, and differ only in the multicast loopback
rule (see Multicast loopback (ECO revision) in the interface specification).
A third build, the 1 GHz speed grade, has the ECO revision's function and
its own layout in the same outline (section 1 GHz speed grade). A fourth,
the low-power revision at 850 MHz, has the ECO revision's function with
clock gating and its own layout in the same outline (section Low-power
revision).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Revision
     - Function
     - Built by
   * - Base
     - ``block_mcast_loopback`` is read and ignored, and counter 0x011C
       reads 0
     - ``make handoff`` into ``build/flow/``
   * - ECO
     - A multicast replica that returns to its sender is skipped when the
       QP's ``block_mcast_loopback`` bit is set, and counted in 0x011C
     - ``make handoff-eco`` into ``build/eco/flow/``, from the routed base
       database
   * - 1 GHz grade
     - As the ECO revision, at 1 GHz
     - ``make grade-handoff`` into ``build/g1000/flow/``, synthesized and
       laid out afresh
   * - Length-check revision of the 1 GHz grade
     - As the grade, and a work request above 4,096 bytes is dropped and
       counted in 0x011A
     - ``make mtu-handoff`` into ``build/g1000_mtu/flow/``, a metal-only
       ECO of the grade's routed layout
   * - Low-power revision (850 MHz)
     - As the ECO revision, at every port in every cycle
     - ``make lp-handoff`` into ``build/lp/flow/``, synthesized and laid
       out afresh with clock gates
   * - Compact derivative (850 MHz)
     - As the low-power revision, in a 195.21 x 194.94 um rectangle with
       its own pins
     - ``make rect-handoff`` into ``build/rect/flow/``
   * - Derivative with a 512-entry cache (850 MHz)
     - As the low-power revision, with 512 cached address handles in two
       banks
     - ``make ah512-handoff`` into ``build/ah512/flow/``, synthesized and
       laid out afresh in the released outline

Use the ECO revision only with a driver that writes the bit as the
interface specification states. With the bit clear in every context, both
revisions behave the same at every port in every cycle.

1 GHz speed grade
=================

The chip's faster bin takes a third build, the 1 GHz speed grade. It has
the ECO revision's function (the loopback rule above), synthesized and laid
out afresh at 1.000 ns, and is built by ``make grade-handoff`` into
``build/g1000/flow/`` with the same set of views as the revisions.

What stays the same for the chip: the outline, the notch, every pin's
place, layer and order, the supply pins (the M7 straps), the reset and
bring-up rules, the register ring at 250 MHz and scan at 100 MHz. What
changes:

- ``clk`` runs at 1 GHz, and the external delays of the core port groups
  shrink with the period (table below). The ring's budget is unchanged.
- The timing views, the clock insertion delay and the netlist are the
  grade's own. Balance the neighbours' clocks against the grade's
  insertion delay from its views: the mean ``clk`` arrival at the block's
  registers is about 258 ps at SS, 193 ps at TT and 157 ps at FF
  (``make grade-layout-clocks``).
- Power is about 115 mW on the workload, by sign-off's power check with
  3.53 mW for each macro, against about 98 mW at 850 MHz. The block's own static
  drop is 1.24% from its M7 pins, so the chip's grid keeps more of the 2.5%
  than at 850 MHz.
- Inside, the macros stand as released; the two index register files of
  the claim unit have denser M5 straps, and the grade carries spare cells
  (section Spare cells).

Port budgets at 1 GHz
---------------------

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Ports
     - Edge
     - External delay (ps)
     - Block share (ps)
   * - ``tx_``, ``rx_``
     - notch
     - 400 (40.0%)
     - 565
   * - ``wr_``, ``fill_``, ``db_``
     - west
     - 502 (50.2%)
     - 463
   * - ``dma_``
     - west, south half
     - 545 (54.5%)
     - 420
   * - ``cq_``
     - south, west half
     - 451 (45.1%)
     - 514
   * - ``ring_in_``, ``ring_out_``
     - south, east half
     - 1,600 on ``ring_clk``
     - 2,365

Each core group keeps the share of the period that it had at 850 MHz,
rounded up to 0.1%. As there, the block's share is the period less the
external delay and the 35 ps setup uncertainty, delays count from the mean
clock arrival at the block's port registers, and no path runs through the
block from an input pin to an output pin.

Spare cells
-----------

The grade carries 288 spare cells for later metal-only changes, about 1% of
its 28,364 logic cells: 16 clusters, each of four ``NAND2x1``, four
``NOR2x1``, three ``INVx2``, two ``AOI21x1``, two ``OAI21x1``, one
``AND2x2``, one ``OR2x2`` and one ``DFFHQNx1`` flop, all RVT, with a
``TIELOx1`` cell that ties every spare input low, the flop's data too. The
flops' clock pins are on ``clk`` behind the tree like any register, so a
change can use them without new clock wiring; they are on no scan chain.
Their outputs are open. The clusters stand in the 16 tiles of a 6 x 6 grid
over the core that hold the most logic, at the median place of that logic,
and are made after global placement. Gates and tie cells are held out of
timing repair. The red marks in ``runs/floorplan_g1000.png`` show them.
Centres of the clusters in um, from ``build/g1000/flow/spare_cells.tsv``,
which the placement stage writes with each spare's name and cell:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Cluster
     - Centre x, y
     - Cluster
     - Centre x, y
   * - 0
     - 63.6, 124.1
     - 8
     - 9.9, 55.3
   * - 1
     - 184.0, 26.1
     - 9
     - 145.7, 133.4
   * - 2
     - 101.3, 125.4
     - 10
     - 177.1, 47.1
   * - 3
     - 12.4, 96.2
     - 11
     - 110.4, 97.9
   * - 4
     - 157.4, 57.8
     - 12
     - 63.4, 101.1
   * - 5
     - 156.3, 16.0
     - 13
     - 182.7, 127.7
   * - 6
     - 145.7, 92.4
     - 14
     - 108.9, 9.1
   * - 7
     - 10.9, 20.7
     - 15
     - 63.4, 12.4

Length-check revision
---------------------

The grade's length-check revision is a metal-only ECO of the grade: spare
cells of two clusters are rewired so that a work request above 4,096 bytes
is dropped, sends no header and is counted in 0x011A, whatever its QP's
state (interface specification, Work requests). A request of 4,096 bytes or
less behaves as in the grade in every cycle.

What the chip sees differently:

- Only the function above. The outline, pins, pin order, supply pins,
  clock tree, every cell's place and master, and the M5 to M7 wiring with
  the V4 to V6 vias are the grade's, as sign-off's frozen check reports them.
- A respin from the grade's masks changes the M1 to M4 and V1 to V3 masks
  only. The base layers must be those of the released grade, which a
  digest of every instance (``mtu/g1000_base_layers.digest``) pins down.
- The timing views and netlist are the revision's own (``make
  mtu-handoff``). The new paths end at the header builder's slot clock
  gates and at ``job_dropped``, internal to the block, so no port budget
  changes; the slack and power figures are in ``runs/mtu_eco.rst``.

Spares used and left: the compare and its inverted result use all 17 gates
of cluster 7 (four NAND2, four NOR2, two AOI21, two OAI21, three INVx2, the
AND2x2 and the OR2x2), and the OR and the NOR of the state bits the OR2x2
and one NOR2 of cluster 2, 19 in all. Left for later changes: the flop of
cluster 7, cluster 2 without its OR2x2 and one NOR2, and the 14 other
clusters whole, 269 cells with all 16 flops.
``build/g1000_mtu/flow/spares_used.tsv`` lists the cells used, and
``make signoff`` checks that they drive their nets and that every other
spare stays tied.

Low-power revision
==================

The low-power revision runs at 850 MHz with the ECO revision's function.
Each macro clock pin sits behind a clock gate enabled by the macro's own
enable, and 26 banks of registers (5,900 flops) sit behind clock gates
enabled by their own load conditions. Sign-off reads 62.51 mW on the
workload run, against 98.48 mW for the ECO revision and a goal of 78.0 mW
(``runs/lp_layout.rst``). The macros' share rests on their typical-only
views and on the 3 mW per macro that the limits add, so every power figure
of the revision is an estimate, as for the other revisions.

What the chip sees differently:

- Nothing at the pins. The outline, pins, pin order and supply pins are the
  released ones, as sign-off's frozen check reports them, and every port
  behaves as in the ECO revision in every cycle, in reset and after it.
- A new layout inside the outline: macro places, grid and pin sides are
  the base floorplan's, the cells, tree and wiring are the revision's own.
  The mean clock insertion delay at the registers is 295.0 ps at SS and
  178.1 ps at FF (264.3 and 163.5 ps in the base), and the port registers
  stay within the port budgets' skew (29.5 ps at SS on sign-off's check),
  so use the revision's own timing views (``make lp-handoff``).
- Lower current: static IR drop is 0.92% on VDD and 0.84% on VSS with the
  limits' 3 mW per macro, against 2.21% for the base.
- In ``shift`` every clock gate is open and every macro stays disabled, as
  in the other revisions.

Spare cells: the revision carries the 1 GHz grade's set, 288 cells in 16
clusters of the same kinds, made after global placement in the 16 tiles
that hold the most logic, so it can take metal-only changes at 850 MHz.
Their places follow the revision's own placement. Centres of the clusters
in um, from ``build/lp/flow/spare_cells.tsv``:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Cluster
     - Centre x, y
     - Cluster
     - Centre x, y
   * - 0
     - 101.2, 125.6
     - 8
     - 63.6, 97.8
   * - 1
     - 179.2, 23.5
     - 9
     - 10.3, 55.3
   * - 2
     - 146.0, 132.3
     - 10
     - 109.7, 98.0
   * - 3
     - 158.6, 57.1
     - 11
     - 108.6, 4.7
   * - 4
     - 145.2, 92.3
     - 12
     - 63.2, 13.6
   * - 5
     - 12.7, 97.0
     - 13
     - 173.9, 48.8
   * - 6
     - 64.2, 121.2
     - 14
     - 179.0, 129.5
   * - 7
     - 10.3, 20.8
     - 15
     - 158.6, 24.8

No spare is used, and ``make signoff`` checks that each stays placed as
listed with its inputs tied low and its output open.

Compact derivative
==================

The compact derivative is the low-power revision's RTL in a rectangle of
195.21 x 194.94 um (38,054.2 um2), for a chip that puts the port's
transport block along the east edge and another engine along the north
edge. Its ports behave as the low-power revision's in every cycle, and its
port budgets are unchanged; only the pins' places, the outline and the
layout are new (``runs/rect_layout.rst``).

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Edge
     - Ports, in order
     - Stretch (um from the south-west corner)
     - Layer
   * - West
     - ``dma_`` (305), ``db_`` (26), ``wr_`` and ``fill_`` (438), south
       to north, in the released order
     - y 2 to 77.5, 81.5 to 95.5 and 99.5 to 192.9
     - M4
   * - East
     - ``rx_`` (294) in the south part, ``tx_`` (332) in the north part
     - y 2 to 95.5 and 152 to 192.9
     - M4
   * - South
     - ``cq_`` (259), ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
       ``scan_`` (33), ``ring_in_`` and ``ring_out_`` (194), west to east
     - x 98 to 140, 141 to 145, 146 to 153 and 155 to 193.2
     - M5, clear of the straps
   * - North
     - none
     -
     -

What the chip sees differently from the low-power revision:

- A plain rectangular abstract, obstructed on M1 to M7 over the whole die,
  with M8 and M9 free for the chip's grid. The supply pins are the M7
  straps, as in the other levels.
- The same function and timing budgets at every port. The mean clock
  insertion delay at the registers is 297.3 ps at SS and 186.4 ps at FF
  (low-power revision 295.0 and 178.1 ps), so use the derivative's own
  timing views (``make rect-handoff``).
- Power and current: 62.64 mW on the workload run (low-power revision
  62.51 mW), and a static IR drop of 1.10% on VDD and 1.08% on VSS with
  the limits' 3 mW per macro, worst at the claim unit's index files. Both
  rest on typical-only macro views and are estimates. The power density
  is about 29% above the low-power revision's, so plan the chip's bumps
  over the block for 1.65 mW per 1,000 um2.
- The grade's spare-cell set, 288 cells in 16 clusters, placed after
  global placement in the 16 tiles of a 6 x 6 grid that hold the most
  logic, so the derivative can take metal-only changes. Centres of the
  clusters in um, from ``build/rect/flow/spare_cells.tsv``:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Cluster
     - Centre x, y
     - Cluster
     - Centre x, y
   * - 0
     - 176.3, 82.1
     - 8
     - 109.9, 55.6
   * - 1
     - 146.0, 112.6
     - 9
     - 137.5, 181.7
   * - 2
     - 148.6, 80.8
     - 10
     - 170.6, 14.7
   * - 3
     - 113.1, 78.9
     - 11
     - 50.2, 106.9
   * - 4
     - 150.2, 53.1
     - 12
     - 6.3, 49.1
   * - 5
     - 14.0, 112.5
     - 13
     - 109.0, 107.4
   * - 6
     - 137.7, 145.3
     - 14
     - 56.0, 81.1
   * - 7
     - 172.8, 52.5
     - 15
     - 79.2, 106.8

No spare is used, and ``make signoff`` checks that each stays placed as
listed with its inputs tied low and its output open.

Derivative with a 512-entry cache
=================================

The derivative with a 512-entry cache runs at 850 MHz with the low-power
revision's function and a cache of 512 address handles in two banks, for
the four-port NIC's next chip. It stands in the same slot: the outline,
pins, pin order and supply pins are the released ones, as sign-off's frozen
check reports them, and the ports behave as the low-power revision's up to
the first lookup whose outcome differs between 256 and 512 entries
(interface specification, Derivative with a 512-entry cache). The register
map and the ID register are unchanged.

What the chip sees differently from the low-power revision:

- A new layout inside the outline, with 14 macros: the receive context
  stands 2.16 um lower and the north-west band holds two tags, two
  256x256 entry macros and the send context (``runs/ah512_layout.rst``).
  The mean clock insertion delay at the registers is 308.5 ps at SS and
  186.9 ps at FF (low-power revision 295.0 and 178.1 ps), so use the
  derivative's own timing views (``make ah512-handoff``).
- Power and current: 65.17 mW on the workload run (low-power revision
  62.51 mW, goal 78.0 mW), and a static IR drop of 0.92% on VDD and 0.84%
  on VSS with the limits' 3 mW per macro, worst at the claim unit's index
  files, as in the low-power revision. Both rest on typical-only macro
  views and are estimates.
- In ``shift`` every clock gate is open and every macro stays disabled, as
  in the other revisions.

Spare cells: the derivative carries the 1 GHz grade's set, 288 cells in 16
clusters, placed after global placement in the 16 tiles that hold the most
logic, so it can take metal-only changes. Centres of the clusters in um,
from ``build/ah512/flow/spare_cells.tsv``:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Cluster
     - Centre x, y
     - Cluster
     - Centre x, y
   * - 0
     - 184.0, 124.4
     - 8
     - 12.2, 93.4
   * - 1
     - 151.4, 135.4
     - 9
     - 10.6, 56.3
   * - 2
     - 157.8, 59.5
     - 10
     - 145.9, 161.4
   * - 3
     - 180.4, 18.8
     - 11
     - 11.1, 19.9
   * - 4
     - 178.9, 48.4
     - 12
     - 63.2, 93.6
   * - 5
     - 147.4, 90.4
     - 13
     - 108.8, 6.3
   * - 6
     - 66.4, 133.2
     - 14
     - 109.2, 129.2
   * - 7
     - 154.8, 15.3
     - 15
     - 63.1, 14.4

No spare is used, and ``make signoff`` checks that each stays placed as
listed with its inputs tied low and its output open.

Hand-off views
==============

Each revision's folder, the 1 GHz grade's and the two derivatives' hold the same set of views.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``6_final.gds``
     - Layout with the standard cells merged, the SRAMs as abstracts
   * - ``views/rotorua_ude.lef``
     - Abstract with the bounding box as its size, every pin, and
       obstructions on M1 to M7 over the L only (over the whole rectangle
       for the compact derivative)
   * - ``views/rotorua_ude_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models at SS, TT and FF, each written in a session of its
       own, from the SDC without the input driving cells
   * - ``6_final.v``
     - Netlist without fill and tap cells
   * - ``6_final.spef``
     - Parasitics of the routed layout
   * - ``6_final.sdc``, ``constraints/rotorua_ude.sdc``
     - Constraints as written by the layout, and the block's SDC with its
       ``func``, ``shift`` and ``layout`` modes (``TIMING_MODE``)

The abstract leaves the notch free on every layer, so you can place the
transport block there. The pins on the notch's edges stay in the abstract.
The kit's technology LEF defines no overlap layer, so a placer that reads
only the abstract's size still sees the bounding box as the block's
footprint, and you must allow the transport block's overlap with it. Layers
M8 and M9 are free over the whole block for the chip's grid.
