Bank sign-off 1
===============

The first whole sign-off run of the bank partition, on the layout of run
bank-route-2 and the RTL and bench of commit 0548ac1, ended in a pass::

    SIGNOFF PASS bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

An earlier run on the same layout had failed two items of gate simulation. From an
all-ones start, the ring nodes were never reset, because the bench released the
ring reset before the first ring clock edge, so the reset synchronizer never
cleared::

    fail final/test=broadcast: fails from ones: ... ring frame left -3 ring cycles after it entered, not 9

The bench now holds the ring reset across three ring clock edges. The same run
also asked for a record of the figures, which this run wrote to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, 5% OCV
     - +41.5 ps (estimate: register file paths use a typical view)
   * - hold slack at FF
     - +9.0 ps
   * - power on the workload
     - 59.7 mW (estimate)
   * - static IR drop
     - 0.50% (3.5 mV) against 1%
   * - synthesized cells
     - 10,476
   * - cell area, core area
     - 1,887 um2, 7,037 um2

What this run leaves open:

- The IR check fed each supply over all 21 of its M5 pin shapes. The design review
  (R11) asks for sources at the top's landing points on the bank's M5 straps,
  which the configuration does not give yet, so 0.50% understates the drop.
- Four of the 30 mutants drawn over all modules survived, and three of the 20 in
  control logic: an inverted syndrome compare in one way's corrector, three on the
  pseudo-LRU state of single sets, the select of one set's poisoned bits, the ring
  node's first-byte decode with its valid stuck at 1, and the bank's response valid
  stuck at 1. The last two change only bank ports that the top's bench cannot see
  in isolation. The counts are within the bars, but each survivor still needs a
  better test.
- The LVS of ASAP7 traces metal and vias to the cells' pins and extracts no
  device, and the register files are black boxes in DRC and LVS.
