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
     - across the spine edge, or about 120 um east along the spine for column 3
   * - response
     - 3
     - bank output register at its spine-edge pins, edge 8
     - response station, edge 9, in the spine at most 200 um from its mouth
     - across the spine edge, or about 120 um west along the spine for column 3
   * - response
     - 4
     - response station, edge 9
     - response capture register, edge 10, west strip
     - west along the spine, repeated, on M6 and M7 over the nearer banks

The stations of bank ``k`` stand in the spine rows beside that bank's bus pins,
but no further than 200 um from the spine's mouth, where the buses turn into the
west strip. ``flow/scripts/hub_stations.tcl`` places them. So the stations of
columns 0 to 2 stand at their banks, and those of column 3 (banks 3 and 7) about
120 um west of theirs, in the three spine rows next to those of column 2's
stations. No bus passes through a bank, so no copy of the bank carries a
feedthrough. The banks of row 0 face the spine with their south edge and those
of row 1, mirrored, with their north edge, so every bank's pins meet the spine.

Segments 1 and 4 are the long ones, up to about 200 um from the strip. Segments 2
and 3 are held by the bank's port budgets (see the budgets document): 700 ps of
the cycle outside the bank and the rest inside. Column 3's segments 2 and 3 run
about 120 um along the spine inside that share. Before the stations of column 3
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

The tables below are written by ``make segment-table`` from flat timing of the
routed top of run hub-route-4 and the bank of run bank-signoff-2, with the
top's SPEF of 23:56:58 Sunday December 20, 2026 and the bank's of 22:21:35
Sunday December 20, 2026. Paths through the register files rest on their
typical-only timing view, so their figures are estimates.

.. list-table:: Setup slack at SS (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 440.1
     - 526.2
     - 435.5
     - 303.6
   * - 1
     - 467.4
     - 561.0
     - 446.0
     - 224.6
   * - 2
     - 196.8
     - 601.4
     - 466.7
     - 142.4
   * - 3
     - 193.9
     - 551.9
     - 476.9
     - 117.9
   * - 4
     - 524.3
     - 537.6
     - 402.3
     - 483.5
   * - 5
     - 351.4
     - 566.5
     - 442.4
     - 200.1
   * - 6
     - 154.9
     - 607.0
     - 466.7
     - 175.9
   * - 7
     - 87.1
     - 551.6
     - 479.8
     - 169.5

.. list-table:: Hold slack at FF (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 22.1
     - 72.3
     - 38.7
     - 32.0
   * - 1
     - 76.4
     - 56.7
     - 36.9
     - 29.8
   * - 2
     - 118.2
     - 53.0
     - 18.8
     - 18.4
   * - 3
     - 202.8
     - 70.3
     - 33.8
     - 20.7
   * - 4
     - 25.4
     - 86.5
     - 35.0
     - 40.9
   * - 5
     - 81.8
     - 54.6
     - 35.8
     - 25.3
   * - 6
     - 145.9
     - 52.6
     - 24.4
     - 18.5
   * - 7
     - 115.1
     - 71.8
     - 34.6
     - 23.5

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
     - 197.4
     - 700.0
     - 0
     - kept
   * - ``core_rst_n``
     - min, FF
     - 43.4
     - 0.0
     - 2
     - kept
   * - ``req_data``
     - max, SS
     - 211.7
     - 700.0
     - 0
     - kept
   * - ``req_data``
     - min, FF
     - 41.0
     - 0.0
     - 6
     - kept
   * - ``req_valid``
     - max, SS
     - 169.7
     - 700.0
     - 3
     - kept
   * - ``req_valid``
     - min, FF
     - 47.4
     - 0.0
     - 6
     - kept
   * - ``ring_in_data``
     - max, SS
     - 673.0
     - 4000.0
     - 4
     - kept
   * - ``ring_in_data``
     - min, FF
     - 88.2
     - 0.0
     - 6
     - kept
   * - ``ring_in_valid``
     - max, SS
     - 415.7
     - 4000.0
     - 4
     - kept
   * - ``ring_in_valid``
     - min, FF
     - 87.0
     - 0.0
     - 2
     - kept
   * - ``ring_out_data``
     - max, SS
     - 4971.8
     - 4000.0
     - 7
     - exceeded
   * - ``ring_out_data``
     - min, FF
     - 82.7
     - 0.0
     - 1
     - kept
   * - ``ring_out_valid``
     - max, SS
     - 4929.5
     - 4000.0
     - 7
     - exceeded
   * - ``ring_out_valid``
     - min, FF
     - 85.6
     - 0.0
     - 6
     - kept
   * - ``ring_rst_n``
     - max, SS
     - 696.6
     - 4000.0
     - 3
     - kept
   * - ``ring_rst_n``
     - min, FF
     - 150.5
     - 0.0
     - 0
     - kept
   * - ``rsp_data``
     - max, SS
     - 316.3
     - 700.0
     - 4
     - kept
   * - ``rsp_data``
     - min, FF
     - 11.0
     - 0.0
     - 2
     - kept
   * - ``rsp_valid``
     - max, SS
     - 58.6
     - 700.0
     - 5
     - kept
   * - ``rsp_valid``
     - min, FF
     - 29.4
     - 0.0
     - 2
     - kept

Every segment meets setup and hold in this run. The budgets of
``ring_out_valid`` (max) and ``ring_out_data`` (max) are exceeded.

.. end generated segment table

Bank 7's ring output drives the top's ``ring_out`` port without a register,
so its outside share is the top's own 4 ns port budget plus the wire across
the top, which is more than the bank's 4 ns. The path still has about 3 ns
of slack at the 8 ns ring period, so only the budgets disagree.
