Integration notes
=================

The hub is one hard block of the die, built in ASAP7 at 1.1 GHz, and in a
second speed grade at 1.2 GHz that fits the same slot. It contains its eight
bank partitions, so you place, supply and connect a single macro (``hub``)
between the four mesh stops on its west side and the die's spine on its south
side. What the hub does at its ports is specified in the interface document,
and its registers in the register map. In release 1.4 the 1.1 GHz grade is
signed off, with the layouts of release 1.3, and the 1.2 GHz grade is not: a
bench run stops at its own watchdog there (run release-1.4). Both grades keep
the outlines and the pins of release 1.1. The items that remain open are
listed at the end.

Every figure that depends on the floorplan is kept in section Floorplan
figures.


Pins
----

The hub has pins on two edges only. The exact positions are in the hub's
abstract, which ``make handoff`` writes with the other hand-off views.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
   * - west, from north to south
     - M4
     - The mesh ports of port 0, 1, 2 and 3. Within a port: ``req_valid``,
       ``req_data``, ``req_credit``, ``ack_credit``, ``inv_valid``,
       ``inv_data``, ``inv_credit``, ``cpl_valid``, ``cpl_data``,
       ``cpl_credit``. Buses are in ascending bit order, and the pins are
       spread evenly over the edge.
   * - south, below the west strip, from west to east
     - M5
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``,
       ``scan_out[3:0]``
   * - south, at the southeast corner
     - M5
     - ``core_clk``, 2 um from the east edge

The hub uses M1 to M7 for its signals, M6 and M7 also over the banks, and M8
and M9 for its supply straps. Port ``N`` of the hub connects to the mesh stop
of port ``N``, and agent ``a`` must reach the hub through port ``a / 14``. A
mesh stop may give the hub up to 15 credits on its invalidation channel and as
many on its completion channel. Data is defined only in a cycle with valid
high, and ``inv_data`` can change while ``inv_valid`` is low.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Entry
     - Period
     - Tree
   * - ``core_clk``
     - southeast corner, from the die's spine
     - 0.909 ns (1.1 GHz), 10 ns in scan shift
     - trunk on M6 and M7 at twice the width and spacing, from the corner to
       every bank's clock pin, through a hold cell (HB4xp67) just outside the
       pin, and to the west strip, then the top's local trees and each bank's
       own tree
   * - ``ring_clk``
     - south edge, below the west strip
     - 8 ns (125 MHz), asynchronous to ``core_clk``, 10 ns in scan shift
     - a tree of its own

The specification limits the insertion delay of ``core_clk`` at SS to 595 ps
to every flop and register file, and its skew to 100 ps over the hub and its
banks together. The constraints use an uncertainty of 27 ps for setup and 8 ps
for hold on both clocks. The measured insertion and skew are in section
Floorplan figures.

The port budgets are counted from the mean clock arrival at the top level's own
registers of the port's clock, the banks' registers not included, and not from
the clock pin. A mesh port's outside delay of 410 ps is the time from the clock
edge, as those registers see it on average, to the data at the pin. If the mesh stop's registers see the edge
earlier or later than that, the difference comes out of or adds to the mesh
stop's share. You therefore balance the die's clock at the mesh stops against
the hub's mean register arrival, not against the arrival at ``core_clk``.


Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer of their own clock in the hub. Each can be asserted
alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``core_rst_n``
     - From the first ``core_clk`` edge, no mesh port accepts a transfer, and
       every credit and valid output is low. The table, the eviction shadow,
       the sync tracker, the order queues, the credits and the error counters
       are cleared. The core's copies of the ring registers return to their
       defaults, and a ring write is lost, except that one within three ring
       cycles before the release may take effect. The ring registers keep their
       values.
     - The hub returns its initial credits one per cycle on each credit output.
       It sends a restart message as the first message of every port, with a
       generation that advances by one at the end of every core reset and
       changes at no other time, and drops each agent's requests until that
       agent acknowledges the restart. The hub is in broadcast mode.
   * - ``ring_rst_n``
     - From the first ``ring_clk`` edge, the ring neither takes nor sends
       bytes, and ``ring_out_valid`` is low. Core traffic goes on.
     - The ring registers are at their defaults, and the core keeps its copies
       until the next ring write. The ring copies of core state read 0 until
       their first refresh, at most 64 ring cycles after both resets have
       ended.

Note these rules for the die:

- ``core_rst_n`` must reset the four mesh stops together with the hub, so that
  both ends of every channel restart with matching credits.
- After power-on, assert both resets and release them in either order. The
  first restart generation is then arbitrary, and agents only echo it.
- You may assert ``ring_rst_n`` alone at any time. It leaves the restart
  generation and the agents' restart acknowledgments as they are.
- After a core reset alone, the core uses the default seed and the default
  COUNT bits, although the ring registers still read the values written
  before. Write them again (section Register ring).

Each reset pin is timed as an asynchronous input. The wire to its synchronizer
is bounded by one period of its clock (909 ps or 8 ns) and has no hold check.
In test mode the synchronizers pass the reset pins straight through.


Port budgets
------------

The budgets below hold at SS with 5% derates on cells and wires, in the
functional mode unless the table names scan shift. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with
5 fF. The outside share is the part of the cycle that the die may spend between
its register and the hub's pin.

.. list-table::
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
   * - every port, scan shift (both clocks at 10 ns)
     - both
     - 4000
     - 0

Every minimum is 0, so the hold check at each port assumes that the die adds
no delay. The two resets have no port delay, and are bounded as section Resets
describes.


Supply
------

The hub's supply grid ends in M8 and M9 straps, which you feed from the die's
bumps. The M8 straps run east to west at an 8 um pitch and the M9 straps north
to south at a 6 um pitch, both 2 um wide, the widest that the layers allow.
The M8 straps land on the M5 straps of every bank, so each bank is fed at
points no more than 8 um apart.

The hub's drop analysis assumes this bump model. VDD and VSS bumps alternate on
a 40 um grid with pads of 16 um, and each pad feeds the nearest M9 strap of its
net at its centre line and both edges. ``make feed-points`` writes the model
from the hub's floorplan into ``signoff/hub.power.toml``. If your bump map is
sparser or lies elsewhere over the hub, the drop must be analysed again with
your bump positions.

The static drop limit is 3% per rail, shared as 2% for the top and 1% for each
bank, because the drops of the two levels add. Power and drop are taken on the
activity of the bench's workload run. Each register file counts its model's
own power plus 3 mW, about 3.77 mW on the workload, which is more than the
3 mW that the specification takes for an SRAM macro. The register files have a
typical timing view only, so power and drop are estimates.


Scan
----

Every flop is on a scan chain, apart from the first stages of the
synchronizers. The hub has four chains, three on ``core_clk`` and one on
``ring_clk``. Each chain runs from ``scan_in[N]`` through a piece of the top's
flops, in order of their clock gate and leaf buffer, and then through the
banks' chains of its clock to ``scan_out[N]``. A
lockup latch (``DLLx1``, open while its clock is low) stands before each bank's
scan input and between two banks, so the shift holds against the skew between
the levels. Each bank's scan input is gated by ``scan_en``, and every scan
output passes an inverter and a ``scan_en`` gate, so ``scan_out`` is low while
``scan_en`` is low. Whether a chain's output is inverted is given with the chain
lengths in section Floorplan figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Effect
   * - functional
     - 0
     - 0
     - 0.909 ns and 8 ns
     - normal operation, scan outputs low
   * - scan shift
     - 1
     - 1
     - both at 10 ns
     - every chain shifts, every clock gate is forced on, and the reset
       synchronizers pass the reset pins through

The constraints time these two modes only. Scan capture, with ``scan_en`` low
and ``test_mode`` high, is not timed.


Register ring
-------------

The hub is one stretch of the die's register ring. Bytes from the ring stage
before it enter at ``ring_in_*``, pass the top's node (node 0) and the nodes of
banks 0 to 7 (nodes 1 to 8), and leave at ``ring_out_*`` nine ring cycles later
for the next stage. Both sets of ring ports are on the south edge below the
west strip. ``ring_out_*`` is driven by bank 7's node across the top without a
register, which is why bank 7's ring outputs carry a budget of 5.5 ns outside
the bank (see the budgets document).

Software reaches a register with a frame of three bytes: a command byte with the
read or write bit, the done bit and the node number, the register address, and
the data. The node that the frame addresses performs the write or puts the
register's value into the data byte, and sets done. A frame that comes back with
done clear reached no node. A write to node 15 reaches every bank node at once,
but not the top. The interface document gives the full frame format, and the
register map lists the registers of each node.

After power-on or a core reset, bring the hub into filtering mode as follows:

1. After a core reset, write SEED_LOW, SEED_HIGH and the CONTROL register of
   every bank node again wherever they differ from their defaults, with frames
   that leave after ``core_rst_n`` has risen.
2. Have an agent send an invalidate-all and a sync, and wait for its sync done.
3. Write CONTROL of node 0 with FILTER set. CONTROL bit 0 reads the core's mode,
   so you can read it back to see that the write has taken effect.

A seed change follows the same steps after a write of FLUSH, and a seed change
while the hub filters has no defined outcome. A write reaches the core a few
core cycles after the frame passes its node.


Speed grades
------------

The hub comes in two speed grades, 1.1 GHz and 1.2 GHz, which fit the same
slot. ``make handoff`` writes the 1.1 GHz views into ``build/handoff/`` and
``make handoff GRADE=1200`` the 1.2 GHz views into
``build/grade-1200/handoff/``. Both have the same 20 files.

The abstracts (``hub.lef`` and ``bank.lef``) of the two grades are the same
file, so the outline, the pins, their order and layers, the supply pins and
the obstructions do not change. The port budgets of the section above hold at
both grades, and the mesh ports keep 410 ps outside, which is 49% of the
1.2 GHz cycle. Everything else is written from each grade's own layout:

.. list-table::
   :header-rows: 1

   * - View
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - SDC, ``core_clk``
     - 909 ps
     - 833 ps
   * - SDC of the bank, ``req_*``, ``core_rst_n`` and ``rsp_*`` outside
     - 700 ps
     - 620 ps
   * - SDC, bound on ``core_rst_n`` and the clock crossings
     - 909 ps
     - 833 ps
   * - Liberty, SPEF, netlist and GDS
     - the 1.1 GHz layout
     - the 1.2 GHz layout, with other cell sizes, repair and hold buffers
       inside the same outline

You must not mix the views of the two grades. A 1.1 GHz Liberty model does
not time the 1.2 GHz layout, and the bank views of one grade belong only to
the top of the same grade. The clock arrives later in the 1.2 GHz grade:
sign-off's clock latency of the top's own registers at SS is 455.5 ps at
1.1 GHz and 473.4 ps at 1.2 GHz, and the flat insertion 546.4 ps and
573.2 ps (run release-1.4). You therefore balance the die's clock at the mesh
stops against each grade's own figure. The power on the workload is
201.7 mW and 204.8 mW. The figures of the section below are those of the
1.1 GHz grade.

Floorplan figures
-----------------

The figures below come from the bank of run bank-signoff-4 and the top of
layout hub-route-8 (commit ``14ff67d``). Where a figure was not measured again
on this layout, its row names the earlier layout. Figures on paths through the
register files, power and drop rest on the register file's typical-only view
and are estimates.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 405.432 x 222.750 um, 90,310 um2, 1.82:1
   * - bank
     - 71.442 x 104.220 um, two columns of three register files
   * - west strip
     - 78.6 um wide
   * - channels
     - 10 um between columns and beside the strip, 12 um spine

The banks stand in four columns and two rows east of the west strip. Bank
``k`` is in column ``k % 4``, counted from the strip, and in row ``k / 4``, the
north row first. The north row is upright and the south row mirrored, so that
every bank faces the spine between the rows.

.. list-table:: Measured figures
   :header-rows: 1

   * - Figure
     - Limit
     - Value
     - Run
   * - Setup at SS and hold at FF of the top, extracted, every mode
     - 0 or better
     - setup 0 ps where the lockup latches borrow, +80.5 ps on register and
       port paths with the latches left out; hold +9.5 ps
     - release-1.3
   * - ``core_clk`` insertion, flat over the hub and its banks, SS and FF
     - 595 ps
     - 546.4 ps, 347.8 ps
     - ``make measure-hub``, release-1.3
   * - ``core_clk`` skew, flat, SS and FF
     - 100 ps
     - 82.0 ps, 55.9 ps
     - ``make measure-hub``, release-1.3
   * - Flat setup at SS, hold at SS and FF, over the hub and its banks
     - 0 or better
     - 0.0 ps where the lockup latches borrow, +32.0 ps with the latches left
       out (the largest borrow 70.2 ps of 421.6 ps); +27.9 ps, +2.2 ps
     - ``make measure-hub``, release-1.3
   * - Outside share of bank 7's ring outputs, flat
     - 5.5 ns
     - at most 4.38 ns on ``ring_out_valid`` and 4.62 ns on ``ring_out_data``
     - ``make measure-hub``, release-1.3
   * - Hold buffers in the top and in each bank
     - none
     - 2,195 of 49,711 standard cells, 394 of 12,395
     - ``make measure-hub``, release-1.3
   * - Power on the workload, TT
     - none
     - 201.7 mW: 23.88 mW in each bank, 10.65 mW in the top's own cells
     - release-1.3
   * - Static drop of a bank at the top's landing points (every 8 um), VDD and
       VSS, north row and south row
     - 1%
     - 0.379% and 0.528%, 0.382% and 0.530%
     - release-1.3, the south row alone
   * - Static drop from the modeled bumps, VDD and VSS
     - 2%
     - 1.7711% (12.4 mV at the clock root), 1.5591% (10.9 mV at the clock root)
     - release-1.3

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Banks, in shift order
     - Flops in all
     - ``scan_out``
   * - 0
     - ``core_clk``
     - 3,696
     - 4, 0, 5
     - 11,259
     - inverted
   * - 1
     - ``core_clk``
     - 3,696
     - 1, 6, 2
     - 11,259
     - inverted
   * - 2
     - ``core_clk``
     - 6,215
     - 7, 3
     - 11,257
     - true
   * - 3
     - ``ring_clk``
     - 104
     - 4, 0, 5, 1, 6, 2, 7, 3
     - 688
     - inverted

Each bank adds 2,521 flops to a core clock chain and 73 to the ring clock
chain. The stitch takes the banks of a chain by location, from west to east
and from south to north in a column. All four chains shift on the final
netlists (``make scan-shift``).


Open items
----------

- Fills that all evict a context with agents run below the requirement's one
  fill per cycle on each port: 0.622 per cycle on one port and 2.483 on four
  in the testbench's ``eviction_rate`` run. The interface document, section
  Latency and throughput, gives the cause.
- Global routing of the top leaves 4 overflowing gcell edges against none at
  each grade. The spine's M2 over columns 0 and 1 is used to capacity, and the
  station rows' scan flops hold most of the M2 tracks of their gcells. The
  flow allows 4, and the detailed router clears the edges with no violation.
