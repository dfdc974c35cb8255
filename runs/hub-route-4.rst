Hub route 4: the upper grid, its via stacks and hold before routing
===================================================================

This run followed the first whole sign-off of the top (hub-signoff-1), on
commit ``e3e1dde``. It changed the supply grid above the signals and moved
most of the hold repair ahead of routing.

Changes
-------

The M8 and M9 straps were widened to 2 um, the widest that either layer
allows, and M9 now runs every 6 um in place of 20 um. M8 keeps its 10 um
pitch and its strap centres, so the bank's landing points stay where they were
(the generated ``signoff/bank.power.toml`` did not change). The stacks of vias
from M5 to M8 are held to six rows of cuts, so that their M6 landing stays
under the 0.64 um height limit that sign-off found broken.

Two attempts at the sign-off's one slew miss were made in the ECO round, with
``repair_design`` at a margin of 10% and of 0. Each found over 100 nets over
their limits on the global routes and buffered about 3,300 nets, and the hold
repair after it added 5,855 to 6,854 buffers::

    [WARNING DRT-9910] 62864 violations are left after 1 rounds; this call does not close the route.
    [ERROR RCX-0577] 6733 faults of the layout; no parasitics are kept.

The slew repair was taken out of the round again. The hold repair after the
tree now aims at 40 ps (``HUB_CTS_HOLD_MARGIN``), where the flow's 10 ps had
left the routed response buses up to 30 ps short at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - hub-route-3
     - This run
   * - Global route overflow (gcell edges)
     - 12
     - 4
   * - ECO round, hold at FF before and after
     - -4.6 ps, +11.8 ps
     - -16.5 ps, +10.4 ps (12,545 nets rerouted)
   * - Detailed route violations after the ECO round
     - 0
     - 0
   * - Worst register path setup at SS, final report
     - +60.3 ps
     - +78.5 ps
   * - Hold at FF, final report
     - +11.8 ps
     - +10.4 ps
   * - Worst drop in the flow's final report
     - 2.46%, 2.67%
     - 2.80%, 2.86%
   * - Design area (banks included), utilization
     - 68,783 um2, 77%
     - 69,402 um2, 78%

The flow's final report feeds the grid in its own way. The sign-off command's
figure from the modeled bumps is in run hub-signoff-2.

Scan shift through all four chains and the four-state run after reset pass
on this run's final netlists (``make scan-shift``, ``make netlist-x``).
