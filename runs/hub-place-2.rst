Hub placement 2: room for repeaters in the spine
================================================

The stations alone fill about 9% of the spine channel. With one density limit of
10% east of the west strip, the repeaters of the bus wires found no room there and
went to the edge rows, so the wires from the stations of columns 2 and 3 to the
capture registers ran about 950 um instead of 390::

    g_station[3].response_out_data[22] -> u_capture.capture_data[310]   -88.6 ps

The spine now has a density limit of its own (15%), and before detailed placement
every cell east of the strip that lies outside the spine moves to the nearest
spine row. In the same runs the RTL took the restart generation and the request
drops of the revised specification, registered the answers of the hub's own bank
operations once more, and gave the credit of an empty message back one cycle later.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ns)
   * - before
     - hub placement 1, run 5
     - -88.6
     - -0.67
   * - 1
     - answers registered, spine limit 25%, repeaters moved into the spine
     - -73.7
     - -0.86
   * - 2
     - credit refund one cycle later, spine limit 15%
     - +6.3
     - 0

Run 2 changed two things at once, so their shares cannot be told apart. Its worst
path is inside the order queues (+6.3 ps); the station-to-capture wires have
+112.7 ps and the epoch control +150 ps. Hold after placement is +9.1 ps. The
clock tree and routing of the top were not part of these runs, and the in-flight
depth was still 16.
