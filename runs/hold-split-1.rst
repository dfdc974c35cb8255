Run hold-split-1: where the hold buffers of release 1.0 stand
==============================================================

The final layouts of release 1.0 (commit ``ba9fd9b``, rebuilt from an empty
build folder with the same figures as run release-1) were split with
``make hold-split`` and ``make hold-margin``, one level at a time. Timing is
at FF with each level's final parasitics and the flow's final constraints;
the bank's register files rest on their typical-only view, so figures on
their pins are estimates.

Hold buffers by stage
---------------------

A buffer's stage comes from its name: one that the database after the tree
holds came from the repair there, one that first stands in the routed
database from the bank's repair on the global routes, and any other from the
ECO round. Placed cells are the components of LEF class CORE (fill, decap,
taps and macros left out).

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - After the tree
     - Global routes
     - ECO round
     - Share
   * - Bank
     - 14,312
     - 1,719 (BUFx2, BUFx4, HB2xp67)
     - 241
     - 383 (HB1xp67)
     - 16.4%
   * - Top
     - 67,831
     - 9,902 (BUFx2, BUFx4, HB2xp67)
     - none
     - 11,536 (HB1xp67 to HB4xp67)
     - 31.6%

Hold buffers by endpoint
------------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Top buffers (ends)
     - Bank buffers (ends)
   * - Scan input, launch and capture on one leaf or gate
     - 1,500 (724)
     - 118 (118)
   * - Scan input across a gated and an ungated branch
     - 1,524 (1,019)
     - 83 (76)
   * - Scan input across two clock gates
     - 12,054 (8,492)
     - 937 (864)
   * - Scan input across two ungated leaves
     - 115 (102)
     - 16 (16)
   * - Scan input from a port or another driver
     - 150 (81)
     - 6 (2)
   * - Response station data
     - 3,406 (773)
     - none
   * - Register data pin
     - 2,279 (839)
     - 130 (80)
   * - Register file input
     - none
     - 655 (245), and most of the 386 on other pins lie before them
   * - Other pins, or several kinds
     - 410
     - 398

Of the top's scan-input buffers, 1,853 stand before 771 response station
registers, whose clock pins carried ``HUB_BANK_HOLD_UNCERTAINTY`` (48 ps)
for every check, scan inputs included.

Clock arrival of the buffered scan hops
---------------------------------------

The capture flop's clock arrival less the launch flop's, each midway between
early and late, at FF:

.. list-table::
   :header-rows: 1

   * - Difference
     - Top, buffered hops
     - Top, unbuffered
     - Bank, buffered
     - Bank, unbuffered
   * - -20 to -10 ps
     - 52
     - 48
     - 0
     - 0
   * - -10 to 0 ps
     - 4,793
     - 1,844
     - 504
     - 789
   * - 0 to 10 ps
     - 5,387
     - 1,334
     - 570
     - 711
   * - 10 to 20 ps
     - 105
     - 1
     - 0
     - 0

The nominal difference is the same with and without buffers. What parts
them is the derate on the two clock paths below the point that they share:
after common-path pessimism removal a buffered hop still had 12.6 ps of
clock difference at the top (8.6 ps in the bank), an unbuffered one 1.7 ps
(0.9 ps). Nearly every buffered hop ran between two clock gates, since the
chains were stitched by place alone.

Hold requirement of the buffered scan inputs
--------------------------------------------

Common-path pessimism removal is on in the timer (``sta_crpr_enabled`` 1,
and every check read carries its credit). Mean figures at FF, in ps:

.. list-table::
   :header-rows: 1

   * - Part
     - Top
     - Bank
   * - Clock uncertainty (8 in the constraints, 48 at the stations)
     - 10.8
     - 8.0
   * - Flow margin (``HOLD_SLACK_MARGIN``)
     - 10
     - 10
   * - Library hold time
     - 6.7
     - 7.0
   * - Clock difference after pessimism removal
     - 12.6
     - 8.6
   * - Derate's share (slack gained with the derates at 1.0)
     - 10.5 (at most 22.5)
     - 7.4 (at most 10.1)
   * - Data path from the launch clock pin, buffered
     - 56.6
     - 47.1
   * - Final hold slack
     - 26.5 (at least 14.3)
     - 23.5 (at least 17.2)

An unbuffered hop's own path is about 36 ps, so a hop across two gates fell
a few picoseconds short and got a buffer, which then left it 15 to 25 ps
over its need.

Hold lost from the tree stage to the routed wires
-------------------------------------------------

Each endpoint within 50 ps of its requirement after the tree, on placement
estimates, compared with the routed database before the ECO round, at FF
(``make hold-margin``), in ps:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Mean
     - p90
     - p99
     - Largest
   * - Top, register data
     - 7,456
     - 0.0
     - 2.2
     - 6.3
     - 29.6
   * - Top, scan inputs
     - 13,709
     - -0.5
     - 1.7
     - 6.6
     - 21.8
   * - Top, response station data
     - 776
     - 8.5
     - 11.7
     - 15.7
     - 16.7
   * - Top, request station data
     - 56
     - -2.4
     - 1.9
     - 8.8
     - 8.8
   * - Top, bank inputs
     - 277
     - -6.5
     - -1.8
     - -0.5
     - 1.9
   * - Bank, register data
     - 2,403
     - -0.3
     - 0.9
     - 5.4
     - 7.1
   * - Bank, scan inputs
     - 2,576
     - -0.8
     - 0.9
     - 2.6
     - 6.0
   * - Bank, register file inputs
     - 361
     - -8.3
     - 1.2
     - 8.2
     - 9.2

A positive figure is slack that the routed wires took. The estimate held
within 2 ps (p90) and 7 ps (p99) at the top's own registers and scan
inputs. The response stations lost 9 ps on average and 17 ps at most, far
less than the 48 ps that the repair after the tree had asked of them, and
nothing of it reached their scan inputs, which carried the 48 ps as well.
The banks' inputs and the register files lost nothing to speak of, while
the bank asked 50 ps more of the register files in every repair. The bank's
figures include the buffers of its repair on the global routes, which the
tree stage did not have.

The ECO round timed both levels within 0.3 ps of sign-off: hold of +13.2 ps
at the top against sign-off's +12.9, and +12.2 ps in the bank against
+11.9. Flat timing read hold at +7.2 ps (run release-1).

One chain through one gated group
---------------------------------

Chain 2 of the top runs through the 128 flops behind
``g_port[0].u_egress.u_inv_data_gate.u_icg`` between places 343 and 5,926
of its 6,214. It enters and leaves the group 116 times, and 116 of the 128
flops have hold buffers before their scan input::

    343  g_port[0].u_egress.mesh_inv_data[19]          u_inv_data_gate  2 buffers
    344  g_port[0].u_egress.mesh_inv_data[25]          u_inv_data_gate  none
    345  u_evict.g_port[0].g_entry[1].entry_word[69]   entry[1] gate    1 buffer
    346  g_port[0].u_egress.mesh_inv_data[33]          u_inv_data_gate  2 buffers
    347  u_evict.g_port[0].g_entry[1].entry_word[54]   entry[1] gate    1 buffer
    348  u_evict.g_port[0].g_entry[2].entry_word[54]   entry[2] gate    2 buffers

In the bank, chain 0 enters the 367 flops of
``u_check.u_stage6_gate.u_icg`` 94 times.

What followed
-------------

The chains are ordered again once the tree is built, by clock gate and leaf,
and the hold cells are freed for the repair after the tree. The extra hold
asked of the register files (bank) and of the banks' outputs (top) holds
for that repair only, and the ECO round times the constraints as they are,
to a margin of its own. The bank leaves out its repair on the global
routes. Run hold-fix-1 records the layouts that followed.
