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

The tables below are written by ``make segment-table`` from flat timing of the
layouts that run release-1.5 signed off, with the top's SPEF of 08:16:27
Wednesday December 23, 2026 and the bank's of 07:56:27 Wednesday December 23,
2026. Paths through the register files rest on their typical-only timing view,
so their figures are estimates.

.. list-table:: Setup slack at SS (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 418.7
     - 560.8
     - 388.5
     - 489.6
   * - 1
     - 230.9
     - 558.8
     - 394.5
     - 252.6
   * - 2
     - 174.3
     - 620.5
     - 394.9
     - 246.7
   * - 3
     - 204.7
     - 576.8
     - 419.4
     - 149.7
   * - 4
     - 397.0
     - 591.1
     - 380.5
     - 367.1
   * - 5
     - 260.6
     - 556.3
     - 377.4
     - 300.0
   * - 6
     - 219.9
     - 598.6
     - 404.9
     - 181.3
   * - 7
     - 204.0
     - 576.1
     - 420.1
     - 192.7

.. list-table:: Hold slack at FF (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 28.0
     - 24.9
     - 39.4
     - 40.6
   * - 1
     - 65.8
     - 17.4
     - 46.8
     - 65.3
   * - 2
     - 127.6
     - 25.6
     - 41.8
     - 13.6
   * - 3
     - 148.6
     - 37.4
     - 57.5
     - 25.3
   * - 4
     - 29.4
     - 24.5
     - 38.1
     - 41.6
   * - 5
     - 70.6
     - 18.2
     - 42.2
     - 69.3
   * - 6
     - 139.4
     - 26.7
     - 41.3
     - 9.5
   * - 7
     - 133.3
     - 36.2
     - 55.9
     - 12.8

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
     - 354.2
     - 700.0
     - 1
     - kept
   * - ``core_rst_n``
     - min, FF
     - 16.5
     - 0.0
     - 7
     - kept
   * - ``req_data``
     - max, SS
     - 152.7
     - 700.0
     - 5
     - kept
   * - ``req_data``
     - min, FF
     - 2.7
     - 0.0
     - 1
     - kept
   * - ``req_valid``
     - max, SS
     - 140.5
     - 700.0
     - 0
     - kept
   * - ``req_valid``
     - min, FF
     - 26.5
     - 0.0
     - 2
     - kept
   * - ``ring_in_data``
     - max, SS
     - 1013.6
     - 4000.0
     - 4
     - kept
   * - ``ring_in_data``
     - min, FF
     - 80.1
     - 0.0
     - 0
     - kept
   * - ``ring_in_valid``
     - max, SS
     - 506.7
     - 4000.0
     - 4
     - kept
   * - ``ring_in_valid``
     - min, FF
     - 78.7
     - 0.0
     - 0
     - kept
   * - ``ring_out_data``
     - max, SS
     - 4622.9
     - 5500.0
     - 7
     - kept
   * - ``ring_out_data``
     - min, FF
     - 78.5
     - 0.0
     - 2
     - kept
   * - ``ring_out_valid``
     - max, SS
     - 4633.9
     - 5500.0
     - 7
     - kept
   * - ``ring_out_valid``
     - min, FF
     - 73.9
     - 0.0
     - 1
     - kept
   * - ``ring_rst_n``
     - max, SS
     - 437.2
     - 4000.0
     - 3
     - kept
   * - ``ring_rst_n``
     - min, FF
     - 107.2
     - 0.0
     - 4
     - kept
   * - ``rsp_data``
     - max, SS
     - 327.8
     - 700.0
     - 5
     - kept
   * - ``rsp_data``
     - min, FF
     - 46.4
     - 0.0
     - 4
     - kept
   * - ``rsp_valid``
     - max, SS
     - 160.1
     - 700.0
     - 3
     - kept
   * - ``rsp_valid``
     - min, FF
     - 54.4
     - 0.0
     - 6
     - kept

Every segment meets setup and hold in this run. Every bank port keeps its
budget.

.. end generated segment table

Bank 7's ring output drives the top's ``ring_out`` port without a register,
so its outside share is the top's own 4 ns port budget plus the wire across
the top. The bank's ring outputs therefore have a budget of 5.5 ns in every
copy, where its ring inputs have 4 ns (see the budgets document).

Segments at the 1.2 GHz grade
-----------------------------

The 1.2 GHz grade has the same stations, layers and feedthroughs, and the
bank's request and response entry gives 620 ps to the outside (see the
budgets document). You rebuild its tables with ``make flat-timing GRADE=1200``
and then ``make segment-table GRADE=1200``.

.. begin generated segment table-1200

The tables below are written by ``make segment-table GRADE=1200`` from flat
timing of the layouts that run release-1.5 signed off, with the top's SPEF of
10:25:49 Wednesday December 23, 2026 and the bank's of 10:09:30 Wednesday
December 23, 2026. Paths through the register files rest on their typical-only
timing view, so their figures are estimates.

.. list-table:: Setup slack at SS (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 313.5
     - 488.0
     - 321.2
     - 275.8
   * - 1
     - 310.6
     - 496.1
     - 356.8
     - 276.7
   * - 2
     - 256.4
     - 488.9
     - 340.2
     - 187.9
   * - 3
     - 173.8
     - 454.3
     - 352.5
     - 163.0
   * - 4
     - 449.2
     - 473.2
     - 304.8
     - 346.8
   * - 5
     - 318.9
     - 483.9
     - 355.2
     - 218.7
   * - 6
     - 196.1
     - 515.7
     - 349.7
     - 209.1
   * - 7
     - 235.5
     - 456.9
     - 343.4
     - 177.9

.. list-table:: Hold slack at FF (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 22.7
     - 32.0
     - 21.6
     - 39.5
   * - 1
     - 71.0
     - 27.8
     - 26.7
     - 52.2
   * - 2
     - 120.8
     - 48.8
     - 4.6
     - 36.8
   * - 3
     - 142.7
     - 67.2
     - 12.4
     - 12.5
   * - 4
     - 42.5
     - 22.8
     - 21.4
     - 40.2
   * - 5
     - 74.3
     - 28.7
     - 26.1
     - 75.1
   * - 6
     - 116.1
     - 47.9
     - 20.3
     - 17.7
   * - 7
     - 145.1
     - 66.2
     - 12.2
     - 15.8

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
     - 287.8
     - 620.0
     - 5
     - kept
   * - ``core_rst_n``
     - min, FF
     - 41.6
     - 0.0
     - 4
     - kept
   * - ``req_data``
     - max, SS
     - 172.2
     - 620.0
     - 3
     - kept
   * - ``req_data``
     - min, FF
     - 14.2
     - 0.0
     - 4
     - kept
   * - ``req_valid``
     - max, SS
     - 151.6
     - 620.0
     - 7
     - kept
   * - ``req_valid``
     - min, FF
     - 59.5
     - 0.0
     - 6
     - kept
   * - ``ring_in_data``
     - max, SS
     - 1073.5
     - 4000.0
     - 4
     - kept
   * - ``ring_in_data``
     - min, FF
     - 81.3
     - 0.0
     - 0
     - kept
   * - ``ring_in_valid``
     - max, SS
     - 361.6
     - 4000.0
     - 4
     - kept
   * - ``ring_in_valid``
     - min, FF
     - 72.9
     - 0.0
     - 0
     - kept
   * - ``ring_out_data``
     - max, SS
     - 4616.0
     - 5500.0
     - 7
     - kept
   * - ``ring_out_data``
     - min, FF
     - 75.9
     - 0.0
     - 2
     - kept
   * - ``ring_out_valid``
     - max, SS
     - 4589.5
     - 5500.0
     - 7
     - kept
   * - ``ring_out_valid``
     - min, FF
     - 72.2
     - 0.0
     - 2
     - kept
   * - ``ring_rst_n``
     - max, SS
     - 494.4
     - 4000.0
     - 3
     - kept
   * - ``ring_rst_n``
     - min, FF
     - 93.2
     - 0.0
     - 0
     - kept
   * - ``rsp_data``
     - max, SS
     - 325.2
     - 620.0
     - 4
     - kept
   * - ``rsp_data``
     - min, FF
     - 6.3
     - 0.0
     - 2
     - kept
   * - ``rsp_valid``
     - max, SS
     - 145.8
     - 620.0
     - 7
     - kept
   * - ``rsp_valid``
     - min, FF
     - 23.4
     - 0.0
     - 6
     - kept

Every segment meets setup and hold in this run. Every bank port keeps its
budget.

.. end generated segment table-1200
