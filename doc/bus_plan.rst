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
layout hub-route-8 with the bank of run bank-signoff-4, as run release-1
judged them (commit 7e357c0), with the top's SPEF of 10:27:42 Monday December
21, 2026 and the bank's of 10:14:48 Monday December 21, 2026. Paths through
the register files rest on their typical-only timing view, so their figures
are estimates.

.. list-table:: Setup slack at SS (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 446.5
     - 556.2
     - 436.9
     - 436.6
   * - 1
     - 395.6
     - 578.2
     - 435.0
     - 344.2
   * - 2
     - 304.1
     - 591.3
     - 391.8
     - 144.6
   * - 3
     - 274.0
     - 528.2
     - 426.8
     - 209.1
   * - 4
     - 383.8
     - 583.9
     - 467.5
     - 422.5
   * - 5
     - 414.2
     - 596.2
     - 386.2
     - 140.0
   * - 6
     - 301.9
     - 617.0
     - 430.4
     - 218.1
   * - 7
     - 273.2
     - 532.6
     - 429.5
     - 210.0

.. list-table:: Hold slack at FF (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 37.0
     - 52.9
     - 77.1
     - 27.4
   * - 1
     - 60.6
     - 29.4
     - 76.9
     - 58.8
   * - 2
     - 98.9
     - 40.0
     - 70.4
     - 29.9
   * - 3
     - 140.3
     - 52.1
     - 87.3
     - 23.5
   * - 4
     - 32.5
     - 52.5
     - 72.7
     - 31.4
   * - 5
     - 48.1
     - 28.2
     - 84.4
     - 51.2
   * - 6
     - 83.4
     - 38.2
     - 70.8
     - 30.2
   * - 7
     - 129.2
     - 55.4
     - 88.8
     - 23.2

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
     - 287.0
     - 700.0
     - 5
     - kept
   * - ``core_rst_n``
     - min, FF
     - 31.1
     - 0.0
     - 3
     - kept
   * - ``req_data``
     - max, SS
     - 185.4
     - 700.0
     - 3
     - kept
   * - ``req_data``
     - min, FF
     - 22.0
     - 0.0
     - 5
     - kept
   * - ``req_valid``
     - max, SS
     - 162.8
     - 700.0
     - 3
     - kept
   * - ``req_valid``
     - min, FF
     - 36.5
     - 0.0
     - 2
     - kept
   * - ``ring_in_data``
     - max, SS
     - 474.6
     - 4000.0
     - 4
     - kept
   * - ``ring_in_data``
     - min, FF
     - 61.6
     - 0.0
     - 0
     - kept
   * - ``ring_in_valid``
     - max, SS
     - 379.0
     - 4000.0
     - 4
     - kept
   * - ``ring_in_valid``
     - min, FF
     - 66.6
     - 0.0
     - 7
     - kept
   * - ``ring_out_data``
     - max, SS
     - 4548.6
     - 5500.0
     - 7
     - kept
   * - ``ring_out_data``
     - min, FF
     - 64.1
     - 0.0
     - 6
     - kept
   * - ``ring_out_valid``
     - max, SS
     - 4538.4
     - 5500.0
     - 7
     - kept
   * - ``ring_out_valid``
     - min, FF
     - 63.5
     - 0.0
     - 1
     - kept
   * - ``ring_rst_n``
     - max, SS
     - 608.8
     - 4000.0
     - 3
     - kept
   * - ``ring_rst_n``
     - min, FF
     - 129.0
     - 0.0
     - 0
     - kept
   * - ``rsp_data``
     - max, SS
     - 332.2
     - 700.0
     - 5
     - kept
   * - ``rsp_data``
     - min, FF
     - 85.5
     - 0.0
     - 4
     - kept
   * - ``rsp_valid``
     - max, SS
     - 162.3
     - 700.0
     - 6
     - kept
   * - ``rsp_valid``
     - min, FF
     - 82.7
     - 0.0
     - 2
     - kept

Every segment meets setup and hold in this run. Every bank port keeps its
budget.

.. end generated segment table

Bank 7's ring output drives the top's ``ring_out`` port without a register,
so its outside share is the top's own 4 ns port budget plus the wire across
the top. The bank's ring outputs therefore have a budget of 5.5 ns in every
copy, where its ring inputs have 4 ns (see the budgets document).
