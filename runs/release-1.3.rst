Release 1.3: both levels from the RTL and sign-off from an empty build folder
============================================================================

A fresh clone of commit ``ef319d2``, with an empty ``build/`` folder of its own
(not linked to any earlier one), ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The target laid both levels out from the RTL, which now holds the bank
register INJECT_BIT: synthesis, floorplan, placement, tree, routing, ECO round
and GDS of the bank, its views, then the same for the top, in about 3 minutes. It then
ran ``signoff run --release`` on the bank and on the top, and the project's
measurements. It took 2,617 s and exited 0. ``make handoff`` in the same
clone then wrote the hand-off views, and its check passed on 20 files and the manifest (26 s).

The layouts are fold-1d for the bank and hub-route-17a for the top, which the
same commit's inputs give again: the DEF files, netlists, views and chain lists of the clone equal those of the build that made the layouts, byte for byte.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Not applicable
   * - bank
     - SIGNOFF PASS, 27 checks
     - about 560 s
     - lock, frozen, antenna, rebuilt, levels, goals, faults
   * - hub
     - SIGNOFF PASS, 29 checks
     - about 1,860 s
     - lock, frozen, antenna, rebuilt, faults

::

    PASS  mutants      2 of 2 items passed, 553 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

    PASS  mutants      2 of 2 items passed, 1790 s
    PASS  drc          3 of 3 items passed, 1859 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS hub: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check compares each level's main figures with those that runs
with ``--record`` wrote for the same layouts in the build that made them
(commit ``ef319d2``). The lock check was not applicable in the clone, which
has no copy of the locked limits beside it. The runs with ``--record`` in the
project's checkout passed it.

Measurements
------------

::

    flat_timing: PASS setup without latches SS 32.0 ps, 0 failing endpoints (limit 0 ps)
    flat_timing: PASS hold SS 27.9 ps (limit 0 ps)
    flat_timing: PASS core_clk insertion SS 546.4 ps (limit 595 ps)
    flat_timing: PASS core_clk skew SS 82.0 ps (limit 100 ps)
    flat_timing: PASS hold FF 2.2 ps (limit 0 ps)
    flat_timing: PASS core_clk insertion FF 347.8 ps (limit 595 ps)
    flat_timing: PASS core_clk skew FF 55.9 ps (limit 100 ps)
    measure_vt: PASS SLVT share 2.77% (4117 of 148871 cells) (limit 25%)
    measure_floorplan: PASS bank utilization 51.3% (limit 52% +-3 points)
    measure_setup: PASS bank func setup without latches 25.1 ps, 0 failing endpoints (limit 0 ps)
    measure_setup: PASS hub func setup without latches 80.5 ps, 0 failing endpoints (limit 0 ps)
    measure_hold: PASS bank hold buffers 3.18% (394 of 12395 placed cells) (limit 5%)
    measure_hold: PASS hub hold buffers 4.42% (2195 of 49711 placed cells) (limit 5%)
    segment_table: PASS tables of 8 banks and 10 port groups
    hub chain 0: pass, 11259 flops on core_clk, scan_out inverted, 1025 bits checked, low with scan_en low
    hub chain 3: pass, 688 flops on ring_clk, scan_out inverted, 11596 bits checked, low with scan_en low
    8 passed, 0 failed
    hub: pass, credit, valid, ring and scan outputs known from 16 cycles before the release through 600 after it, traffic on four ports and the ring
    3 passed, 0 failed

Every bus segment and port budget passed as well; the bus plan holds their
table. The latency runs of the bench measured 11 cycles at the nearest and the
farthest bank, and the workload 4 fills and 1 invalidation per cycle.

Before and after
----------------

Release 1.2's figures are those of run release-1.2 (the top of release 1.1
carried forward over the ECO bank of run eco-1). Power is at TT on the workload
and rests on the typical-only register file model, so it is an estimate; so
are setup figures on paths through the register files.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, 1.2
     - Bank, 1.3
     - Top, 1.2
     - Top, 1.3
   * - Cells, synthesized
     - 10,879 (the patched RTL)
     - 10,879
     - 39,341
     - 39,341
   * - Cells, placed
     - 12,874
     - 12,395
     - 49,144
     - 49,711
   * - Hold buffers
     - 532 (4.1%)
     - 394 (3.2%)
     - 1,799 (3.7%)
     - 2,195 (4.4%)
   * - Standard-cell area
     - 1,965.9 um2
     - 1,913.8 um2
     - 8,324.9 um2
     - 8,380.4 um2
   * - Setup at SS
     - +30.4 ps, on the bitmap write data
     - +25.1 ps on the request bus from its port; +32.5 ps on the bitmap write
       data
     - 0.0 ps (latches borrow); flat +30.2 ps without the latches
     - 0.0 ps (latches borrow); flat +32.0 ps without the latches
   * - Hold at FF
     - +9.4 ps
     - +9.8 ps
     - +9.7 ps; flat +9.1 ps
     - +9.5 ps; flat +2.2 ps
   * - Flat insertion, SS and FF
     -
     -
     - 561.4 ps, 349.9 ps
     - 546.4 ps, 347.8 ps
   * - Flat skew, SS and FF
     -
     -
     - 87.8 ps, 61.5 ps
     - 82.0 ps, 55.9 ps
   * - Power on the workload, TT
     - 23.89 mW
     - 23.88 mW
     - 201.4 mW in all
     - 201.7 mW in all
   * - Wire length
     - 110,183 um
     - 97,214 um
     - 664,153 um
     - 675,939 um
   * - Global route overflow
     - 0
     - 0
     - 2
     - 1

The bank is 479 placed cells smaller than release 1.2's, since its logic was
synthesized and placed together with the error gate rather than added to the
routed start, and its wire is 12% shorter. Its worst setup path is now the
request bus from the port through the input buffer and a hold cell (+25.1 ps),
within the port budget of 700 ps. The top has 567 more placed cells, most of
them hold buffers of its ECO round, and its tree is on SLVT buffers as in
release 1.1 (run fold-1). The top's global route leaves 1 M2 edge over,
which the detailed router clears (run hub-route-17); that item stays open.

Overflow
--------

The top's global route of the release leaves 1 M2 edge over, at the first
registers of the column 0 north station::

    route-hub: global route overflow 1

Run hub-route-17 traced it to the station rows' scan flops, which hold most
of the M2 tracks of their gcells in a spine whose M2 is used to capacity over
columns 0 and 1. The maps below show the M2 use of each gcell there, blockages
included, in the release's layout (hub-route-17a, before) and in the only
routed attempt that reached zero (hub-route-17i, after), whose change did not
hold in a second layout and was not kept. The detailed router clears the edge
with no violation, and the item stays in ``signoff/pending``.

.. image:: hub-route-17_m2_before.png

.. image:: hub-route-17_m2_after.png

What was not run
----------------

The bank's drop at the south row's landing points (``-D row=-south --only
ir``) is not part of ``make signoff``; it was run on the same layout in the
build that made it (0.382% on VDD, 0.530% on VSS). The protocol models were not
run again, since neither they nor the protocol changed.
