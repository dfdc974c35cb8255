Bank route 1: pin channels and the register file clock
======================================================

This run took the bank from placement through the clock tree, global and
detailed routing, at 1.1 GHz with the slow (SS) and fast (FF) corners loaded
together. It settled two things: how the register files join the clock tree,
and how wide their pin channels must be.

Register file clock
-------------------

The register files were first hung on the nearest leaf of the register tree
after the tree was built. Their clock pins sit at the north end of the pin
channels, about 35 um above the nearest row, so the leaf that took them was
slowed by the pin load and the long wire, and the register files were
clocked about 200 ps after the flops::

      118.1         network latency u_state.poison[140]$_SDFFE_PP0P_/CLK
              328.3 network latency u_bitmap0.u_macro/rclk
              210.2 skew
    [INFO RSZ-0032] Inserted 2283 hold buffers.

Hold repair then padded every register file input, and the late read data
left the compare stage 107 ps short. The clock hook now gives each register
file clock pin its own copy of the nearest leaf buffer, placed below the
macro row, and drives all twelve copies from one driver on the level of the
tree at which they come nearest the mean register arrival. That level turned
out to be the root buffer's output net. The register files now arrive within
the register spread::

    cts: 12 register file clock pins from clknet_0_core_clk, clock at 136.1 against 127.2
      118.3         network latency u_tag1.u_macro/rclk
              147.2 network latency u_state.valid[110]$_SDFFE_PP0P_/CLK
               28.9 skew
    [INFO RSZ-0032] Inserted 904 hold buffers.

Most of the remaining hold buffers are on the scan chains, where each scan
input takes the output of a neighbouring flop.

Pin channels
------------

With 8 um pin channels the global route overflowed at the top of a channel
and detailed routing stopped with 260 violations, 249 of them on M4 at the
pin edge of ``u_tag1`` (x = 43.15 um). The tag pair has the most live pins,
because fewer of its mask bits are tied off (174 nets a macro against 146 for
a bitmap macro), and its channel carries them all to the logic below::

    [WARNING DRT-9910] 260 violations are left after 6 rounds; this layout does not close.
    Violations left: 123 Metal Spacing on M4, 72 Short on M4, 48 Lef58EolKeepOut on M4, ...

The channels were widened to 10 um (``BANK_PIN_CHANNEL``), which makes the
bank 6 um wider and 5 um lower at the same utilization. The overflow then
moved to the mouths of the channels, where the placer had packed the rows
just below the macros. A soft placement blockage under each channel and its
pin corners (``BANK_CHANNEL_MOUTH``, 10 um deep) keeps those rows light.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 um channels, leaf clock
     - 10 um channels, mouths kept light, own clock driver
   * - Register file clock against registers (SS)
     - 328 against 118 ps
     - 118 to 147 ps, all sinks
   * - Hold buffers after the tree
     - 2283
     - 904
   * - Setup WNS after the tree (SS, functional mode)
     - -107 ps (flow session)
     - +11.4 ps
   * - Hold WNS after the tree (FF)
     - +8.9 ps
     - +9.2 ps
   * - Core clock mean insertion (SS)
     - 132 ps
     - 134 ps
   * - Global route overflow (gcell edges)
     - 77
     - 1
   * - Detailed route violations
     - 260 after 6 rounds
     - 13 after 22 rounds

Open points
-----------

The global route still left one overflowing gcell edge (tightest area 99% of
what the router can fill), and this run was taken to detailed routing with
``BANK_OVERFLOW_LIMIT=1`` on the command line. Detailed routing left 13 M4
violations at the pin edges of ``u_bitmap1``, ``u_tag1`` and ``u_bitmap3``,
one of them a short, and extraction refuses a layout with a short. The ECO
stage routes the database once more before it times it, but 24 more rounds
still left 10 violations and the short::

    [WARNING DRT-9910] 10 violations are left after 24 rounds; this layout does not close.
    [WARNING RCX-0572] Net _2578_ touches metal of another net.
    [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

The ECO, fill, GDS, final DEF and the views for the hub were therefore not
written in this run, and no sign-off was run. The picture
(``runs/bank_layout.png``) is of the routed database.

Not checked in this run: the shift mode on its own (the flow times the
functional and shift paths together with the test ports free), signoff's
DRC and LVS, IR drop, and equivalence of the routed netlist. The register
file has a typical view only, so every figure on its paths is an estimate.
