Hub placement 1: west strip and the top's logic depth
=====================================================

These runs took the top from its first placement to within the placed target at
1.1 GHz. Each was a full ``make place-hub`` at the slow corner with 5% derates and
27 ps of setup uncertainty, on the bank's views from its placed or routed database.

The first placement put about 42,000 cells into a west strip planned at 40 um for
16,000. The in-flight store, the response capture and the eviction buffer spread
along the spine to the far banks, and the credit counters of the egress units
depended on a reduction of the 56 target bits read from the store::

    Startpoint: u_merge.read_id[0]$_DFF_P_
    Endpoint: g_port[0].u_egress.inv_count[2]$_SDFF_PP0_
    1989.1   data arrival time
    -1131.4   slack (VIOLATED)

The fixes went into the RTL and the floorplan together. Credit refunds, the
in-flight read select and the eviction room now start from registered flags, and
the stations compute the empty and eviction flags next to their banks, so no wide
reduction follows a long wire. The west strip is derived from the netlist's cell
area, a growth of 1.45 and a density of 0.60 (100 um), and a partial blockage
holds the density east of the strip to 10% during global placement. The stations
are placed by script in the spine next to their banks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
   * - 0
     - first placement, 40 um strip
     - -945.2
     - -617.4
   * - 1
     - credit refund from stored flags, strip derived (98 um)
     - -544.5
     - -281.4
   * - 2
     - density limit east of the strip, one-hot read select
     - +7.7
     - 0
   * - 3
     - stations placed in the spine
     - -75.8
     - -0.15
   * - 4
     - empty flag computed in the station, strip 100 um
     - -38.4
     - -0.08
   * - 5
     - eviction room precomputed
     - -88.6
     - -0.67

Run 2 met the target only because every station sat in the west strip, against
the floorplan. Run 5's worst paths were wires from the stations of columns 2 and 3
to the capture registers, whose repeaters went to the north and south edge rows
and doubled the wire length. The next record follows that up.
