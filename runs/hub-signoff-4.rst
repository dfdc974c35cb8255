Hub sign-off 4: the clock buffer layout, refused by the netlist readers
=======================================================================

The whole sign-off of layout hub-route-7, built on commit ``394bcd7`` and run
on commit ``be92507``, which changed only the pending list::

    SIGNOFF FAIL hub (not signed off): 20 passed; failed: mutants, gatesim, equiv, rtl, structure, crossings, power, ir, parasitics

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, design, grid, electrical, bench, macros, slack,
       corners, coverage, lvs, routing, exceptions, constrained, clocks, sdc,
       drc, levels, goals
     - pass; drc found no marker of rule M4.W.3 in 195 windows
   * - rtl, structure, crossings, equiv, power, ir, gatesim
     - could not run: ``Cannot add cell `\\u_bank0_clock_delay' because a
       signal with the same name was already created``
   * - parasitics
     - fail: 8 of 68,207 loaded nets without wires, the eight new clock nets
   * - mutants
     - fail: 25 of 30 caught, at least 85% needed

Two faults of the ECO step that placed a buffer before each bank's clock pin
caused the first eight: it gave each buffer the name of its own output net,
and it made the nets before the incremental global route began, so they were
never routed. The step was taken out again (run hub-route-7), and the layout
of record is hub-route-6 (run hub-signoff-3).

The mutants check ran on the bench of that commit and failed on five
survivors of all mutants: a constant of the bitmap correction's syndrome
compare, the steering's launch data of bank 4 held at 1, a register file's
read gate enable held at 1, a bit of the core settle counter, and a
synchronizer's output inverted. One control mutant survives as well: the
set-state write select of a bank held at 1, which the per-group clock gate
leaves visible only when a neighbouring set of the group is written. In the
runs of the clock gating change the steering survivor was set aside once by
the proof's time limit, so the count moved between 25 and 26 of 30 from run
to run. Better bench checks for the survivors are the next step; the design
is not changed to kill a mutant.
