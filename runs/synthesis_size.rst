Replica contexts and cell count
===============================

The first full synthesis counted the cells of each unit to choose
``REPLICA_CONTEXTS``, the one sizing parameter, within its allowed range of 4
to 10. The runs used the synthesis script at medium effort on the RTL of
commit ``0f531be``, with only the parameter changed.

.. list-table::
   :header-rows: 1

   * - REPLICA_CONTEXTS
     - Cells
   * - 4
     - 34,414
   * - 5
     - 35,808
   * - 6
     - 36,496
   * - 7
     - 37,138
   * - 8
     - 37,205
   * - 9
     - 40,330
   * - 10
     - 40,554

At high effort, 9 and 10 gave 40,593 and 40,557 cells, so the two are equal
within noise. Ten contexts come nearest the planned 50,000 cells, and they
were chosen. No value in the range reaches 50,000. The block is about 9,000
cells below the plan's estimate, and nothing was added to reach it.

With ten contexts the synthesized netlist of commit ``9c1ae69`` holds 41,731
cells, 12,515 of them registers, and 13 macros, with no SLVT cell:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
   * - ``u_writer``
     - 16,267
     - 5,032
   * - ``u_rx_parse``
     - 5,182
     - 1,978
   * - ``u_ring_node``
     - 3,464
     - 855
   * - ``u_payload_buf``
     - 3,175
     - 583
   * - ``u_hdr_build``
     - 2,554
     - 1,444
   * - top level (port buffers)
     - 2,427
     - 0
   * - ``u_ah_cache``
     - 2,284
     - 699
   * - ``u_mcast_table``
     - 1,722
     - 506
   * - ``u_claim``
     - 1,692
     - 358
   * - ``u_key_check``
     - 1,305
     - 508
   * - other units
     - 1,659
     - 552

The writer holds the replica contexts, each with its 40-byte GRH, so it
grows by about 800 cells a context. Scan, the clock tree and repair take
the routed layout to about 50,000 cells (see the runs table).
