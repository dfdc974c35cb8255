Port budgets
============

The hub and its eight bank partitions are timed apart, so every port of the
bank carries a budget: the share of the cycle that the hub may spend outside
the partition. The budgets below are written into ``constraints/bank.sdc`` as
input and output delays, and the hub's own port delays into
``constraints/hub.sdc``. All figures are at the slow corner (SS, 0.63 V,
100 C) in the functional mode, with the 5% derates and 27 ps of setup
uncertainty on every path.

Core clock at the bank
----------------------

The core clock runs at 1.1 GHz (909 ps). After the setup uncertainty, a path
has 882 ps.

The request bus is launched by the request station in the spine channel at
edge 3 and captured by the bank input register at edge 4, which stands at the
port. The response bus leaves the bank output register at edge 8, crosses the
port and is captured by the response station at edge 9. Both buses run on M6
for at most about 200 um between the station and the partition's spine edge.

The outside segment is the long one, so it gets most of the cycle. The bank
keeps only what its port buffer, a few microns of wire from the spine edge
and the register need.

.. list-table:: Request and response bus budget (ps)
   :header-rows: 1

   * - Item
     - Request (edge 3 to 4)
     - Response (edge 8 to 9)
   * - Station or bank register clock to output
     - 60 (outside)
     - 60 (inside)
   * - Repeated M6 wire, up to 200 um, with its driver
     - 100 (outside)
     - 100 (outside)
   * - Port buffer and wire inside the bank
     - 40 (inside)
     - 40 (inside)
   * - Setup of the capturing register
     - 25 (inside)
     - 25 (outside)
   * - Flat clock skew between station and bank
     - 100 (outside)
     - 100 (outside)
   * - Derates of 5% on the above
     - 15
     - 15
   * - Delay given to the outside (SDC)
     - 700
     - 700
   * - Left to the inside (909 - 700 - 27)
     - 182
     - 182

The outside segment needs about 350 ps of its 700, and the inside about 120 of
its 182, so both sides keep margin. Flat timing of layout hub-route-16 (run
release-1.1) finds at most 143.9 ps outside on the request bus and 344.5 ps on
the response bus (see the bus plan). Because the budgets are shares of one cycle, the hub must not
spend more than 700 ps from its station to the bank's pin, and the bank must
keep its input and output registers beside the spine edge.

.. list-table:: Bank ports on the core clock
   :header-rows: 1

   * - Ports
     - Direction
     - Outside, max (ps)
     - Outside, min (ps)
     - Reason
   * - ``req_valid``, ``req_data``
     - in
     - 700
     - 0
     - Request bus from the station at edge 3
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 700
     - 0
     - Response bus to the station at edge 9
   * - ``core_rst_n``
     - in
     - 700
     - 0
     - Synchronized reset, sent through the request station and registered at
       the port like the request bus
   * - ``bank_id``
     - in
     - 200
     - 0
     - Strap tied off beside the partition
   * - ``scan_en``, ``test_mode``, ``scan_in[0]``
     - in
     - 410
     - 0
     - Test controls, as at the hub's test ports
   * - ``scan_out[0]``
     - out
     - 410
     - 0
     - Core-clock scan chain

Every minimum delay is 0, so the hold check at each port assumes that the
outside adds no delay. Hold repair then pads the inside of the bank, which
keeps the budget valid for every bank position in the array.

Ring clock at the bank
----------------------

The register ring runs at 125 MHz (8 ns) from bank to bank through the hub.
A hop between neighbouring banks is at most about 120 um, so the input budget
is split evenly. The ring output of bank 7 has no register after it in the
top: it drives the hub's ``ring_out_*`` ports, whose own budget is 4 ns, across
the top. Its outside share is therefore that budget plus 1.5 ns of the top's
wire and buffers, 5.5 ns, which leaves 2.5 ns inside the bank. The same budget
holds for every copy, because a hop to the next bank is shorter and that
bank's input takes at most 4 ns of its own. Flat timing measured 4.70 to
4.97 ns outside bank 7's ring outputs before the budget was derived again
(layout hub-route-4), and measures 4.67 to 4.82 ns on layout hub-route-16
(run release-1.1).

.. list-table:: Bank ports on the ring clock
   :header-rows: 1

   * - Ports
     - Direction
     - Outside, max (ps)
     - Outside, min (ps)
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``
     - in
     - 4000
     - 0
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 5500
     - 0
   * - ``scan_in[1]``
     - in
     - 410
     - 0
   * - ``scan_out[1]``
     - out
     - 410
     - 0

Hub ports
---------

The hub's ports follow the specification's limits.

.. list-table:: Hub ports
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, max (ps)
     - Outside, min (ps)
   * - ``mesh*``
     - ``core_clk``
     - 410
     - 0
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4000
     - 0
   * - ``scan_en``, ``test_mode``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``core_clk``
     - 410
     - 0
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``ring_clk``
     - 410
     - 0

The hub's resets, ``core_rst_n`` and ``ring_rst_n``, assert asynchronously and
are released through a synchronizer in their own domain. They have no port
delay. Each is bounded instead by one period of its domain
(``set_max_delay -ignore_clock_latency``), and its hold check is dropped.

Scan shift mode
---------------

In scan shift every clock runs at 10 ns and every port, at both levels, has
4 ns outside, minimum 0. ``scan_en`` and ``test_mode`` are held at 1 by case
analysis, and at 0 in the functional mode. The layout flow reads the
constraints without a mode and leaves both free, so that placement and hold
repair see the functional and the shift paths together.

Clock crossings
---------------

``core_clk`` and ``ring_clk`` are asynchronous. Every path between them ends
in a synchronizer and is bounded by one core period (909 ps at 1.1 GHz, or
10 ns in shift) with ``set_max_delay -ignore_clock_latency``, and its hold
check is dropped. The ``bank_id`` strap is timed on the ring clock with a
short outside delay, since the ring node reads it, and its readers in the
core domain are held by this bound.

Derates
-------

Cells and wires are derated by 5%, early and late. The register-file macros
have only a typical view, so their cell delays are derated by 10%.

Core clock at the bank, 1.2 GHz grade
-------------------------------------

A second speed grade runs the core clock at 1.2 GHz (833 ps), which leaves
806 ps after the setup uncertainty. You select it with ``GRADE=1200``, and its
levels are bank-1200 and hub-1200. The RTL, the cycle counts, the floorplan,
the outlines and the pins are those of the 1.1 GHz grade, and so are the
uncertainties and the derates. The cells and wires on each side of a bank port
keep their delays, and only the split of the shorter cycle is derived again.

The split starts from what release 1.3 measured at 1.1 GHz. Flat timing finds
at most 186.0 ps outside the bank on the request entry (``core_rst_n`` of
bank 4, and 177.2 ps on ``req_data``) and 332.1 ps on the response bus
(``rsp_data`` of bank 5), as the bus plan shows. The worst port path inside
the bank, +25.1 ps against its 182 ps, is a request bit through the port
buffer and a hold cell, so the inside uses about 157 ps. The 700 ps of the
1.1 GHz grade would leave only 833 - 700 - 27 = 106 ps inside, about 51 ps
short.

.. list-table:: Request and response bus budget at 1.2 GHz (ps)
   :header-rows: 1

   * - Item
     - Request (edge 3 to 4)
     - Response (edge 8 to 9)
   * - Station or bank register clock to output
     - 60 (outside)
     - 60 (inside)
   * - Repeated M6 wire, up to 200 um, with its driver
     - 100 (outside)
     - 100 (outside)
   * - Port buffer and wire inside the bank
     - 40 (inside)
     - 40 (inside)
   * - Setup of the capturing register
     - 25 (inside)
     - 25 (outside)
   * - Flat clock skew between station and bank
     - 100 (outside)
     - 100 (outside)
   * - Derates of 5% on the above
     - 15
     - 15
   * - Outside share measured at 1.1 GHz, worst bank
     - 186.0
     - 332.1
   * - Inside used at 1.1 GHz, worst port path
     - about 157
     - at most 157
   * - Delay given to the outside (SDC)
     - 620
     - 620
   * - Left to the inside (833 - 620 - 27)
     - 186
     - 186

The inside needs its 157 ps and at least the 25 ps of margin that it kept at
1.1 GHz, so the outside can have at most 806 - 157 - 25 = 624 ps. It gets
620 ps. The inside then keeps about 29 ps over its worst port path
(186 - 157), and the outside keeps about 288 ps over the response bus's
measured share (620 - 332.1) and 434 ps over the request entry's
(620 - 186.0). The hub must not spend more than 620 ps from its station to the
bank's pin.

.. list-table:: Bank ports on the core clock at 1.2 GHz
   :header-rows: 1

   * - Ports
     - Direction
     - Outside, max (ps)
     - Outside, min (ps)
   * - ``req_valid``, ``req_data``
     - in
     - 620
     - 0
   * - ``core_rst_n``
     - in
     - 620
     - 0
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 620
     - 0

``core_rst_n`` comes through the request station and is registered at the port
like the request bus, so it takes the request entry's budget. ``GRADE=1200``
sets the core period (``CORE_PERIOD_PS``, 833) and this budget
(``BANK_BUS_PS``, 620) for synthesis, the layout flow, the timing views and
sign-off alike, and ``constraints/bank.sdc`` reads both in every mode, the
flow's included. Scan shift keeps its own 10 ns.

Every other budget is the same in both grades: the ``bank_id`` strap at
200 ps, the test ports at 410 ps, the ring ports at 4000 ps in and 5500 ps
out, the hub's mesh ports at 410 ps, and 4 ns at 10 ns in scan shift. Every
minimum stays at 0. The mesh ports' 410 ps is now 49% of the cycle instead of
45%, which leaves 396 ps inside the hub (833 - 410 - 27). The crossings
between ``core_clk`` and ``ring_clk``, like the hub's core reset, are bounded
by one core period of the grade, 833 ps.
