Bus plan
========

Each bank has two buses to the top: a 48-bit request bus with its valid, from the
top's steering to the bank's input register, and a 96-bit response bus with its
valid, from the bank's output register to the top's response capture. Both run
between the west logic strip and the bank's spine edge. Every bank has the same
number of stations, so the latency of a lookup does not depend on the bank.

Stations and segments
---------------------

.. list-table::
   :header-rows: 1

   * - Bus
     - Segment
     - From, edge
     - To, edge
     - Place of the wire
   * - request
     - 1
     - steering launch register, edge 2, west strip
     - request station, edge 3, spine next to the bank
     - east along the spine, repeated, on M6 and M7 over the nearer banks
   * - request
     - 2
     - request station, edge 3
     - bank input register at its spine-edge pins, edge 4
     - a few micrometres across the spine edge
   * - response
     - 3
     - bank output register at its spine-edge pins, edge 8
     - response station, edge 9, spine next to the bank
     - a few micrometres across the spine edge
   * - response
     - 4
     - response station, edge 9
     - response capture register, edge 10, west strip
     - west along the spine, repeated, on M6 and M7 over the nearer banks

The stations of bank ``k`` stand in the spine rows beside that bank's bus pins,
placed there by ``flow/scripts/hub_stations.tcl``. No bus passes through a bank,
so no copy of the bank carries a feedthrough. The banks of row 0 face the spine
with their south edge and those of row 1, mirrored, with their north edge, so
every bank's pins meet the spine.

Segments 1 and 4 are the long ones: from the west strip to the stations of column
3 they are about 350 to 400 um. Segments 2 and 3 are held by the bank's port
budgets (see the budgets document): 700 ps of the cycle outside the bank and the
rest inside.

Slack of each segment
---------------------

The requirement asks for each segment's slack from flat timing with extracted
parasitics across both levels. That needs the routed top, which does not exist
yet, so the table below gives the figures that are known and marks the rest.

.. list-table::
   :header-rows: 1

   * - Segment
     - Slack at SS
     - Source
   * - 1, request, longest (column 3)
     - not measured
     - needs flat timing
   * - 2, request into each bank
     - within the bank's budget; the bank's own input paths meet timing
     - bank sign-off, run bank-signoff-1
   * - 3, response out of each bank
     - within the bank's budget; the bank's own output paths meet timing
     - bank sign-off, run bank-signoff-1
   * - 4, response, longest (column 3)
     - +112.7 ps after placement, with estimated wires
     - run hub-place-2

``scripts/flat_timing.tcl`` is meant to read both levels' final netlists and
parasitics from the sign-off command's output folders, one corner a session, and
report setup, hold, the flat clock insertion and each segment's slack. It has not
been run yet, because the routed top does not exist.
