Run eco-stage-1: a trial of the ECO stage with the error counters off at reset
==============================================================================

The ECO stage was tried once on the routed bank and top of the RTL that holds
INJECT_BIT, built by the flow with the bank outline held at 71.442 um. The
trial change sets the reset value of the bank's CONTROL.COUNT to 0, in its ring
copy and its core copy, so that the error counters stay off until software
enables them. The patch was kept in the build folder, outside the project::

   @@ -87,7 +87,7 @@
            count_register <= reg_write_data[0];
          end
        end else begin
   -      count_register <= 1'b1;
   +      count_register <= 1'b0;
        end
      end
   @@ -183,7 +183,7 @@
      always @(posedge core_clk) begin
        if (!core_rst_n) begin
   -      count_enable <= 1'b1;
   +      count_enable <= 1'b0;
        end else if (write_arrival && write_event[10:8] == ADDRESS_CONTROL[2:0]) begin

The start was copied from another build folder of the same sources and taken
as it stood (``-o``), and every step used 4 threads::

   make functional-eco ECO_PATCH=build/eco-trial/count-off.patch FLOW_THREADS=4 THREADS=4 \
     -o final-bank -o final-hub

What the stage did
------------------

Synthesis names a register after the kind of flop that it infers, and the new
reset value turned ``u_registers.count_enable$_SDFFE_PP1P_`` into
``$_SDFFE_PP0P_``. The first layout took both registers as new: the change
list added 67 cells with two new flops, rewired the 24 counter bits and the
ring read of CONTROL to them, and left the start's two flops in the layout and
in the chains with no functional load. The change list now pairs a new
register with the start's register of the same name before that suffix, so
only the two input cones change::

   netlist_diff: register u_registers.count_enable$_SDFFE_PP0P_ of the new netlist is the start's u_registers.count_enable$_SDFFE_PP1P_
   netlist_diff: 3623 sinks compared, 2 changed, 0 new registers
   netlist_diff: 3 cells added (0 registers), 3 removed, 2 start pins reconnected

With the start's names kept, ``make equiv-bank-eco`` gave no answer within
600 s (exit 2, "no relation between the registers was found"), while the same
job on the start passed in 4 s. The sign-off command's own equiv and rtl
checks passed on that layout (run so-bank-eco-trial). The same netlist with
the two flops renamed by hand was proved in 4 s, so the layout stage now gives
a paired flop the new name (``eco_rename_cell``), also in the chain list. A
sign-off run of the top that had started on the earlier layout was stopped.
The final layout::

   eco: placed 3 new cells, 5 fill cells removed, largest distance from the wanted spot 0.19 um (eco_cell_2)
   eco: routing round 1: 15 nets rewired, 0 violations
   eco: repair round 1: 2 changed endpoints, worst setup 563.2, hold 12.6, 0 write-data pins with hold 1000000.0 under the register files' 58 ps, 0 pins over a limit
   eco: cells: 3 added (0 of them by the repair), 3 removed, 0 resized, 0 moved, 5 fill cells removed
   eco: nets: 12 start nets rewired, 3 new nets wired, final routing round with 0 violations, 0 antenna violations

The changed paths met the margins before any repair, so none ran. The start
paths that moved most all begin at ``ring_rst_n`` and lost 23.7 ps of about
3.7 ns. The new gate of ``count_register`` reads the ring reset at the hold
buffer behind the port (``eco_hold1553``, HB1xp67), whose load grew from one
pin to three, and every ring reset path passes through it::

   before:  eco_hold1553/Y  fanout 1  0.3 fF  slew 11.8 ps  delay 19.7 ps
   after:   eco_hold1553/Y  fanout 3  2.5 fF  slew 49.2 ps  delay 37.5 ps

The stage then wrote the bank's views, carried the top forward over them
(chains of 11,259, 11,259, 11,257 and 688 flops, as before) and wrote the
hand-off views, whose check passed on 20 files and the manifest. From the
change list on, the stage took 1 min 43 s. The first run, which also copied
the sources and synthesized the patched bank, took 1 min 51 s.

Sign-off
--------

Both ECO levels were judged with ``--only`` on the final layout (runs
so-bank-eco-trial2 and so-hub-eco-trial2, 4 jobs each). The bank passed
frozen, equiv, rtl, the timing group and goals (12 checks, 135 s)::

   PASS  frozen       4 of 4 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  slack        36 of 36 items passed, 95 s
   PASS  rtl          7 of 7 items passed, 98 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: period_ns=0.909 setup_slack_ns=0.025895 hold_slack_ns=0.009781 timed_endpoints=11780 exceptions=8 excepted_endpoints=180 max_delays_ns=10.909

The frozen check counted 5 cells added and 5 removed (the 3 gates each way and
the 2 renamed flops), none resized, none moved, and 18 nets rerouted. The rtl
check rests 29 of 8,791 compare points, all on register file write data, on
random cycles. ``make equiv-bank-eco`` proved the final netlist against the
patched RTL in 4 s.

The top passed frozen, equiv and the timing group (10 checks, 1,044 s). Its
frozen check found no change to the netlist, placement, clock tree, base
layers, pins, outline or any of the 17 metal and via layers. Setup is 0 ps at
the lockup latches, which borrow, as in the start::

   PASS  frozen       24 of 24 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  slack        42 of 42 items passed, 320 s
   PASS  sdc          21 of 21 items passed, 1041 s
   figures: period_ns=0.909 setup_slack_ns=0 hold_slack_ns=0.009627 timed_endpoints=57578 exceptions=12 excepted_endpoints=4470 max_delays_ns=18.909

The design check passed on both generated design descriptions
(``build/eco/bank-eco.json`` and ``build/eco/hub-eco.json``). After a comment
was added to the layout script, the stage ran its layout again and wrote the
same bank DEF, netlist, chain list and top DEF, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - After the ECO
   * - Bank setup at SS, sign-off
     - +25.1 ps
     - +25.9 ps (``req_data[26]`` to ``u_input.request4[26]``)
   * - Bank hold at FF, sign-off
     - +9.8 ps
     - +9.8 ps (``response_fields[59]`` to ``response_fields[58]/SI``)
   * - Bank setup at SS and hold at FF, stage report
     - +24.4 ps, +10.2 ps
     - +24.4 ps, +10.2 ps
   * - Worst setup and hold of the changed endpoints, stage report
     -
     - +563.2 ps, +12.6 ps
   * - Bank cells added, removed, resized, moved
     -
     - 5, 5, 0, 0
   * - Bank scan chains
     - 2,521 and 73 flops
     - 2,521 and 73 flops
   * - Top setup at SS and hold at FF
     - 0 ps, +10.0 ps (flow's report)
     - 0 ps, +9.6 ps (sign-off)

The start's figures come from ``signoff run signoff/bank.toml --only slack``
on the copied start (run so-bank-start-slack).

Failures seen
-------------

Each failing input stopped the stage with a FAIL line and exit 2 from make:
no ``ECO_PATCH``, a patch whose first hunk's context had been edited
(``Hunk #1 FAILED at 87.``), the release 1.2 RTL patch, which the RTL already
holds (``Reversed (or previously applied) patch detected!``), and a patch that
changes only a comment (``FAIL, the new netlist does what the start does at
every register, macro and output, so the patch changes no cell of the
netlist``, after 26 s). The first run of the comment patch, before the
steps were reordered, began to build the top before the change list, because
``eco-hub-forward`` named ``final-hub`` first, and stopped in the top's clock
tree stage at FLW-0952. That run used 8 threads for about a minute.

Not run
-------

The bench, gate simulation, coverage and mutants were not run. The released
bench expects CONTROL to read 1 after a ring reset, so this change would need
a bench patch (``ECO_BENCH_PATCH``) before the function group could pass. The
layout group (placement, routing, antenna, grid, power, drop), DRC and LVS
were not run at either level, nor the top's whole sign-off (about 35 minutes),
the flat measurements, scan shift or the netlist checks after reset. The
cells-added goal stayed at the stage's default of 1,200, since the trial was
not to be released.
