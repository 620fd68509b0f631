Placement of the first netlist: outline and boundary rails
==========================================================

This run took the first synthesized netlist (37,580 cells, 11,923 registers)
through the floorplan, power grid and placement stages, fixed the outline
from the utilization it gave, and found that the rows along the north edge
and under the notch had lost their top supply rail. The picture
``placement_outline.png`` beside this record is the placed design, drawn by
``flow/image.tcl`` from ``build/flow/3_place.def``.

Outline
-------

The plan's box of 250 x 224 um gave 48.25% at global placement. The width was
then raised by 12 sites (0.648 um) to 250.614 um, which brings utilization to
48.13%. The height stays at 224.1 um, a multiple of five rows. The notch spans
x from 167.076 to 250.614 um and y from 134.46 to 224.1 um.

.. list-table::
   :header-rows: 1

   * - Box (um)
     - L core (um2)
     - Cells and taps (um2)
     - Macros (um2)
     - Utilization
   * - 249.966 x 224.1
     - 48,548.4
     - 7,652.6
     - 15,773.8
     - 48.25%
   * - 250.614 x 224.1
     - 48,674.3
     - 7,654.7
     - 15,773.8
     - 48.13%

Note that signoff's ``die_area_um2`` and ``core_area_um2`` figures give the
bounding box (56,163 and 56,095 um2), not the L. Utilization in this record is
measured by ``scripts/check_floorplan.py`` over the L.

Boundary rails
--------------

With the core equal to the die, the grid generator made no rail on the top
edge of the highest rows, because such a rail overhangs the die. Signoff's
grid check then failed::

   FAIL  grid         6 of 7 items passed, 97 s
           fail connected/VSS: 277 pins and shapes are cut off: input6584/VSS, ...

The cut-off cells stood in the row under the notch's south-facing edge. The
core now stops one row short of the north edge and of the notch's
south-facing edge, so the highest rows have their top rail inside the die.
The M5 pins along the south edges also keep clear of the M5 straps, which
leaves room for the straps' vias down to the edge rails.

.. list-table::
   :header-rows: 1

   * - Core
     - Signoff grid check
   * - Equal to the die
     - FAIL, 277 VSS pins cut off
   * - One row inside the north and notch edges
     - PASS, 7 of 7 items

Results
-------

Timing is for the ``func`` mode at the slow corner, with ideal clocks and
placement estimates of the wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS
     - +76.1 ps / 0 ps
   * - Claim loop worst setup slack
     - +135.1 ps (``u_idx_prod`` read data to ``u_idx_cons`` write data)
   * - Scan chains
     - 15 of 777 or 778 ``clk`` flops, chain 15 of 265 ``ring_clk`` flops
   * - Signoff ``--early``
     - PARTIAL, lock, placement (taps), exceptions, constrained and sdc pass
   * - Signoff placement, grid and macros
     - PASS
   * - Floorplan check
     - passed, 25 checks

Not checked
-----------

The clock tree, routing and extraction were not run, so these figures carry
no clock skew and no extracted wires. The equivalence of the placed netlist
with the RTL was not run, because the RTL was being edited at the time.
Every macro has a typical view only, so all slack figures are estimates.
