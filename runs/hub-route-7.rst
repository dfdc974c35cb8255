Hub route 7: a clock buffer before each bank, taken out again
=============================================================

Flat timing of layout hub-route-6 (``make measure-hub`` on the parasitics of
run hub-signoff-3) met every path but missed the skew at SS::

    flat_timing: FAIL core_clk skew SS 103.3 ps (limit 100 ps)
    flat_timing: core_clk: insertion 571.9 ps at g_station[1].u_station.request_out_valid$_SDFF_PP0_/CLK
    flat_timing: core_clk: spread 103.3 ps down to u_bank5/u_input.request4[23]$_DFF_P_/CLK

Cause
-----

The top's tree is balanced against the banks at the tree stage, on placement
estimates, and the banks lay within 22.5 ps of the top's registers there. On
the routed wires the top's registers saw the clock at 525.2 ps on average and
the banks' at about 488 ps, so the latest station register and the earliest
bank register came 103.3 ps apart.

Fix
---

The ECO round puts one BUFx2 before each bank's clock pin
(``ECO_BLOCK_CLOCK_BUFFER``), close to the pin, and repairs hold and setup
after it. Bank 0's registers moved from 487.8 to 510.3 ps on average at SS.

.. list-table::
   :header-rows: 1

   * - Figure, flat over the hub and its banks
     - hub-route-6
     - This layout
   * - ``core_clk`` insertion, SS and FF
     - 571.9 ps, 364.9 ps
     - 574.8 ps, 366.9 ps
   * - ``core_clk`` skew, SS and FF (limit 100 ps)
     - 103.3 ps, 68.6 ps
     - 82.5 ps, 67.1 ps
   * - Setup at SS
     - 0.0 ps (lockup latches borrow)
     - 0.0 ps (lockup latches borrow); register paths +57.5 ps
   * - Hold at SS and FF
     - +29.0 ps, +0.5 ps
     - +30.7 ps, +8.0 ps
   * - Worst bus segment, setup at SS and hold at FF
     - +164.1 ps, +21.1 ps
     - +168.2 ps, +21.7 ps
   * - Outside share of bank 7's ring outputs (budget 5.5 ns)
     - 4.50 to 4.57 ns
     - 4.50 to 4.57 ns
   * - Hold buffers in the top
     - 20,948
     - 20,716

The figures of this layout come from the parasitics of run hub-signoff-4.
Before the buffers were committed, the same ECO round on a copy, timed with
the flow's own extraction, gave 86.0 ps of skew at SS against 106.5 ps
without them.

Run hub-signoff-4 then found two faults of the step. Each buffer and its new
net had the same name (``u_bank0_clock_delay``), which the netlist readers of
the equivalence, gate simulation and power checks refuse. And the new nets
were made before the incremental global route started, so they got no guides
and stayed unrouted: the parasitics check found them without wires. The flat
figures above therefore take those eight short nets as ideal wires. The step
was taken out of the ECO round again, and the layout of record is
hub-route-6. Given distinct names and made after the incremental route has
started, the step should be tried again.

Excerpts
--------

These are from hub-route-7, with the caveat above; run hub-signoff-3's
parasitics give the figures of hub-route-6 in the README.

Setup at SS, the core clock's worst endpoints: the five lockup latches between
banks borrow, and the register file write data of every bank comes next
(estimate, typical-only view)::

    scan_lockup_in_1_1/D (DLLx1_ASAP7_75t_SL) 1019.3 1019.3    0.0 (MET)
    scan_lockup_in_0_1/D (DLLx1_ASAP7_75t_SL) 1068.7 1068.7    0.0 (MET)
    u_bank3/u_tag0.u_macro/wdata_in[22] (fakeregfile_128x64) 1329.5 1272.0   57.5 (MET)

Hold at FF, the worst endpoints are the mesh ingress registers, from ports
whose minimum outside delay is 0::

    g_ingress[2].u_ingress.port_data[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  342.2  350.2    8.0 (MET)
    g_port[1].u_egress.cpl_credit_in$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  335.7  345.0    9.3 (MET)

Every register and port of both levels is timed; the measurement reads each
level's own extracted parasitics with 5% OCV.
