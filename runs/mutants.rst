Mutants
=======

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. The draws and their verdicts, with the testbench of each
commit:

.. list-table::
   :header-rows: 1

   * - Testbench
     - Main draw caught
     - Control draw caught
   * - ``f4b135d``
     - 25 of 30
     - 16 of 20
   * - ``6efa46a``
     - 27 of 30
     - 16 of 20
   * - ``1692226``
     - 28 of 30
     - 17 of 20
   * - with the runs ``test=ring_flood`` and ``test=send_limits``
     - 29 of 30
     - 18 of 20

The first draw could not run at all: on the RTL as the mutant tool reads it,
every delivery carried QP 0. That front end stored writes of the form
``x[slot * 24 +: 24]`` to the wrong field, so the per-slot fields were
rewritten as arrays and explicit tests of the slot (commit ``9c1ae69``).

Two survivors of the claim unit's wait logic are now caught by
``test=ring_flood``, which checks every ring index access against the latency
rule in the interface specification (Register ring, Index access latency):

.. list-table::
   :header-rows: 1

   * - Mutant
     - How the run sees it
   * - ``u_claim.db_expired`` stuck at 1 in the ring slot
     - The ring access always waits until it has aged 4 cycles. With the claim
       loop idle the rule allows W = 0 only, and all 8 idle accesses answer at
       ring edge 8 or 9 instead of 7.
   * - ``u_claim`` ring wait condition inverted
     - The ring access never ages and waits for a cycle without a claim.
       Back-to-back packets to a 16-QP group with empty queues give bursts of
       16 failing claims with 4 or 5 cycles between packets, where the group
       lookup of the next packet runs. An access that arrives early in a
       burst waits to its end and answers at ring edge 10 to 12, against a
       bound of 8 or 9 (5 of the 32 accesses in the flood).

Both mutations were also applied by hand to a copy of the RTL, and
``test=ring_flood`` failed on each.

Three mutants survive. None of them is caught by a test that the
specification supports, and each is listed here as a weakness of the
testbench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - ``u_pbuf1_even.macro_enable`` stuck at 1
     - In functional use it adds reads while the macro is idle, whose data
       nothing uses. In the shift mode it lets the macro run, but the payload
       buffers hold no state that outlives a reset, and functional traffic
       with ``scan_en`` high has no defined outcome.
   * - ``u_rx_parse.head_valid`` stuck at 1 at the descriptor flags
     - By reading of the RTL, not by proof: ``desc_se`` of the current slot is
       reloaded with the same value every cycle, and a slot whose header was
       cut off by a reset is loaded again before any use.
   * - ``u_rx_parse.go_header`` inverted at ``alloc_slot``
     - By reading of the RTL, not by proof: the allocation pointer changes
       only at a header, which cannot come two cycles in a row, so
       ``alloc_slot`` is the same whenever ``alloc_valid`` is high.

A miter of ``ude_rx_parse`` alone against each of the last two, from a
start of zeros, finds a difference within 9 cycles, but only on outputs in
cycles where nothing reads them (``alloc_slot`` without ``alloc_valid``, and
``desc_se`` of a slot whose header was cut off by a reset). A proof would
need the payload buffers and the writer around the module, and none was run.

Macro enables of the low-power RTL
----------------------------------

On the low-power revision's RTL the draw keeps the base's survivors and
adds two: the cache tag macro's ``ce`` stuck at 1, and ``~write_held``
stuck at 1 in the payload buffer's read select of macro 0. A mutant that
only adds macro accesses changes no port, but the specification states
which accesses the traffic needs, so ``make check-macro-enables-lp``
(``scripts/macro_enables.py``) runs the testbench's 12 runs on the
low-power RTL, counts each of the 15 macro ports' enabled ``clk`` edges
out of reset, and holds each count to a bound counted from the traffic at
the ports. The tag macro gets one lookup a work request, one write a fill,
one or 256 clears for each ``AH_INVALIDATE`` and 256 after each core reset
(interface specification, Address-handle cache and fills, Registers,
Resets); the entry macros one access a request or fill; the contexts,
group table and index files one access a replica, doorbell, claim or ring
access (Registers, Where requests meet, Multicast groups, and the plan's
claim loop); each payload buffer pair one write an RX beat and one read a
DMA beat of its parity, plus one buffer of reads for each core reset that
cuts a replica short; the completion stage two accesses a replica. The
specification does not say which buffer a packet takes, so each payload
macro is held to its pair's bound, and it states no access during a core
reset, so enables in reset are listed but not bounded.

On the unmodified RTL all 12 runs pass, and 116 of the 204 counts equal
their bound (the workload run's tag macro: 4,347 of 4,347).
``make check-macro-enables-lp-fault`` applies each survivor as a patch:

.. list-table::
   :header-rows: 1

   * - Mutant (patch in ``tests/cases/``)
     - Result
   * - ``u_ah_tag.ce`` stuck at 1 (``macro_enables_tag_ce``)
     - seen: the tag macro is over its bound in 12 of 12 runs (workload
       11,927 against 4,347), and no other port is
   * - ``u_pbuf1_even.macro_enable`` stuck at 1
       (``macro_enables_pbuf1_even``, a parameter set on that instance
       only, since the wrapper serves six)
     - seen: the macro and its even pair are over their bound in 12 of 12
       runs (11,927 against 7,726)
   * - ``~write_held`` stuck at 1 in ``read_here`` of macro 0
       (``macro_enables_pbuf_read_held``)
     - not seen: every count of every run equals the unmodified copy's

No test can see the last one. It changes ``read_here`` only while
``write_held`` is 1, and then ``macro_ce[0] = write_held | write_new |
read_here`` is 1 anyway, and the address, write enable and data select the
held write, so every pin of ``u_pbuf0_even`` keeps its value in every
cycle. The count's fault target requires the counts to stay equal, and fails if
a count changes while every bound holds.

``make check-macro-pins-read-held`` proves this with Yosys
(``scripts/prove_macro_pins.py``). It cuts ``ude_payload_buf`` at its
flip-flops, its four payload macro wrappers and its clock gate, and shows with one SAT call that the mutant
leaves every output, every input pin of those five instances and the next
value of every flip-flop equal in any state that both versions share, so in
every cycle once they start alike. Reset is not assumed, and the macros'
read data and the gated clock are free inputs shared by both versions. The
logic is two-valued, and with X modelled the versions differ while
``held_valid`` is still X before the first reset (``u_pbuf0_even.ce`` is X
in the original and 1 in the mutant). The proof passes in 6 s. Its fault
target plants ``macro_pins_read_without_valid``, which drops ``rd_valid``
from ``read_here``, and fails in 3 s on ``u_pbuf0_odd.ce``.

The count reads the macro enable pins, not the gated clocks, so a fault
inside a clock gate is left to the port traces. It does not bound enables
during a core reset, and some bounds are loose: each replica skipped by the
key checks and each core reset's 64 reads per parity add slack.

512-entry cache derivative
--------------------------

On the derivative's RTL (sign-off of ``rotorua_ude_ah512`` on the tree of
``697be41``) the draw catches 28 of 30 and 18 of 20, and four mutants
survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What covers it
   * - ``u_pbuf1_even.macro_enable`` stuck at 1
     - The base's survivor; ``make check-macro-enables-lp`` sees it on the
       low-power RTL, whose payload buffers the derivative keeps
   * - ``~scan_en`` of the context wrapper's enable dropped, at
       ``u_ctx_recv``
     - New in this draw. It differs only while ``scan_en`` is high, which
       no functional run does. ``make check-macro-shift-ah512``
       (``scripts/macro_shift.py``) holds the mixed run in shift for a
       window with its traffic going and counts, through a monitor bound
       to every macro model, the enables at the macros' clock edges: none
       on the derivative's RTL over 786 edges, and 27 with this mutant
       planted (``macro_shift_enable_in_shift``), first at the receive
       context, so the check's fault target sees it
   * - ``~write_held`` stuck at 1 in ``read_here`` of macro 0
     - The low-power revision's survivor, unobservable at every macro pin
       (``make check-macro-pins-read-held``, above)
   * - The head bank's gate enable inverted at ``alloc_slot``
     - The low-power form of the base's ``go_header`` survivor at
       ``alloc_slot``: by reading of the RTL, not by proof, ``alloc_slot``
       equals the allocation pointer whenever ``alloc_valid`` is high

The shift window ends early because the bench stops after 20 errors once
the macros are held off, so the check counts the edges it saw, and fails
a run in which ``scan_en`` never went high.
