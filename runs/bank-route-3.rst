Bank route 3: register files in two columns
===========================================

The bank was made taller than wide, so that the top's outline can come near
2:1. The six register files stand in two columns of three on the bank's west
and east edges, with their pin edges facing the logic between them and the
tag words in the middle of each column. The outline script takes the height
from one column (3 x 33.6 um and two gaps of 0.54 um) and the width from the
placed area at 52%: 71.0 x 104.2 um with the netlist of that day, against
98.3 x 75.3 um before. Placement met setup with 70 to 89 ps to spare.

The series ran in a build folder of its own, from the floorplan to global
routing, one change at a time. The figures are the global route's overflow
and the slow corner's setup slack after the tree.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflowing edges
     - Setup after the tree (ps)
   * - columns, as the row had it (density 0.62, reserve 0.25 on M2 to M5)
     - 10
     - +6.0
   * - placement density 0.55
     - 8
     - +5.0
   * - M4 reserve 0.15
     - 9
     - +12.2
   * - M2 reserve 0.20 as well
     - 8
     - +9.0
   * - ring around the core, logic straps on one rail in two (M2 back at 0.25)
     - 3
     - +6.2
   * - logic straps on one rail in four
     - 3
     - +20.1
   * - one site of padding in global placement (density 0.62 again)
     - 0
     - +34.1

Causes
------

Every overflowing edge lay beside the M5 strap nearest the middle of the
logic (x 33 to 34 um, y 15 to 32 um), where every net between the two
columns crosses east-west and where the decision logic gathered. The straps'
via stacks to the rails take M2 and M4 tracks there. A lower density and a
smaller reserve only moved the overflow between layers.

The first floorplan also left each register file column's straps cut off from
the logic's grid, since the rows stop short of the columns and no strap runs
across both. The flow's own grid report warned of it, and the check after
the thinning step stopped on it (``Check connectivity failed on VDD``).

Fixes
-----

A ring of 0.12 um on M4 and M5 in the core margin joins every strap at both
ends. Each M5 strap over the logic keeps its stacks on one rail of its net in
four, staggered from strap to strap (``BANK_RAIL_EVERY``). M4, the bank's main
east-west layer, keeps a reserve of 0.15. One site of padding on each side of
every cell in global placement spread the decision logic, and the global
route then had no overflow.

Not checked here
----------------

The series ran on a netlist from a working copy of the clock gating change,
so its slack figures are not those of the final bank. Detailed routing,
extraction and sign-off of this floorplan are in later records.
