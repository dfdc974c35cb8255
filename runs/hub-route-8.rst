Hub route 8: denser M8 landings and a clock buffer before each bank
====================================================================

Layout hub-route-6 missed two targets. The top dropped 2.0034% on VDD from
its bumps (run hub-signoff-3), and flat skew of the core clock over the top
and its banks came to 103.3 ps at SS. This layout, at commit ``14ff67d``,
changes the grid and the clock tree for both, and nothing else.

Drop
----

Half the drop lay on the banks' M5 pins, which carry a bank's current from
the nearest M8 landings to the pin's middle (run hub-ir-split-1). M8 now runs
every 8 um instead of 10 (``HUB_M8_PITCH``), so each bank strap gets a landing
more than before and the longest stretch of pin between two landings is
shorter. The bumps stay at the specification's 40 um pitch. Each landing adds
a via stack through M6 and M7. Global routing left 3 overflowing M2 edges
against 1 before, inside the flow's limit of 4, and detailed routing cleared
them.

Skew
----

The tree builder balanced the banks' pins against the top's registers on
placement estimates and left the banks' registers 14 to 23 ps early. The
routed leaf wires of the top then added about 37 ps that the estimates did not
see. The post-tree hook now puts one BUFx2 just outside each bank's spine edge,
under its clock pin (``HUB_BANK_CLOCK_BUFFER``), before timing repair, so the
buffers are placed, legalised and routed with the rest. The first try of such
a buffer in the ECO round (layout hub-route-7) made them too late for the
router. At the tree stage the banks now lie within 18.2 ps of the top's mean.

Slew
----

The new tree moved the repair, and 16 response station flops (SDFHx1) drove
their first repeaters up to 0.356 ns against 0.32 ns (run of ``--only
slack,electrical`` on the first try of this layout). The ECO round's slew
step now steps such a flop up to SDFHx3, which keeps the stations' register
pitch, and then to SDFHx4 where needed, and inverters to INVx4. Fourteen
drivers were stepped up and electrical then passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - hub-route-6
     - This layout
   * - VDD drop from the bumps (limit 2%)
     - 2.0034%, 14.0 mV at u_bank3
     - 1.7687%, 12.4 mV at u_bank3
   * - VSS drop from the bumps
     - below 2%
     - 1.4461%, 10.1 mV at u_bank7
   * - Flat ``core_clk`` insertion, SS and FF (limit 595 ps)
     - 571.9 ps, 364.9 ps
     - 529.0 ps, 341.1 ps
   * - Flat ``core_clk`` skew, SS and FF (limit 100 ps)
     - 103.3 ps, 68.6 ps
     - 47.9 ps, 34.5 ps
   * - Flat hold, SS and FF
     - +29.0 ps, +0.5 ps
     - +29.8 ps, +7.2 ps
   * - Worst bus segment, setup at SS and hold at FF
     - +164.1 ps, +21.1 ps
     - +140.0 ps, +61.7 ps
   * - Bank 7's ring outputs, outside share (budget 5.5 ns)
     - 4.50 to 4.57 ns
     - 4.54 to 4.55 ns
   * - Global route overflow (flow limit 4)
     - 1
     - 3
   * - Hold buffers in the top
     - 20,948
     - 21,438

The drop comes from ``signoff run signoff/hub.toml --only
slack,electrical,ir`` on the first try of this layout, whose grid and bank
placement the final one shares. The flat figures come from ``make measure-hub``
on the parasitics of ``--only slack,electrical`` of the final layout, with the
bank of run bank-signoff-4. Paths through the register files rest on their
typical-only timing view, so their figures are estimates.

Excerpts
--------

Drop and electrical checks::

    PASS  ir drop/VDD: 1.7687 % (at most 2), 12.4 mV at u_bank3 (367.299, 169.41)
    PASS  ir drop/VSS: 1.4461 % (at most 2), 10.1 mV at u_bank7 (366.966, 53.19)
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed

Flat timing::

    flat_timing: PASS core_clk insertion SS 529.0 ps (limit 595 ps)
    flat_timing: PASS core_clk skew SS 47.9 ps (limit 100 ps)
    flat_timing: PASS hold FF 7.2 ps (limit 0 ps)
    flat_timing: PASS core_clk insertion FF 341.1 ps (limit 595 ps)
    flat_timing: PASS core_clk skew FF 34.5 ps (limit 100 ps)

Not changed
-----------

The hold buffers stay at about 21,000, most of them on scan hops between
registers on gated and free clock branches at FF. The bank's own drop at the
new landing points was run again separately (see the README).
