Hub route 17: the spine's M2 at columns 0 and 1
================================================

The top's global route of the folded RTL (layout hub-route-17a) left one M2
gcell edge a track short, at the first registers of the column 0 north
station. The flow allows 4 such edges (``HUB_OVERFLOW_LIMIT``), against none
by the rule. Fifteen layouts tried to remove the cause, and none reached
zero in a way that a second layout repeated, so the limit stays at 4 and the
pending row stays open.

Cause
-----

The overflow had been put down to the spine's straps, whose gcells were
thought to keep half the M2 tracks of their neighbours. A global route of
the tree stage's database with one net routed shows the blockages alone:

- A gcell in the station rows keeps 1 to 4 of its 14 or 15 M2 tracks, since
  each station register (SDFHx1) holds four M2 obstruction tracks and has
  its D, SE and SI pins on M2. Elsewhere in the spine a gcell keeps 9 or 10.
- A strap's via stack takes 2 of the 12 M4 tracks of its gcell and no M2
  track beyond the rails.

With the nets routed, nearly every gcell of the spine over columns 0 and 1
uses all of its free M2 tracks and 9 or 10 of its 11 M4 tracks. The
overflowing edges lie in or beside the station rows, at the first stations
of columns 0 and 1, where their own buses arrive and the buses of the far
columns pass. Of the 2,134 buffers in the spine east of the strip, 1,596
stood in the ten rows at each bank edge, on the lines to the station pins,
and the wires between them ran along the stations. The report of layout
hub-route-17b lists such a segment over its overflowing edge::

    capacity:27 usage:25 congestion:1
    bbox = (103.7400, 107.7300) - (104.3100, 108.3000)
    net8137: rebuffer8137/Y @87.3,107.7 -> load_slew10171/A @197.2,107.7

Attempts
--------

Each attempt was judged at global route. Layouts 17b to 17g ran on the flow
before the SLVT clock tree (commit 77cb808), the rest on the current one.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Overflowing edges
   * - 17a, 17b
     - none (current flow, earlier flow)
     - 1, 3
   * - 17c
     - spine straps half a pitch over
     - 2
   * - 17d
     - movable cells kept off the spine straps
     - 4
   * - 17e, 17g
     - stations clear of the straps; two free rows beside each station
     - stopped at the tree's bank check
   * - 17f
     - spine via stacks all but removed (diagnosis only)
     - 1
   * - 17h
     - bus repeaters moved out of the station bands before detailed
       placement
     - 1
   * - 17i, 17k
     - every buffer east of the strip lifted out of the station bands before
       the tree stage's last legalization, the banks' clock buffers among them
     - 0, 0
   * - 17j, 17l
     - the same with the banks' clock buffers left under their pins
     - 2, 1
   * - 17m, 17n
     - stations on every other row, with the lift
     - 7; stopped at the tree's bank check
   * - 17o, 17p, 17q
     - stations of columns 1 and 3 in the second band of rows, alone and
       with either lift
     - 1, 2, 4

Lifted before detailed placement (17h), the repeaters came back with the
tree stage's repair, which left 1,278 buffers in the station bands. Lifted
after that repair, they stayed in the middle rows, and the first route of
17i ran 10,849 edges short against 13,660 in 17a. The final count, however,
follows small changes: 17i and 17j differ only in the places of the eight
banks' clock buffers and end at 0 and 2 edges, and the same lift on the
staggered stations ends at 4. In 17j the remaining edges lie inside the
station rows, over the stations' own scan hops and bus segments that run
100 um from the strip to the column 1 station pins at the same height, for
example ``rebuffer8050`` at (77.9, 106.1) to
``g_station[5].u_station.request_out_data[1]`` at (184.6, 106.7). The spine
has no spare M2 there, and the margin of each attempt is a track or two, so
none of these changes is kept. What would give room is more spine height or
fewer M2 pins in the station rows, both outside the layout scripts.

Check of the gate
-----------------

With ``HUB_OVERFLOW_LIMIT`` at 0, the route stage stops before detailed
routing on layout 17a (exit 2), and the same on 17j::

    route-hub: global route overflow 1
    route-hub: no detailed routing over an overflow above 0

Before and after
----------------

Layout 17a is the flow as it stands, and 17i the only routed attempt at
zero. Both were routed in detail with no violation. Setup and hold are flat
timing of the final layouts with the bank of the same build, timed on the
sign-off runs' parasitics (``--only timing``, which passed in both). Hold
buffers are ``make measure-hold``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 17a
     - 17i
   * - Overflowing edges
     - 1
     - 0
   * - Flat setup at SS (without the lockup latches)
     - 0.0 ps (32.0 ps)
     - 0.0 ps (32.0 ps)
   * - Flat hold at FF
     - +2.2 ps
     - +6.6 ps
   * - Flat skew at SS and FF
     - 82.0 and 55.9 ps
     - 88.1 and 53.1 ps
   * - Flat insertion at SS
     - 546.4 ps
     - 534.0 ps
   * - Top hold buffers (ECO round)
     - 2,195 of 49,711, 4.42% (1,376)
     - 1,972 of 49,488, 3.98% (1,153)
   * - Wire length, global and detailed route
     - 803,131 and 674,212 um
     - 810,746 and 676,347 um

The pictures show the M2 use of each gcell at the first stations of
column 0 (96 to 116 um east, the spine from 104.5 to 118 um), blockages
included, over 80% to 107% of capacity. The straps are the thin vertical
lines, and the station rows the two bands at the bank edges.

.. image:: hub-route-17_m2_before.png

.. image:: hub-route-17_m2_after.png

What was not checked
--------------------

Static IR drop, DRC, LVS and the rest of sign-off were not run on either
layout. Flat timing passes on both, but 17i was not kept. The bank was the
one of the same commit's build, equal to its stage stamps, and not laid out
again. A layout of the earlier flow with 4 threads gave the same DEF as
with 8, and the placement seed does not change the flow's result, so each
attempt is one draw.
