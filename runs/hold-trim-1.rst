Run hold-trim-1: the 1.2 GHz top's hold buffers
================================================

Release 1.5's 1.2 GHz top holds 2,261 hold buffers, against the grade's
budget of 1,900, and 1,486 of them come from the ECO round. The 1.1 GHz top's
ECO round adds 703. This run looked for the cause in the release's layouts
and tried two changes to the ECO round's repair on both grades. Neither was
kept.

Where the ECO round's buffers go
--------------------------------

Each of the round's buffers was followed forward to the register input that
it serves, on the final databases of release 1.5:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - 1.1 GHz
     - 1.2 GHz
   * - Response stations of banks 6, 2, 7 and 3, from the bank's
       ``rsp_data``
     - none
     - 839 cells on 280 bits
   * - Ingress port registers, from the mesh inputs
     - 423 cells on 327 bits
     - 391 cells on 326 bits
   * - Other registers and ports
     - 280 cells
     - 256 cells
   * - All
     - 703
     - 1,486

Before the round, on the routed 1.2 GHz top with the flow's extraction, 41
endpoints were under the round's margin of 5 ps at FF, the worst at -1.4 ps.
The repair put in 1,486 cells all the same, because it also pads endpoints
that already meet the margin. A response bit of bank 6 shows the effect::

    before the round        u_bank6/rsp_data[70] -> g_station[6] ... response_out_data[70]   +4.0 ps
    after the round         three delay cells (HB1xp67, HB2xp67, HB2xp67), 54 ps            +57.5 ps

The response bits of these four banks sit near the margin at 1.2 GHz and
not at 1.1 GHz because of the clock tree. At FF on the final layouts, bank
6's clock pin is reached 125.6 ps before its station's flops at 1.2 GHz
(167.0 against 292.6 ps), and 92.1 ps before at 1.1 GHz (197.4 against 289.5
ps). The bank's own clock to ``rsp_data`` is 132.9 and 137.0 ps. The same bit
has +47.5 ps of hold at 1.1 GHz with no buffer.

The trials
----------

In the first trial the ECO round's repair was limited to the endpoints that
miss the margin, with the margin kept at 5 ps, and both grades' tops were
laid out again from their routed databases (the banks did not change):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz, release 1.5
     - 1.1 GHz, trial
     - 1.2 GHz, release 1.5
     - 1.2 GHz, trial
   * - ECO round's hold buffers
     - 703
     - 31
     - 1,486
     - 41
   * - Hold buffers in all
     - 1,543
     - 871
     - 2,261
     - 816
   * - Hold after the round, flow's extraction
     - +10.8 ps
     - +5.6 ps
     - +6.9 ps
     - +5.1 ps
   * - Hold at sign-off (``--only slack,size,record``)
     - +9.4 ps
     - -3.5 ps
     - +6.2 ps
     - +3.2 ps

The first 1.1 GHz trial failed the sign-off's slack check at FF, in the functional
and the shift mode, on one endpoint::

    fail hold/func/FF: -0.003542 ns (at least 0), g_station[2].u_station.response_out_data[95]$_DFF_P_/QN
      to u_capture.g_bank[2].bank_data[95]$_DFF_P_/D; 1 of 28171 endpoints miss, by 0.003542 ns in all

The flow read this path at +5.6 ps. Sign-off's extraction puts the capture
flop's clock 13.2 ps later (349.5 against 336.3 ps) and the station flop's
5.5 ps later (279.3 against 273.8 ps), so the path has 7.7 ps more skew
there, about 70 ps in all between the station and the capture register. The
padding of the default repair had kept such paths clear of that difference.

Outcome
-------

A margin that covers the difference between the flow and sign-off on the
capture paths (about 9 ps) and the 5.7 ps by which flat timing reads the
top's hold under the top alone is 15 ps. A second trial gave the round that
margin, still padding only the endpoints under it. It took more buffers than
the release's round, since 1,449 endpoints at 1.1 GHz and 1,367 at 1.2 GHz
lie under 15 ps before the round:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - ECO round's hold buffers
     - 1,536
     - 1,424
   * - Hold buffers in all
     - 2,376 (budget 2,400)
     - 2,199 (budget 1,900)
   * - Hold after the round, flow's extraction
     - +15.0 ps
     - +14.6 ps

Outcome
-------

Both changes were taken back, and both grades' layouts were built again from
the committed scripts, equal to the layouts that run release-1.5 signed off
(their DEFs match sign-off's copies line for line). The release's round
pads more than it needs on the 1.2 GHz response bits, but its padding
elsewhere keeps the paths that sign-off reads tighter than the flow, and a
uniform margin can't keep one without the other. The cause of the overrun
lies in the 1.2 GHz clock tree, which reaches the banks' clock pins about
33 ps earlier against their stations than the 1.1 GHz tree does, so that 280
response bits stand just above the round's margin. The budget of 1,900
stays, and the overrun stays open.
