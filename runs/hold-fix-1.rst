Run hold-fix-1: hold buffers of both levels from 32% and 16% to under 4%
=========================================================================

Run hold-split-1 found two causes behind release 1.0's hold buffers: scan
chains that crossed between clock gates at nearly every hop, and extra hold
asked of the register files and response stations that the routed stages
asked again. Each layout below changed what the previous one showed, and each
was judged after the tree and at global route before it was routed in
detail. Counts are ``make measure-hold`` on the final DEFs (hold buffers by
the name that each repair stage gives them, against the placed cells of LEF
class CORE).

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Top hold buffers
     - Bank hold buffers
     - Overflow
   * - hub-route-8 (release 1.0)
     -
     - 21,438 of 67,831 (31.6%)
     - 2,343 of 14,312 (16.4%)
     - 3
   * - hub-route-9
     - Chains ordered by clock branch after the tree; hold cells free for the
       tree stage's repair; ECO buffers renamed
     - 6,114 of 53,641 (11.4%)
     - 901 of 12,707 (7.1%)
     - 0
   * - hub-route-10
     - Bank without repair on the global routes; the stations' 48 ps
       replaced by an early derate of 0.70 on the banks
     - 3,261 of 50,136 (6.5%)
     - 627 of 12,425 (5.0%)
     - 3
   * - hub-route-11
     - Register files' 58 ps for the tree stage alone; 38 ps on the banks'
       clock pins instead of the derate
     - 4,290 of 51,383 (8.4%)
     - 522 of 12,320 (4.2%)
     - 3
   * - hub-route-12
     - Derate of 0.81 again; ECO margins of 5 ps (top) and 6 ps (bank)
     - not routed
     - 447 of 12,245 (3.7%)
     - 5
   * - hub-route-13
     - HB3xp67 before each bank's clock pin
     - not routed
     - as hub-route-12
     - 5
   * - hub-route-14
     - M4 keeps 0.05 in hand at global route
     - 2,101 of 49,161 (4.3%)
     - 447 of 12,245 (3.7%)
     - 4
   * - hub-route-15
     - ECO round mends slew against 288 ps
     - 4,215 of 51,408 (8.2%)
     - 447 of 12,245 (3.7%)
     - 0
   * - hub-route-16
     - HB4xp67 before each bank's clock pin
     - 1,799 of 49,144 (3.7%)
     - 447 of 12,245 (3.7%)
     - 2

Scan order
----------

After the tree, each chain's own flops are stitched again by clock gate,
then leaf, then the stitch's order. In hub-route-9 the top's chains crossed
between leaves at 903 of 13,707 hops, and the chain of hold-split-1 that had
entered the 128 flops of ``g_port[0].u_egress.u_inv_data_gate.u_icg`` 116
times now enters them once. The buffered scan inputs of the top fell from
10,337 to 147 (hub-route-16). The hold cells took the place of strings of plain
buffers: the tree stage's repair in hub-route-16 used HB1xp67 to HB4xp67
alone.

Margins
-------

hub-route-10 and hub-route-11 tried the extra hold where hold-split-1 had
first put it, on the stations and on the banks' inputs. The figures that
led there were taken without wires, since ``make hold-margin`` extracted the
routed stage without ``-for_timing``; timed again on the extracted wires,
the tree stage's estimate came within 2 ps (p90) of the routed figure at the
top's own registers, the response stations lost 9 ps and the banks' inputs
gained. hub-route-12 therefore derated only what the banks launch, and gave
the ECO round margins of its own (doc/flow.rst, Hold repair).

Bank clock
----------

The response stations still lost hold from the tree stage to the routed
wires, and by a different amount in each layout: 27 ps on average in
hub-route-15, where the ECO round took 1,989 buffers at them. At FF the
top's routed tree came 35 ps later than its estimate, and the banks' clock
pins only 11 to 18 ps later. A hold cell before each bank's clock pin
delays the bank's launch instead of every bit's data: HB3xp67 in
hub-route-13 to hub-route-15, HB4xp67 in hub-route-16, where the stations
took no buffers and lost 6.4 ps on average. The banks' inputs, which keep
at least 58 ps of hold, took 179.

Global route
------------

hub-route-12 and hub-route-13 overflowed on 5 edges, 3 of them on M4 beside
the spine's straps at the second column, and stopped before detailed
routing. With 100 extra iterations the router stopped itself after 26 at
the same 5. With 0.05 of M4 kept in hand instead of 0.10 the M4 edges
cleared. The remaining M2 edges stand where run hub-route-5 found them.

What was not done
-----------------

The clock gates were not moved to their groups' centres: after the new
order the chains cross between gates at a few hundred hops, and the
buffered scan inputs are no longer a main share. The register files'
58 ps in the bank's tree stage was kept, although their inputs lost at
most 9 ps to the routed wires, since a check into them that the flow's
margin alone met once failed at sign-off.
