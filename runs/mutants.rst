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
