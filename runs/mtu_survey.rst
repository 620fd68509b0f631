Length check: the grade's routed layout before the change
=========================================================

The first run of the metal-only ECO changes nothing. It reads the 1 GHz
grade's routed layout (the release 1.1 layout, rebuilt from its committed
flow and held to the base-layer digest), traces the push and drop cones of
the header builder in its netlist, times the paths into them on sign-off's
extraction of the grade, and measures where the job stage's length
registers, the header builder's gates and the spare clusters stand. The
netlist change was decided from it.

How it was made
---------------

.. code-block:: text

   make mtu-survey      # flow/mtu_survey.tcl on build/g1000/flow/6_final.odb with
                        # build/signoff/rotorua_ude_1000/parasitics/SS.spef (SS, func),
                        # then scripts/corridor_usage.py on the grade's DEF

The cones are walked back from their endpoints through combinational cells
to registers and ports: push from the three slot clock gates' enables
(``u_hdr_build.g_slot[*].u_slot_gate.u_icg/ENA``) and the ``D`` pins of
``write_slot`` and ``count``, drop from the ``D`` pin of ``job_dropped``.

The two cones
-------------

Push and drop share nets. Both read the inverted state bits of the job
stage (``_3222_`` from ``u_ah_cache.job_ctx_state[0]``, ``_3223_`` from
``job_ctx_state[1]``, both QN), the inverted ``job_valid`` (``_3402_``) and
the core's synchronized reset. Each state bit has exactly two readers in the
header builder, one in each cone:

.. list-table::
   :header-rows: 1
   :widths: 22 20 22 36

   * - Cell
     - Type
     - Place (um)
     - Function
   * - ``u_hdr_build._2194_``
     - OR3x1
     - (128.6, 149.4)
     - ``~s1 | ~s0 | ~job_valid``, the complement of push, which feeds the
       slot clock gates' enables (through an inverter and three AND3), the
       write pointer and the count
   * - ``u_hdr_build._3219_``
     - OA211x2
     - (128.9, 149.2)
     - ``(~s0 | ~s1) & ~reset & job_valid``, the ``D`` input of
       ``job_dropped``, which feeds the drop event and the credit return

``_3222_`` and ``_3223_`` are routed on M2 to M4 only (10.6 um for
``_3223_``), because the state registers stand beside the readers, at
(119.4, 149.4) and (120.2, 149.2) um. The push net after the OR3
(``_1148_``) uses M5, and the valid net ``_3402_`` uses M5, so neither can
be routed again without changing the M5 mask.

Slack into the cones (SS, ``func``, sign-off's extraction of the grade)
--------------------------------------------------------------------------

The length registers have no path into either cone in the grade. The valid
register's paths:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Endpoint
     - From ``job_valid`` (ps)
     - Worst path to it (ps)
   * - Slot clock gate 0, 1, 2 enable
     - +438.7, +432.7, +447.0
     - the same, from ``job_valid``
   * - ``write_slot[0]``, ``[1]``
     - +496.8, +489.3
     - the same
   * - ``count[0]``, ``[1]``
     - +548.3, +504.0
     - +267.8 and +229.8, from ``tx_tready``
   * - ``job_dropped``
     - +711.3
     - +695.7, from the reset synchronizer

The slot clock gates are clocked from the tree's first leaf level, about
145 ps before the length registers, so the enable paths are the ones the
change must close against.

Where things stand
------------------

The 16 length registers (``u_ah_cache.job_length[*]``, SDFHx1, QN output
only) stand together at x = 123.2 to 135.0 um, y = 214.8 to 221.5 um,
centre (129.6, 218.6), beside the north macros. Each QN drives 2 to 4 pins
(an inverter that copies the bit to the slot registers and a scan input,
and for bit 0 also two inputs of an AO32 in the header builder), 1.0 to 2.2 fF in all, with an output
transition of 38 to 50 ps at SS.

Every spare cluster stands at y = 133.4 um or below. Manhattan distances
from the cluster's centre:

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Cluster
     - Centre (um)
     - To the length registers (um)
     - To the two readers (um)
   * - 9
     - (145.7, 133.4)
     - 101.2
     - 32.8
   * - 2
     - (101.3, 125.4)
     - 121.5
     - 51.3
   * - 11
     - (110.4, 97.9)
     - 139.9
     - 69.7
   * - 6
     - (145.7, 92.4)
     - 142.2
     - 73.8
   * - 13
     - (182.7, 127.7)
     - 143.9
     - 75.5
   * - the other 11
     - 
     - 160.5 or more
     - 90.4 or more

Between the registers and cluster 9 (the box from (123, 133) to (149, 222)
um) M1 to M4 are lightly used: M2 20.3% of its track length (mostly the
supply rails), M3 12.3%, M4 19.8%. The vertical run of each branch falls on
M3, the only vertical layer below M5.

Decision
--------

- Give the header builder's two readers of the state bits new inputs in
  place of those bits: one input of each reads the length result
  ``over``, the other the OR of the two inverted state bits. The OR3 then
  gives ``~(job_valid & rts & ~over)``, the complement of the new push, and
  the OA211 gives ``(~rts | over) & ~reset & job_valid``, the new drop, so
  both cones change and no gate in either is touched. Four pins move, and
  ``_3222_`` and ``_3223_`` are routed again on M2 to M4, as they lie today.
- Build the compare in cluster 9, nearest the length registers and the
  readers, from the registers' QN outputs, and drive ``over`` out on its
  OR2x2. The compare needs 15 two-input merges and cluster 9 offers 15 (its
  14 gates with two inputs or more, one OAI21 taking the AND of bit 12 with
  the low bits), so the OR of the state bits goes to cluster 2, nearest the
  readers after cluster 9, on that cluster's OR2x2.
- Tap each length register's QN net with a branch from its driver, and keep
  its present wiring. A branch of about 100 um is about 12 fF, so each
  register drives about 15 fF, under the 23 fF at which an x1 flop reaches
  the 320 ps limit.

``runs/mtu_eco.rst`` records the change as built and the attempts before it.
