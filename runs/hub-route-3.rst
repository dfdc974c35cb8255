Hub route 3: stations, spine supply, bank chains and the ECO round
==================================================================

This series took the top from the floorplan to the final layout again, with
the banks' scan chains joined to the top's chains and an ECO round on the
routed database. It ends with setup and hold met in the flow's final report
and no routing violation. The run that the README quotes is the last one, on
commit ``9c11c21``.

Causes
------

Run hub-route-2 missed setup after routing on one path::

    u_steer.launch_data[381]$_DFF_P_/QN to g_station[7].u_station.request_out_data[45]$_DFF_P_/D   -65.9 ps

The path ran 17 repeaters, about 400 um, from the strip to the request
station beside bank 7, and the clock reached that station 70 ps before the
steering register, since it enters at the southeast corner. The plan's
longest bus segment is 200 um.

The same run dropped up to 191 mV, at the stations in the spine, whose rails
were fed only from the channels, 108 um apart. A drop analysis of that
database in the layout tool put 13,231 cells more than 14 mV down, all of them
in the spine.

Fixes
-----

Stations stand at their bank's pins, but no more than 200 um from the
spine's mouth (``HUB_STATION_REACH``). Only the last column's stations move,
about 120 um west of their bank, into the three rows next to those of the
column where they stand.

Every spine strap is kept, but joined to only one rail of its net in four,
staggered from strap to strap, so each rail is fed every 21.6 um and each
strap's column keeps most of its M3 and M4 tracks. A first version of this
step also removed the M1 to M2 arrays that run along whole rails, which left
the spine's rails cut off from the supply. The final report found it only
after routing::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 14 part(s) with 25158 cell and 0 block pins.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The step now touches only the cuts from M2 up to M5, and the floorplan checks
both supply nets with its fixed cells before placement.

The ECO round had timed the fast corner without parasitics, because one
extraction annotates only the first corner. It read hold at FF 40 ps better
than the final report (-29.3 ps, on the response stations of the near banks,
whose clock arrives later than the banks' own at FF). The round now reads the
extracted parasitics for each corner.

Global routing
--------------

Each placement of the series was judged at global route before detailed
routing:

.. list-table::
   :header-rows: 1

   * - Stations and spine supply
     - Overflowing gcell edges
   * - Every station halfway to its bank, each column in rows of its own, one spine strap pair in four with every rail joined
     - 59
   * - Response stations back at their pins
     - 33
   * - Every strap kept, one rail in four joined, staggered
     - 11, at the stations
   * - Stations within 200 um of the mouth, each column in rows of its own
     - 2
   * - M2 reserve 0.20 in place of 0.25
     - 5 to 7 over three placements
   * - Mouth of 30 um with no straps
     - 7
   * - Station registers 1.944 um apart
     - 62
   * - Only the moved stations off the banks' rows (final)
     - 6 to 12 over three placements

In the final form every overflowing edge is one track short, on M2 or M4, in
a gcell that a spine strap crosses where the first registers of a station
stand. The detailed router cleared them in its first passes::

    route-hub: global route overflow 12
    [INFO DRT-0199]   Number of violations = 0.

``HUB_OVERFLOW_LIMIT`` is 16 for that reason.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - hub-route-2
     - This run
   * - Setup WNS at SS, final (extracted), register paths
     - -65.9 ps
     - +60.3 ps (the lockup latches borrow, at 0)
   * - Hold WNS at FF, final (extracted)
     - -4.6 ps
     - +11.8 ps
   * - ECO round, hold before and after
     - not run
     - -4.6 ps, +11.8 ps (13,433 nets rerouted)
   * - Detailed route violations
     - 0
     - 0
   * - Worst drop in the final report
     - 191 mV
     - 2.46% on VDD, 2.67% on VSS
   * - Worst drop, own analysis of the final database
     - 121 mV
     - 1.59% on VDD, 1.63% on VSS
   * - Scan chains
     - top flops only
     - 11,235, 11,235, 11,233 and 616 flops, banks included

The flow's final report and the project's own analysis differ in their
sources and activity. The sign-off command feeds the top at its modeled
bumps (``signoff/hub.power.toml``), and its figure stands in
``runs/signoff.csv``.

Not checked here
----------------

The trunk's balance at FF is not a target of the tree builder, which balances
at SS: the banks' registers see the clock about 70 ps before the top's at FF,
and the ECO round pays for it with hold buffers on the response buses.
