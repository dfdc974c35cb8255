Bank sign-off 3: two columns and clock gates
============================================

The first whole sign-off of the bank with its register files in two columns
(run bank-route-3) and with the clock gates of the RTL change listed in the
README. The layout came from the flow on commit ``92d9146``, with the bank's
supply fed at the landing points of the new top outline::

    SIGNOFF FAIL bank (not signed off): 26 passed; failed: ir, record

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-2
     - This run
   * - Die
     - 98.334 x 75.330 um
     - 71.442 x 104.220 um
   * - Setup slack at SS, 5% OCV (estimate: register file paths use a typical view)
     - +48.0 ps
     - +46.8 ps
   * - Hold slack at FF
     - +10.2 ps
     - +10.8 ps
   * - Power on the workload, TT
     - 59.7 mW
     - 23.9 mW
   * - Static drop, VDD
     - 0.88%
     - 1.30% (limit 1%)

Power
-----

The power report's instance table, summed by kind (the register files
include the 3 mW per instance that the specification adds):

.. list-table::
   :header-rows: 1

   * - Kind
     - bank-signoff-2 (mW)
     - This run (mW)
   * - Register files
     - 54.3
     - 22.6
   * - Registers
     - 3.35
     - 0.51
   * - Clock tree and gates
     - 1.43
     - 0.52
   * - Combinational cells
     - 0.64
     - 0.29

The register files' own clock energy fell from 6.05 to 0.77 mW each, since
their read clocks now run in 18% of the workload's cycles and their write
clocks in at most 9%. The figures rest on the register file's typical-only
view and are estimates.

The drop
--------

::

    fail drop/VDD: 1.3001 % (at most 1), 9.1 mV at hold2283 (14.769, 2.97)

The worst cell stands at the logic's west edge, near the south edge. Every
M5 strap over the logic had been joined to one rail in four (run
bank-route-3), so a rail there was fed only every 21.6 um. Only the straps
near the middle of the logic took part in the congestion that the thinning
cured, so the next layout thins only the straps within 8 um of the middle
(``BANK_THIN_SPAN``) and keeps every stack elsewhere.

The record check failed because the figures moved with the new floorplan
(cell area 2029.3 against 1925.7 recorded, power 23.9 against 59.7 mW); the
next whole run renews them.
