Hub sign-off 3: the 2:1 outline, stopped before its end
=======================================================

The first whole sign-off of the top on the 2:1 outline, with the clock gates
and the banks of run bank-signoff-4, on layout hub-route-6: hub-route-5 after
the ECO round that strengthens the buffers driving a pin over its slew limit
(commit ``2502da3``). The run before it, on hub-route-5, failed the electrical
check on five such pins and was stopped::

    fail slew/func/SS: 3 pins over; worst load_slew10337/A 0.3733 ns (at most 0.32)

Each was the far end of a spine wire of about 110 um from a buffer at the
spine's mouth to the stations of column 1. The ECO round now swaps such a
buffer for BUFx16f, and the five pins came to 0 over their limit.

This run was stopped after 2,300 s, with the design-rule deck at about two
thirds of its windows and the mutants not finished, to start the run on the
next layout. Its checks up to then:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, structure, design, crossings, grid, parasitics,
       electrical, slack, corners, equiv, macros, bench, coverage, lvs, rtl,
       routing, power, gatesim, exceptions, clocks, constrained, sdc
     - pass
   * - ir
     - fail: VDD 2.0034% (14.0 mV at u_bank3, 367.3, 169.4 um) against 2%;
       VSS passes, so its pending row was stale
   * - drc
     - not finished; no M4.W.3 marker in the windows drawn by then
   * - mutants, record
     - not run

Power
-----

Each bank counts with the 23.89 mW of its own run. The top's own cells, from
the power report's instance table:

.. list-table::
   :header-rows: 1

   * - Kind
     - hub-signoff-2 (mW)
     - This run (mW)
   * - Registers
     - 13.49
     - 4.67
   * - Clock tree and gates
     - 6.31
     - 3.51
   * - Combinational cells
     - 3.71
     - 2.01
   * - Hold buffers
     - (with the combinational cells)
     - 0.36
   * - The top's own cells
     - 23.5
     - 10.5
   * - Whole hub
     - 501
     - about 202

The drop
--------

The drop fell from 3.57% to 2.0034% with the banks' power, and misses by
0.02 mV. The worst point is bank 3, in the north row of the east column.
The limits add 3 mW to each register file's own Liberty power, so each of the 48 counts 3.77 mW on the workload,
where the specification takes 3 mW per macro. Flat timing on the routed wires
then put the top's registers about 37 ps after the banks' at SS (flat skew
103.3 ps against 100 ps), which the next layout mends with a buffer before
each bank's clock pin.
