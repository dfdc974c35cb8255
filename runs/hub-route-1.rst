Hub route 1: the core clock trunk and the spine
===============================================

This run took the hub from placement through scan stitching, the clock trees,
timing repair at the slow and fast corners and global routing, at 1.1 GHz, on
the routed bank's views. It stopped before detailed routing. The global route
still leaves 13 gcell edges one track over capacity, all in the spine next to
the first bank column, so no final DEF, GDS, picture or sign-off run exists.

Clock tree
----------

The tree builder takes each bank's clock pin as a sink with the insertion of
the bank's own tree from its slow view, and balanced the pins against the
top's registers without help. The post-tree hook prints each bank with its own
tree added and stops the flow when one lies more than 30 ps from the mean of
the top's registers (it was seen to stop with a limit of 1 ps)::

    cts: u_bank0/core_clk at 226.3 to 257.1, own tree 121.1, registers at 362.8 against 361.1
    cts: u_bank2/core_clk at 223.1 to 253.6, own tree 119.9, registers at 358.3 against 361.1
    cts: banks within 2.9 ps of the top's mean insertion
    cts: 65 core clock trunk nets on rule clock_trunk

The trunk runs from the port at the southeast corner to the bank pins and
the west strip. Its 65 nets, those that drive only buffers and bank pins, have
the rule ``clock_trunk`` (twice the width and spacing of M6 and M7), and
global routing keeps every clock net above the leaves on M6 and M7. Timed
flat at SS, with each bank's own tree taken from its view and 5% derates, the
clock reaches every register between 327.9 and 397.3 ps (414.4 ps on the
falling edge), so flat insertion stays under 595 ps and flat skew is 69.4 ps::

      327.9         network latency u_capture.capture_data[141]$_DFF_P_/CLK
              397.3 network latency u_evict.g_port[3].g_entry[2].entry_word[32]$_DFF_P_/CLK
               69.4 skew

In the flow's own mode ``scan_en`` and ``test_mode`` reached the banks' ring
domain under the one-period crossing bound and missed it by up to 914 ps. Both
are held by case analysis in the sign-off modes, and the scan outputs are
timed in shift mode only, so the hook leaves them untimed in the flow. The
repair after the tree then met setup at SS and hold at FF, with 6,004 hold
buffers.

Global routing
--------------

The first global route failed in the stock flow's repair on the global
routes, which buffered 19,788 nets, most of them into or over the banks for
sharper edges, and overflowed 65,252 gcell edges. That repair is now left
out. The route before it still overflowed 2,254 edges, almost all at the mouth
of the spine (x = 100 to 180 um, y = 60 to 100 um), where every bank bus
enters it::

    [INFO GRT-9011] Tightest area (104.9, 87.8) (107.2, 90.1) um: 111% of what detailed routing can fill

M6 and M7 hold no pins and carry the buses over the banks, so they keep no
routing reserve now, and M4 and M5 keep 0.15 in place of 0.25. That left 35
edges, all horizontal cuts through the spine at a few x positions. These lie
on the spine's M5 straps. Every strap is joined to every rail by a via stack,
whose M3 and M4 landings take tracks from the buses. With the vias under the
spine's straps taken out in a trial, 4 edges remained. The floorplan now keeps
every other pair of the spine's own straps (10.8 um apart), which left 13 to
15 edges, one track over each::

    Total          8507567       1328132           15.61%             2 /  0 / 13
    [INFO GRT-9011] Tightest area (220.0, 109.4) (222.3, 111.7) um: 124% of what detailed routing can fill; 2.5% of the die is above 100%.

Three more changes were tried and dropped. Keeping one strap pair in three,
with a reserve of 0.2 on M2 and M3, gave 54 edges after a new placement.
With those settings, leaving the repeaters in the edge rows beside the banks
gave 34 edges and -115.9 ps after placement. Moving the logic that placement pulled east of the
strip back to its edge took placement to -1,936 ps and the global route to
6,134 edges. Small changes to the placement moved the count between 13 and 54,
so the spine is at its capacity, not short of one setting.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - This run
   * - Setup WNS at SS, functional mode
     - -35.4 ps placed, +105.2 ps after the tree
     - -35.0 ps placed, +67.2 ps after the tree (TNS 0)
   * - Hold WNS at FF, functional mode
     - +7.7 ps after the tree
     - +10.0 ps after the tree
   * - Top registers, mean insertion at SS
     - 372.0 ps
     - 361.1 ps
   * - Bank clock pins at SS (early to late)
     - 230.8 to 269.1 ps
     - 223.1 to 258.1 ps
   * - Banks' registers against the top's mean
     - within 6.7 ps
     - within 2.9 ps
   * - Flat insertion and skew at SS, derated
     - 337.5 to 409.2 ps, 71.7 ps
     - 327.9 to 397.3 ps, 69.4 ps
   * - Global route overflow (gcell edges)
     - 65,252 after repair, 2,254 before
     - 13
   * - Cells (no taps), area
     - not counted
     - 56,772, 9,156.7 um2, 76% with the banks

The figures after the tree use placement estimates. The scan chains hold
4,536, 4,536, 4,535 (``core_clk``) and 104 (``ring_clk``) flops.

Open points
-----------

Detailed routing, fill, the GDS merge, the final DEF, the picture and the
sign-off run were not reached. Detailed routing starts only from a global
route without overflow, and the spine needs more horizontal room than it has.
Ways left to try are a spine a few rows wider, which the floorplan in the
specification does not allow, or straps that join the spine's rails without
landings on M4. Timing was seen with placement estimates only, and the
``ring_clk`` tree, the final-stage settings (the M8 and M9 resistance, the GDS
merge) and IR drop were not checked. The banks' scan chains are not joined to
the top's: their scan inputs stay tied low and their scan outputs open.
