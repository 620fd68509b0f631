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
   * - ``1692226`` and later
     - 28 of 30
     - 17 of 20

The first draw could not run at all: on the RTL as the mutant tool reads it,
every delivery carried QP 0. That front end stored writes of the form
``x[slot * 24 +: 24]`` to the wrong field, so the per-slot fields were
rewritten as arrays and explicit tests of the slot (commit ``9c1ae69``).

Five mutants survive. None of them is caught by a test that the
specification supports, and each is listed here as a weakness of the
testbench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run sees it
   * - ``u_pbuf1_even.macro_enable`` stuck at 1
     - It adds reads while the macro is idle, whose data nothing uses. In the
       shift mode every flop shifts, so functional traffic with ``scan_en``
       high has no defined outcome, and the buffers cannot be read back.
   * - ``u_claim.db_expired`` stuck at 1 in the ring slot
     - It delays a ring index operation by up to 4 cycles. The specification
       bounds no ring access latency, and a doorbell and a ring operation
       cannot be made to expire in one cycle through the clock crossing.
   * - ``u_claim`` ring wait condition inverted
     - It holds a ring index operation until the first cycle without a
       claim. A flood of failing claims leaves such gaps, so the ring read
       still completes within the run's bound.
   * - ``u_rx_parse.head_valid`` stuck at 1 at the descriptor flags
     - By reading of the RTL, not by proof: the flags are reloaded with the
       same value every cycle, and loaded again before any use after reset.
   * - ``u_rx_parse.go_header`` inverted at ``alloc_slot``
     - By reading of the RTL, not by proof: the allocation pointer changes
       only at a header, which cannot come two cycles in a row, so the slot
       is the same whenever it is valid.
