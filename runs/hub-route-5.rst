Hub route 5: the 2:1 outline
============================

The top was laid out again on the two-column banks (run bank-route-3) and the
clock gating change, inside the outline that ``hub_outline.tcl`` now derives
from an aspect ratio of 1.82: 405.432 x 222.750 um (90,310 um2) with a west
strip of 78.6 um, where the top's cells need 73 um at 60%. ``make
check-outline-hub`` passes on it and fails on the old bank's abstract
(532.4 x 165.0 um, 3.23:1).

Stations
--------

With the bank's pins on 44 um of its spine edge, a bank's two stations (149
registers at 1.458 um) took 72 um in three rows, ran past the pins and
pressed the request station into the response station. They now take five
rows (``HUB_STATION_ROWS``), about 44 um. The last column's stations still
stand 200 um from the spine's mouth, in the next five rows.

Global routing
--------------

The flow now states its gate as a limit on overflowing edges
(``HUB_OVERFLOW_LIMIT``, 0 by the rule). No layout of this outline reached
zero; every one was a track short on M2 on 1 to 8 edges in the spine beside
the columns 0 and 1 stations, mostly in the gcells that hold a spine strap
and its via stacks, whose M2 capacity is about half that of their
neighbours (14 to 17 tracks against 25 to 31).

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflowing edges
   * - three station rows, M2 reserve 0.20
     - 2
   * - the same, M2 reserve 0.15
     - 5
   * - six station rows at 1.728 um
     - 6
   * - five station rows (bank views of the clock gating netlist)
     - 4
   * - five station rows, bank with the middle straps thinned
     - 1
   * - the same, VSS stacks of the spine two rails off the VDD stacks
     - 8

Each layout routed in detail with no violation. The flow allows 4 edges
(``HUB_OVERFLOW_LIMIT ?= 4``), which departs from the rule, and the staggered
stacks were dropped.

Hold buffers
------------

The layout with one overflowing edge met setup (0.0 ps, with latch borrowing)
and hold (+10.2 ps at FF) in the flow's final report, and held 21,700 hold
buffers, 32% of the top's 67,900 placed cells. The tree's repair had worked
to a hold margin of 40 ps on every path, set for the response buses, where
the banks' registers see the clock up to 70 ps early at FF. Only the 776
response station registers now get that margin, as hold uncertainty on their
clock pins (``HUB_BANK_HOLD_UNCERTAINTY``), and the rest of the top is
repaired to the flow's 10 ps.

That changed little: the next layout holds 20,948 hold buffers. The ECO
round found 4,173 endpoints short of hold at FF on the routed wires and
inserted 11,077 of them. Of the 400 worst endpoints in the functional mode,
115 missed hold, 96 of them on a scan input: a scan hop from a register
whose clock comes early at FF to one whose clock comes late, for example::

    u_steer.g_launch[1].bank_data[41] (clock at 286.5 ps) to
    u_capture.capture_empty[7]/SI (clock at 343.4 ps)   -15.6 ps

The tree is balanced at SS. Behind the 247 clock gates the branches scale
differently with the corner from the ungated ones, so at FF two registers
of the strip can see the clock 57 ps apart, and every scan hop across such
a pair needs hold buffers. Stitching the chains by clock arrival after the
tree, or a tree balanced at both corners, would remove most of them; neither
was tried.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers
     - Hold at FF, final report
   * - 40 ps hold margin on every path
     - 21,700
     - +10.2 ps
   * - 48 ps hold uncertainty on the response stations only
     - 20,948
     - +13.2 ps
