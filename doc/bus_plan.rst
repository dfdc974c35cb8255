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
routed top of run hub-route-2 and the bank of run bank-route-2, with the top's
SPEF of 18:47:21 Sunday December 20, 2026 and the bank's of 20:33:55 Sunday
December 20, 2026. Paths through the register files rest on their typical-only
timing view, so their figures are estimates.

.. list-table:: Setup slack at SS (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 513.1
     - 607.1
     - 426.3
     - 299.3
   * - 1
     - 401.3
     - 570.5
     - 426.6
     - 322.6
   * - 2
     - 181.5
     - 627.4
     - 406.4
     - 115.3
   * - 3
     - 139.6
     - 639.5
     - 485.2
     - -18.8
   * - 4
     - 523.0
     - 599.0
     - 411.3
     - 242.9
   * - 5
     - 390.5
     - 577.0
     - 416.4
     - 194.2
   * - 6
     - 160.5
     - 632.6
     - 416.9
     - 133.2
   * - 7
     - -56.9
     - 640.3
     - 483.9
     - 162.0

.. list-table:: Hold slack at FF (ps)
   :header-rows: 1

   * - Bank
     - 1, request
     - 2, request
     - 3, response
     - 4, response
   * - 0
     - 27.0
     - 59.1
     - 5.3
     - 63.8
   * - 1
     - 66.5
     - 59.3
     - 15.9
     - 92.6
   * - 2
     - 181.7
     - 27.2
     - 16.4
     - 12.8
   * - 3
     - 250.0
     - 40.8
     - 19.4
     - 27.9
   * - 4
     - 27.9
     - 56.6
     - 4.3
     - 58.6
   * - 5
     - 74.6
     - 59.0
     - -2.0
     - 101.0
   * - 6
     - 202.8
     - 27.7
     - 16.4
     - 10.1
   * - 7
     - 229.1
     - 40.3
     - 19.2
     - 27.8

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
     - 332.8
     - 700.0
     - 1
     - kept
   * - ``core_rst_n``
     - min, FF
     - 43.0
     - 0.0
     - 7
     - kept
   * - ``req_data``
     - max, SS
     - 166.6
     - 700.0
     - 1
     - kept
   * - ``req_data``
     - min, FF
     - 24.4
     - 0.0
     - 2
     - kept
   * - ``req_valid``
     - max, SS
     - 136.6
     - 700.0
     - 0
     - kept
   * - ``req_valid``
     - min, FF
     - 26.7
     - 0.0
     - 6
     - kept
   * - ``ring_in_data``
     - max, SS
     - 586.8
     - 4000.0
     - 4
     - kept
   * - ``ring_in_data``
     - min, FF
     - 79.2
     - 0.0
     - 6
     - kept
   * - ``ring_in_valid``
     - max, SS
     - 503.5
     - 4000.0
     - 4
     - kept
   * - ``ring_in_valid``
     - min, FF
     - 81.4
     - 0.0
     - 6
     - kept
   * - ``ring_out_data``
     - max, SS
     - 4745.0
     - 4000.0
     - 7
     - exceeded
   * - ``ring_out_data``
     - min, FF
     - 74.9
     - 0.0
     - 5
     - kept
   * - ``ring_out_valid``
     - max, SS
     - 4637.8
     - 4000.0
     - 7
     - exceeded
   * - ``ring_out_valid``
     - min, FF
     - 83.7
     - 0.0
     - 1
     - kept
   * - ``ring_rst_n``
     - max, SS
     - 698.6
     - 4000.0
     - 3
     - kept
   * - ``ring_rst_n``
     - min, FF
     - 181.4
     - 0.0
     - 4
     - kept
   * - ``rsp_data``
     - max, SS
     - 315.4
     - 700.0
     - 2
     - kept
   * - ``rsp_data``
     - min, FF
     - -4.0
     - 0.0
     - 5
     - exceeded
   * - ``rsp_valid``
     - max, SS
     - 243.0
     - 700.0
     - 5
     - kept
   * - ``rsp_valid``
     - min, FF
     - 15.2
     - 0.0
     - 4
     - kept

In this run segment 4 of bank 3 misses setup at SS by 18.8 ps, segment 3 of
bank 5 misses hold at FF by 2.0 ps and segment 1 of bank 7 misses setup at SS
by 56.9 ps. The budgets of ``ring_out_valid`` (max), ``ring_out_data`` (max)
and ``rsp_data`` (min) are exceeded.

.. end generated segment table

Bank 7's ring output drives the top's ``ring_out`` port without a register,
so its outside share is the top's own 4 ns port budget plus the wire across
the top, which is more than the bank's 4 ns. The path still has about 3 ns
of slack at the 8 ns ring period, so only the budgets disagree.
