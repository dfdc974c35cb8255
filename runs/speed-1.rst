Run speed-1: first layouts of the 1.2 GHz grade
===============================================

Both levels were laid out at a core period of 833 ps with the flow settings
of release 1.3 (``make final-bank views-bank final-hub GRADE=1200``, commit
786b10b). The grade changes only the core period and the bank's request and
response budget (620 ps outside), which the constraints now read in every
mode. The same command without ``GRADE`` rebuilt the 1.1 GHz grade, and its
DEF files, netlists, views and scan chains came out equal, byte for byte, to
those of release 1.3's run. Its GDS files differ only in the dates of the
library and structure records.

The grade's logs and written constraints carry the period. From the bank's
synthesis log, its global route log, and the SDC that the flow writes with
the final database::

    Note: [FLOW-040] 11135 cells, 2599 of them registers, area 3275.2; the clock of 833 ps is missed by 20 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)
    [INFO FLW-0007] clock core_clk period 833.000000
    create_clock -name core_clk -period 833.0000 [get_ports {core_clk}]

The top's final SDC has the same ``create_clock`` line.

Paths by class
--------------

``make path-classes`` reports the worst setup path of each class at SS in the
functional mode. The placed columns use placement estimates with ideal
clocks. The final columns use the flow's own parasitics and the built trees,
and the flat classes (bus segments, flat without the lockup latches) come
from ``make flat-timing``. The 909 ps columns are release 1.3's layouts, from
the rebuild above and release 1.3's flat timing. Paths through the register
files rest on their typical-only view and are estimates.

.. list-table:: Worst setup slack by class (ps)
   :header-rows: 1

   * - Class
     - 909 ps, placed
     - 909 ps, final
     - 833 ps, placed
     - 833 ps, final
   * - Bank write data
     - 123.6
     - 28.2
     - 43.9
     - 21.9
   * - SRAM read to stage 6
     - 178.1
     - 164.9
     - 124.7
     - 110.2
   * - Decision loop
     - 137.0
     - 117.8
     - 114.7
     - 71.3
   * - Bank ports
     - 64.8
     - 23.3
     - 70.0
     - 26.1
   * - Bus segments
     - not run
     - 155.1
     - not run
     - 122.1
   * - Top internal
     - -41.2
     - 68.7
     - -122.0
     - 88.5
   * - Flat, without the lockup latches
     - not run
     - 32.0
     - not run
     - 29.0
   * - Mesh ports
     - 205.6
     - 161.7
     - 104.9
     - 121.1

The paths from a register file's read to stage 6 kept 164.9 ps at 909 ps,
well above the 76 ps that the shorter cycle takes away, so no change inside
the stage was planned. At 833 ps they keep 110.2 ps. The register file's
clock to output (239.8 ps with the 10% derate) is the same in both grades.

Every class meets 833 ps on the first layouts. The repair after placement,
after the tree and in the ECO round reads the grade's period and closes what
the placed estimates miss. The top's placed figure (-122.0 ps, one port's
order queue) is taken up by the repair after the tree, as the release's
-41.2 ps was. The worst final paths at 833 ps are::

    class 1: u_input.vmid7[15] -> u_tag0.u_macro/wdata_in[45], 10 cells, through u_writeback.u_inject
    class 4: req_data[20] -> u_input.request4[20], 3 cells
    class 7: u_bank3/u_decide.bitmap7[39] -> u_bank3/u_bitmap3.u_macro/wdata_in[63], largest latch borrow 71.0 ps

Sign-off and measurements
-------------------------

``signoff run`` of both grade configurations passed every check of layout,
timing, power and drop. Each failed the bench run ``test=errors``, which
stops at the bench's own watchdog of 60,000 core cycles. Its steps are
paced by register accesses over the ring, which stays at 8 ns, so a ring
cycle takes 9.6 core cycles instead of 8.8. The test ends at cycle 56,884 at
909 ps and had reached its last step at cycle 56,539 when the watchdog
stopped it at 833 ps. A copy of the bench with a longer watchdog, outside
the project, passes the run at 833 ps and ends it at cycle 60,438. The same
run fails on both netlists, and coverage and
the mutant draw, which need every run to pass, could not be judged. The
bench is frozen for this release, so the run stays in as a miss, listed in
``signoff/pending``. The hub's levels check failed on the bank's run, and the
record check because the grade had no row yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (909 ps)
     - speed-1 (833 ps)
   * - Bank setup at SS, sign-off
     - +25.1 ps
     - +27.2 ps
   * - Bank hold at FF, sign-off
     - +9.8 ps
     - +7.6 ps
   * - Top setup at SS, sign-off (latches borrow)
     - 0.0 ps
     - 0.0 ps
   * - Top hold at FF, sign-off
     - +9.5 ps
     - +7.6 ps
   * - Flat setup at SS without the lockup latches
     - +32.0 ps
     - +29.0 ps
   * - Flat hold at SS and FF
     - +27.9 and +2.2 ps
     - +26.6 and +3.0 ps
   * - Flat insertion at SS and FF (limit 595 ps)
     - 546.4 and 347.8 ps
     - 572.6 and 355.2 ps
   * - Flat skew at SS and FF (limit 100 ps)
     - 82.0 and 55.9 ps
     - 90.2 and 55.8 ps
   * - Bus segments, worst setup and hold
     - +155.1 and +9.6 ps
     - +122.1 and +14.2 ps
   * - Hold buffers, bank and top
     - 394 (3.18%) and 2,195 (4.42%)
     - 378 (3.00%) and 1,481 (3.07%)
   * - SLVT share of both levels
     - 2.77%
     - 3.43%
   * - Bank utilization
     - 51.3%
     - 51.6%
   * - Static IR drop, bank (VDD, VSS) and top (VDD)
     - 0.379%, 0.528% and 1.7711%
     - 0.638%, 0.557% and 1.7926%
   * - Power on the workload, top (bank)
     - 201.7 mW (23.88 mW)
     - 204.8 mW (24.21 mW)
   * - Cells after synthesis, bank and top
     - 10,879 and 39,341
     - 11,129 and 39,136
   * - Top's overflowing gcell edges at global route
     - 1
     - 4

The top's drop rose far less than the 1.93% that the plan estimated. The
top's clock power on the workload did not rise with the clock (3.89 mW at
909 ps, 3.72 mW at 833 ps), and the register files' fixed 3 mW each
dominates the supply current.

Scan shift passed on every chain of both levels (``make scan-shift``), and
``make netlist-x`` passed on the bank, its exported netlist and the top.

Hold buffers by stage
---------------------

``make hold-split GRADE=1200`` on both levels of this layout gives the
hold buffers of each repair stage. The repair on the global routes is left
out of the flow, so that stage adds none.

.. list-table::
   :header-rows: 1

   * - Level
     - After the tree
     - ECO round
     - All, of placed cells
   * - Bank
     - 333
     - 45
     - 378 of 12,584 (3.0%)
   * - Top
     - 946
     - 535
     - 1,481 of 48,178 (3.1%)

In the bank, 18 of the 378 buffers end at scan inputs, and the buffered
register file pins keep a mean of 14.1 ps of their hold from the derates.
Each grade now holds each level to a budget below the 5% limit
(``HOLD_BUFFER_BUDGET_BANK`` and ``HOLD_BUFFER_BUDGET_HUB`` in
``flow/grade.mk``): 450 in the bank and 1,900 in the top at 1.2 GHz, which
leaves about a quarter over the first layout for later repairs.
``make measure-hold`` fails a level above its budget, and was seen to fail
with the bank's budget set to 100.

What failed or was not checked
------------------------------

- The bench run ``test=errors`` at 833 ps, as above.
- The top's global route left 4 overflowing M2 edges against 1 at 1.1 GHz,
  three of them at the first station band of column 0, where the 1.1 GHz
  edge lies, and one at column 1's. The flow allows 4, and the detailed
  router cleared them with no violation.
- The bank's drop with the feed points of the mirrored south row was run
  alone on the same layout (``-D row=-south --only ir``): 0.636% on VDD and
  0.558% on VSS, at the same clock buffers as in the north row.
