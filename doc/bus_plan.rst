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
     - request station, edge 3, in the spine at most 200 um from its mouth
     - east along the spine, repeated, on M6 and M7 over the nearer banks
   * - request
     - 2
     - request station, edge 3
     - bank input register at its spine-edge pins, edge 4
     - across the spine edge, or 46 to 94 um east along the spine for column 3
   * - response
     - 3
     - bank output register at its spine-edge pins, edge 8
     - response station, edge 9, in the spine at most 200 um from its mouth
     - across the spine edge, or 46 to 94 um west along the spine for column 3
   * - response
     - 4
     - response station, edge 9
     - response capture register, edge 10, west strip
     - west along the spine, repeated, on M6 and M7 over the nearer banks

The stations of bank ``k`` stand in the spine rows beside that bank's bus pins,
but no further than 200 um from the spine's mouth, where the buses turn into the
west strip. ``flow/scripts/hub_stations.tcl`` places them, in the five spine
rows next to the bank, about 44 um long, the span of the bank's pins. So the
stations of columns 0 to 2 stand at their banks, and those of column 3 (banks 3
and 7) 46 to 94 um west of their pins, in the next five rows. No bus passes through a bank, so no copy of the bank carries a
feedthrough. The banks of row 0 face the spine with their south edge and those
of row 1, mirrored, with their north edge, so every bank's pins meet the spine.

Segments 1 and 4 are the long ones, up to about 200 um from the strip. Segments 2
and 3 are held by the bank's port budgets (see the budgets document): 700 ps of
the cycle outside the bank and the rest inside. Column 3's segments 2 and 3 run
46 to 94 um along the spine inside that share. Before the stations of column 3
moved, their request segment from the strip was about 400 um long and missed
setup by 65.9 ps after routing (run hub-route-2).

Slack of each segment
---------------------

Each segment's slack comes from flat timing of the routed top with its eight
bank copies, every level with its own extracted parasitics, in the functional
mode. Segment 1 is every path into the data inputs of bank ``k``'s request
station, segment 2 every path through the bank's ``req_*`` pins, segment 3
every path through its ``rsp_*`` pins, and segment 4 every path from the
response station to the data inputs that it feeds. Setup is taken at SS and
hold at FF. You rebuild the tables with ``make flat-timing`` and then
``make segment-table`` (see the layout flow document, section Measurements
across both levels).

The last table holds the bank's port budgets against what flat timing sees at
the bank's pins. An input's outside share is its arrival at the cells inside
the bank, counted from the mean clock arrival at that bank's registers. An
output's is the rest of the cycle after the required time at its driver
inside the bank, less the setup uncertainty. Both count the few micrometres of
wire inside the partition as outside. A maximum must stay at or below its
budget at SS, and a minimum at or above it at FF.

.. begin generated segment table

The tables below are written by ``make segment-table`` from flat timing of
layout hub-route-16, carried forward, with the ECO bank of run eco-1, as run
release-1.2 judged them (commit 02541a6), with the top's SPEF of 20:44:13
Monday December 21, 2026 and the bank's of 20:33:52 Monday December 21, 2026. Paths through the register files rest on their
typical-only timing view, so their figures are estimates.

.. list-table:: Setup slack at SS (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 522.0
     - 568.6
     - 393.8
     - 459.8
   * - 1
     - 366.5
     - 585.1
     - 365.6
     - 366.7
   * - 2
     - 309.2
     - 593.8
     - 414.5
     - 253.3
   * - 3
     - 244.3
     - 578.9
     - 405.3
     - 147.6
   * - 4
     - 538.9
     - 590.3
     - 431.1
     - 455.3
   * - 5
     - 338.5
     - 562.6
     - 385.4
     - 191.1
   * - 6
     - 303.2
     - 623.8
     - 406.9
     - 191.3
   * - 7
     - 245.1
     - 575.9
     - 395.1
     - 168.0

.. list-table:: Hold slack at FF (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 35.0
     - 21.0
     - 23.8
     - 41.8
   * - 1
     - 85.0
     - 17.8
     - 28.7
     - 70.4
   * - 2
     - 135.3
     - 15.6
     - 38.9
     - 21.5
   * - 3
     - 145.0
     - 20.8
     - 47.3
     - 19.2
   * - 4
     - 33.1
     - 21.8
     - 24.6
     - 36.4
   * - 5
     - 89.4
     - 18.8
     - 36.7
     - 52.7
   * - 6
     - 152.3
     - 15.5
     - 38.3
     - 13.9
   * - 7
     - 177.8
     - 20.4
     - 43.9
     - 15.1

.. list-table:: Outside share of each bank port, worst bank (ps)
   :header-rows: 1

   * - Port
     - Side
     - Measured
     - Budget
     - Bank
     - Result
   * - ``core_rst_n``
     - max, SS
     - 208.9
     - 700.0
     - 1
     - kept
   * - ``core_rst_n``
     - min, FF
     - 16.1
     - 0.0
     - 7
     - kept
   * - ``req_data``
     - max, SS
     - 142.6
     - 700.0
     - 5
     - kept
   * - ``req_data``
     - min, FF
     - 9.9
     - 0.0
     - 2
     - kept
   * - ``req_valid``
     - max, SS
     - 134.0
     - 700.0
     - 0
     - kept
   * - ``req_valid``
     - min, FF
     - 26.8
     - 0.0
     - 6
     - kept
   * - ``ring_in_data``
     - max, SS
     - 902.3
     - 4000.0
     - 4
     - kept
   * - ``ring_in_data``
     - min, FF
     - 75.0
     - 0.0
     - 0
     - kept
   * - ``ring_in_valid``
     - max, SS
     - 428.7
     - 4000.0
     - 4
     - kept
   * - ``ring_in_valid``
     - min, FF
     - 72.6
     - 0.0
     - 0
     - kept
   * - ``ring_out_data``
     - max, SS
     - 4823.1
     - 5500.0
     - 7
     - kept
   * - ``ring_out_data``
     - min, FF
     - 64.8
     - 0.0
     - 6
     - kept
   * - ``ring_out_valid``
     - max, SS
     - 4674.5
     - 5500.0
     - 7
     - kept
   * - ``ring_out_valid``
     - min, FF
     - 65.2
     - 0.0
     - 6
     - kept
   * - ``ring_rst_n``
     - max, SS
     - 455.8
     - 4000.0
     - 3
     - kept
   * - ``ring_rst_n``
     - min, FF
     - 86.2
     - 0.0
     - 4
     - kept
   * - ``rsp_data``
     - max, SS
     - 345.7
     - 700.0
     - 1
     - kept
   * - ``rsp_data``
     - min, FF
     - 32.7
     - 0.0
     - 0
     - kept
   * - ``rsp_valid``
     - max, SS
     - 189.2
     - 700.0
     - 7
     - kept
   * - ``rsp_valid``
     - min, FF
     - 57.5
     - 0.0
     - 0
     - kept

Every segment meets setup and hold in this run. Every bank port keeps its
budget.

.. end generated segment table

Bank 7's ring output drives the top's ``ring_out`` port without a register,
so its outside share is the top's own 4 ns port budget plus the wire across
the top. The bank's ring outputs therefore have a budget of 5.5 ns in every
copy, where its ring inputs have 4 ns (see the budgets document).
