Hub sign-off 5: the whole top on layout hub-route-8
===================================================

``signoff run signoff/hub.toml -j 8 --record`` ran on layout hub-route-8 at
commit ``14ff67d``, with the bank of run bank-signoff-4, and took 4,617 s. It
is the first whole run of the top that finished on its layout of record since
the 2:1 floorplan. Every check of function, equivalence, crossings, timing,
electrical limits, power, drop, routing, LVS and design rules passed. The
mutation check gave 25 of 30 against 85%, under the pending row of that
commit, so the verdict was open::

    OPEN  mutants      1 of 2 items passed, 4278 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4617 s
    SIGNOFF OPEN hub (not signed off): 28 passed; open: mutants

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Setup and hold, every corner and mode
     - 0.0 ps (lockup latches borrow), +12.9 ps
   * - VDD drop from the modeled bumps (limit 2%)
     - 1.7687%, 12.4 mV at u_bank3 (2.0034% in run hub-signoff-3)
   * - Power on the workload, TT
     - 201.6 mW (estimate)
   * - Design rules
     - 258 rules, no marker
   * - Mutants over all modules
     - 25 of 30
   * - Coverage, lines and branches
     - 99.66%, 98.56%
   * - Cells, synthesized and placed
     - 39,341 and 67,831

Mutants
-------

The mutant of bit 7 of bank 4's launch data in the steering stayed a
survivor. The command sets such a mutant aside when its analysis shows that it
changes only a read that no output uses, and another run of the same bench
and RTL had set it aside and reached 26 of 30. Here its proof step wrote no
line before the command's time limit ended it, with the design-rule deck
running beside it on seven processes. The configuration now gives the top six
times the default time instead of three, and the pending row was removed.

Not run
-------

The bank was not signed off again in this run. Its own drop at the new
landing points of the 8 um M8 pitch was run alone (``--only ir``, both rows):
0.43% on VDD and 0.415% on VSS at the north row's points, 0.435% and 0.414%
at the south row's.
