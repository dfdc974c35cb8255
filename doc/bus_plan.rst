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
layouts fold-1d (bank) and hub-route-17a (top), as run release-1.3 judged them
(commit ef319d2), with the top's SPEF of 00:58:00 Tuesday December 22, 2026
and the bank's of 00:48:21 Tuesday December 22, 2026. Paths through the
register files rest on their typical-only timing view, so their figures are
estimates.

.. list-table:: Setup slack at SS (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 464.3
     - 569.7
     - 397.5
     - 432.5
   * - 1
     - 389.1
     - 534.9
     - 393.2
     - 324.0
   * - 2
     - 325.3
     - 587.5
     - 412.0
     - 233.9
   * - 3
     - 212.7
     - 581.8
     - 427.8
     - 170.1
   * - 4
     - 466.6
     - 577.5
     - 405.1
     - 495.3
   * - 5
     - 376.9
     - 516.1
     - 375.4
     - 269.0
   * - 6
     - 300.8
     - 631.1
     - 417.2
     - 180.6
   * - 7
     - 216.9
     - 593.2
     - 425.1
     - 155.1

.. list-table:: Hold slack at FF (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 17.8
     - 33.8
     - 20.6
     - 41.9
   * - 1
     - 61.9
     - 39.4
     - 11.5
     - 81.9
   * - 2
     - 119.3
     - 17.8
     - 45.8
     - 10.6
   * - 3
     - 144.3
     - 30.8
     - 57.0
     - 14.0
   * - 4
     - 18.9
     - 33.9
     - 18.6
     - 39.7
   * - 5
     - 48.0
     - 39.0
     - 9.7
     - 63.7
   * - 6
     - 119.8
     - 16.9
     - 39.5
     - 9.6
   * - 7
     - 158.4
     - 34.2
     - 57.7
     - 11.0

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
     - 186.0
     - 700.0
     - 4
     - kept
   * - ``core_rst_n``
     - min, FF
     - 34.9
     - 0.0
     - 6
     - kept
   * - ``req_data``
     - max, SS
     - 177.2
     - 700.0
     - 5
     - kept
   * - ``req_data``
     - min, FF
     - 9.4
     - 0.0
     - 6
     - kept
   * - ``req_valid``
     - max, SS
     - 172.0
     - 700.0
     - 1
     - kept
   * - ``req_valid``
     - min, FF
     - 20.2
     - 0.0
     - 6
     - kept
   * - ``ring_in_data``
     - max, SS
     - 1074.0
     - 4000.0
     - 4
     - kept
   * - ``ring_in_data``
     - min, FF
     - 90.2
     - 0.0
     - 0
     - kept
   * - ``ring_in_valid``
     - max, SS
     - 485.5
     - 4000.0
     - 4
     - kept
   * - ``ring_in_valid``
     - min, FF
     - 82.0
     - 0.0
     - 0
     - kept
   * - ``ring_out_data``
     - max, SS
     - 4622.8
     - 5500.0
     - 7
     - kept
   * - ``ring_out_data``
     - min, FF
     - 85.5
     - 0.0
     - 2
     - kept
   * - ``ring_out_valid``
     - max, SS
     - 4381.8
     - 5500.0
     - 7
     - kept
   * - ``ring_out_valid``
     - min, FF
     - 85.1
     - 0.0
     - 6
     - kept
   * - ``ring_rst_n``
     - max, SS
     - 675.7
     - 4000.0
     - 3
     - kept
   * - ``ring_rst_n``
     - min, FF
     - 140.9
     - 0.0
     - 4
     - kept
   * - ``rsp_data``
     - max, SS
     - 332.1
     - 700.0
     - 5
     - kept
   * - ``rsp_data``
     - min, FF
     - 12.4
     - 0.0
     - 5
     - kept
   * - ``rsp_valid``
     - max, SS
     - 160.6
     - 700.0
     - 3
     - kept
   * - ``rsp_valid``
     - min, FF
     - 18.2
     - 0.0
     - 5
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
timing of layouts speed-1 (bank) and speed-2a (top), as run release-1.4 judged
them (commit d88fe4a), with the top's SPEF of 04:56:02 Tuesday December 22,
2026 and the bank's of 04:48:09 Tuesday December 22, 2026. Paths through the
register files rest on their typical-only timing view, so their figures are
estimates.

.. list-table:: Setup slack at SS (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 362.9
     - 512.3
     - 310.5
     - 383.3
   * - 1
     - 282.2
     - 458.7
     - 306.6
     - 230.7
   * - 2
     - 226.6
     - 525.8
     - 351.5
     - 166.0
   * - 3
     - 187.5
     - 435.2
     - 338.6
     - 147.1
   * - 4
     - 300.7
     - 532.0
     - 323.9
     - 376.8
   * - 5
     - 162.2
     - 456.9
     - 282.5
     - 178.9
   * - 6
     - 222.2
     - 534.2
     - 359.4
     - 210.6
   * - 7
     - 159.4
     - 467.9
     - 364.5
     - 217.5

.. list-table:: Hold slack at FF (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 27.6
     - 37.1
     - 18.6
     - 47.3
   * - 1
     - 75.3
     - 26.8
     - 29.1
     - 74.7
   * - 2
     - 110.3
     - 34.8
     - 24.7
     - 21.0
   * - 3
     - 144.4
     - 52.7
     - 32.8
     - 18.4
   * - 4
     - 23.8
     - 37.2
     - 20.1
     - 49.1
   * - 5
     - 60.0
     - 27.2
     - 35.6
     - 45.9
   * - 6
     - 111.6
     - 34.6
     - 20.2
     - 17.0
   * - 7
     - 149.9
     - 52.4
     - 33.7
     - 15.4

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
     - 254.0
     - 620.0
     - 5
     - kept
   * - ``core_rst_n``
     - min, FF
     - 27.4
     - 0.0
     - 7
     - kept
   * - ``req_data``
     - max, SS
     - 194.2
     - 620.0
     - 3
     - kept
   * - ``req_data``
     - min, FF
     - 19.4
     - 0.0
     - 1
     - kept
   * - ``req_valid``
     - max, SS
     - 174.0
     - 620.0
     - 1
     - kept
   * - ``req_valid``
     - min, FF
     - 31.8
     - 0.0
     - 4
     - kept
   * - ``ring_in_data``
     - max, SS
     - 931.6
     - 4000.0
     - 4
     - kept
   * - ``ring_in_data``
     - min, FF
     - 66.3
     - 0.0
     - 0
     - kept
   * - ``ring_in_valid``
     - max, SS
     - 500.8
     - 4000.0
     - 4
     - kept
   * - ``ring_in_valid``
     - min, FF
     - 79.9
     - 0.0
     - 0
     - kept
   * - ``ring_out_data``
     - max, SS
     - 4801.1
     - 5500.0
     - 7
     - kept
   * - ``ring_out_data``
     - min, FF
     - 77.0
     - 0.0
     - 6
     - kept
   * - ``ring_out_valid``
     - max, SS
     - 4632.9
     - 5500.0
     - 7
     - kept
   * - ``ring_out_valid``
     - min, FF
     - 79.5
     - 0.0
     - 6
     - kept
   * - ``ring_rst_n``
     - max, SS
     - 686.1
     - 4000.0
     - 7
     - kept
   * - ``ring_rst_n``
     - min, FF
     - 169.5
     - 0.0
     - 4
     - kept
   * - ``rsp_data``
     - max, SS
     - 347.2
     - 620.0
     - 5
     - kept
   * - ``rsp_data``
     - min, FF
     - 22.1
     - 0.0
     - 0
     - kept
   * - ``rsp_valid``
     - max, SS
     - 142.9
     - 620.0
     - 5
     - kept
   * - ``rsp_valid``
     - min, FF
     - 42.3
     - 0.0
     - 6
     - kept

Every segment meets setup and hold in this run. Every bank port keeps its
budget.

.. end generated segment table-1200
