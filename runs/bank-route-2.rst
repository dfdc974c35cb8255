Bank route 2: pin access at the register file edges
====================================================

This run took the bank from the clock tree through global and detailed
routing, the ECO round, fill, GDS, the final DEF, the timing views of the
three corners and the picture, at 1.1 GHz and with the outline of the last
run (98.33 x 75.33 um at 52%). It closed routing with no overflow and no
router violation.

Cause
-----

Every violation of the last run lay on M4 within 0.1 um of a pin edge, on
``u_bitmap1``, ``u_tag1`` and ``u_bitmap2``. The register file pins are 24 nm
squares on M4, and the macro's M4 supply bars start 24 nm behind them. The
router had dropped an M4 to M5 via on the pin, or just inside the macro edge,
and the via's M4 enclosure then reached the bar. The short of the last run
is such a via, on ``u_tag1/rdata_out[40]``::

    violation type: Short
        srcs: net:_2578_ net:VDD
        bbox = (47.2080, 46.3200) - (47.2440, 46.3440) on Layer M4

Those vias came from M5 wires run down the pin edge over the macro, where
M5 is free. Most belong to the nets that several macros share (read and
write addresses, the bitmap write data), which the global route took over the
top of the macro row on M4 and down each pin edge on M5. For example,
``raddr_in[6]`` of ``u_tag0``, ``u_tag1`` and ``u_bitmap2`` is reached this
way.

The one overflowing gcell edge was at the bottom corner of the pin edge of
``u_bitmap2``. The routing cell that holds the lowest pins is mostly macro,
and its sliver of channel has two M3 tracks, which the nets of the lowest
read-data pins overfilled::

    violation type: Vertical congestion
        comment: capacity:10 usage:11 congestion:1
        bbox = (64.4100, 39.9000) - (64.9800, 40.4700) on Layer -

Fix
---

The floorplan now puts three routing blockages along each pin edge: M4 from
the pins to the macro's own M4 obstruction, M5 over the macro for 0.6 um, and
M3 in the channel for 0.6 um (``BANK_PIN_KEEPOUT``). Every pin is then reached
by a straight M4 wire from the channel, and its first via lies outside the
edge. The width is about one routing cell, so the blockage works whatever
the alignment of the routing grid to the edge. The channels, the outline and
the utilization are unchanged.

The blockages were first judged at global route on the clock tree database
of the last run. The M3 and M4 blockages alone removed the overflow, but
detailed routing then left 20 violations at the same pin edges, again at vias
from M5 wires over the macro edge (``raddr_in[6]`` among them). With the M5
blockage added, detailed routing closed in 6 s.

The first sign-off run failed ``electrical`` on ``port_buffers`` for
``scan_out[0]`` and ``scan_out[1]``. The RTL ties these ports low, so they
had no port buffer, and the scan stitch put its output gate in place of the
tie. The stitch now puts a buffer (``SCAN_OUT_BUFFER``) between the gate and
the port, and the flow was run again from placement.

The ECO script printed its slacks with a wrong unit (``setup
39113281250000.0``), and now prints them in ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 1
     - Route 2
   * - Global route overflow (gcell edges)
     - 1
     - 0
   * - Tightest global route area
     - 99%
     - 97%
   * - Detailed route violations
     - 13 after 22 rounds, one short
     - 0 after 8 rounds
   * - Detailed route wall time (8 threads)
     - 8 min 19 s
     - 6 s
   * - Setup WNS at SS, functional mode
     - +11.4 ps after the tree
     - +40.5 ps final, extracted
   * - Hold WNS at FF, functional mode
     - +9.2 ps after the tree
     - +9.1 ps final, extracted
   * - Core clock mean insertion at SS
     - 134 ps
     - 127.1 ps
   * - Core clock latency spread at SS
     - 118 to 147 ps
     - 105.5 to 141.6 ps (36.1 ps)
   * - Hold buffers after the tree
     - 904
     - 938
   * - Utilization
     - 52% (routed)
     - 52% routed, 51% final
   * - Final layout, views, picture
     - not written
     - written

The ECO round found a hold miss on the extracted, routed bank and repaired
it, resizing 1,962 cells, and routed the touched nets again without a
violation::

    eco: before, setup 42.0, hold -24.5
    eco: 3576 nets touched
    eco: after, setup 36.4, hold 10.0

Sign-off
--------

The layout checks (slack, electrical, clocks, placement, routing, macros
and grid) passed on the final DEF and GDS, with 12,694 placed cells at 51.4%
utilization::

    PASS  placement    4 of 4 items passed, 6 s
    PASS  grid         7 of 7 items passed, 10 s
    PASS  macros       7 of 7 items passed, 56 s
    PASS  electrical   13 of 13 items passed, 100 s
    PASS  slack        36 of 36 items passed, 100 s
    PASS  routing      6 of 6 items passed, 101 s
    PASS  clocks       16 of 16 items passed, 180 s
    figures: die_area_um2=7407.5 core_area_um2=7037.1 cell_area_um2=1886.9 wire_length_um=86893 period_ns=0.909 setup_slack_ns=0.041454 hold_slack_ns=0.008984

Sign-off measured a clock latency of 126 ps and a skew of 7.5 ps at the
registers. The verdict is PARTIAL because the other checks were not run.

Open points
-----------

The outline in the design specification (about 95 x 110 um) no longer
matches the bank (98.33 x 75.33 um). The RTL of the bank changed while this
run was made, and synthesis was redone before this layout. The equivalence proof was not run on the routed
netlist, and drc, lvs, IR drop, power and the shift mode on its own were not
checked here. The register file has a typical view only, so every figure on
its paths is an estimate.
