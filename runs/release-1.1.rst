Release 1.1: make signoff from an empty build folder, with the release bars
===========================================================================

A fresh clone of commit ``bf13451``, with an empty ``build/`` folder of its own
(not linked to any earlier one), ran::

    make signoff THREADS=10 SIGNOFF_FLAGS=--release

Every level was rebuilt from committed files: synthesis, floorplan,
placement, tree, routing, ECO round and GDS of the bank, its views, then the
same for the top, in 3.5 minutes. The target then ran ``signoff run
--release`` on the bank and on the top, and the project's measurements. It
took 2,866 s and exited 0. ``make handoff`` in the same clone then wrote the
hand-off views, and its check passed on 20 files and the manifest.

The layouts are those of hub-route-16 (run hold-fix-1), which the same
commit's inputs give byte for byte.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Not applicable
   * - bank
     - SIGNOFF PASS, 28 checks
     - about 470 s
     - frozen, antenna, rebuilt, levels, goals, faults
   * - hub
     - SIGNOFF PASS, 30 checks
     - about 2,140 s
     - frozen, antenna, rebuilt, faults

::

    PASS  ir           2 of 2 items passed, 426 s
    PASS  mutants      2 of 2 items passed, 465 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    PASS  ir           2 of 2 items passed, 986 s
    PASS  mutants      2 of 2 items passed, 2052 s
    PASS  drc          3 of 3 items passed, 2133 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS hub: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record compares with the figures that runs of the changed checks wrote
for layout hub-route-16, except the top's power, which stays at run
hub-signoff-5's 201.6 mW: a run of the power check alone leaves the banks
out. The release measured 201.0 mW, within the record's 2%.

Before and after
----------------

Release 1.0 figures are those of run release-1, and its layouts rebuilt in
run hold-split-1; leakage and the top's own power of release 1.0 come from
runs of the power check alone on those layouts. Power is at TT on the
workload and rests on the typical-only register file model, so it is an
estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, 1.0
     - Bank, 1.1
     - Top, 1.0
     - Top, 1.1
   * - Hold buffers
     - 2,343 (16.4%)
     - 447 (3.7%)
     - 21,438 (31.6%)
     - 1,799 (3.7%)
   * - Placed cells
     - 14,312
     - 12,245
     - 67,831
     - 49,144
   * - Standard-cell area
     - 2,036.2 um2
     - 1,880.1 um2
     - 9,664.1 um2
     - 8,324.9 um2
   * - Leakage
     - 0.800 mW
     - 0.797 mW
     - 0.108 mW
     - 0.115 mW
   * - Power on the workload
     - 23.89 mW
     - 23.85 mW
     - 10.47 mW own, 201.6 mW in all
     - 10.28 mW own, 201.0 mW in all

The top's own leakage rose by 6% while its cells fell by 28%; the SLVT
share of both levels went from 2.07% to 2.98% of their cells in the same
change, which was not split further.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Bank setup and hold
     - +40.0 ps, +11.9 ps
     - +33.1 ps, +9.4 ps
   * - Top setup, hold
     - 0.0 ps (latches borrow), +12.9 ps
     - 0.0 ps (latches borrow), +9.7 ps
   * - Top setup with the latches left out
     - +97.8 ps
     - +80.3 ps
   * - Flat setup with the latches left out, largest borrow
     - +57.5 ps, 71.0 ps of 432.6 ps
     - +79.8 ps, 107.5 ps of 443.8 ps
   * - Flat hold, SS and FF
     - +29.8 ps, +7.2 ps
     - +27.2 ps, +9.1 ps
   * - Flat insertion, SS and FF
     - 529.0 ps, 341.1 ps
     - 558.5 ps, 349.4 ps
   * - Flat skew, SS and FF
     - 47.9 ps, 34.5 ps
     - 84.9 ps, 61.0 ps
   * - Bus segments, worst setup at SS and hold at FF
     - +140.0 ps, +61.7 ps
     - +147.6 ps, +13.9 ps
   * - Static drop of the top, VDD and VSS
     - 1.7687%, 1.4461%
     - 1.7653%, 1.4433%
   * - Static drop of the bank, VDD and VSS
     - 0.43%, 0.415%
     - 0.414%, 0.443%
   * - Bank utilization
     - 53.0%
     - 50.8%
   * - Global route overflow of the top
     - 3 edges
     - 2 edges
   * - Mutants, top and bank
     - 26 of 30, 29 of 30
     - 26 of 30, 29 of 30

The release 1.0 figures with the latches left out are those of
``make measure-setup`` and ``make flat-timing`` on release 1.0's layouts,
which came before that measurement. The skew rose because each bank's clock
now passes a hold cell (HB4xp67), which stands the banks' registers later
than the top's at SS, and the response segments keep less hold at FF because
their stations take no hold buffers.

Project measurements
--------------------

::

    flat_timing: PASS setup without latches SS 79.8 ps, 0 failing endpoints (limit 0 ps)
    flat_timing: PASS hold SS 27.2 ps (limit 0 ps)
    flat_timing: PASS core_clk insertion SS 558.5 ps (limit 595 ps)
    flat_timing: PASS core_clk skew SS 84.9 ps (limit 100 ps)
    flat_timing: PASS hold FF 9.1 ps (limit 0 ps)
    flat_timing: PASS core_clk insertion FF 349.4 ps (limit 595 ps)
    flat_timing: PASS core_clk skew FF 61.0 ps (limit 100 ps)
    measure_vt: PASS SLVT share 2.98% (4381 of 147104 cells) (limit 25%)
    measure_floorplan: PASS bank utilization 50.8% (limit 52% +-3 points)
    measure_setup: PASS bank func setup without latches 34.4 ps, 0 failing endpoints (limit 0 ps)
    measure_setup: PASS hub func setup without latches 80.3 ps, 0 failing endpoints (limit 0 ps)
    measure_hold: PASS bank hold buffers 3.65% (447 of 12245 placed cells) (limit 5%)
    measure_hold: PASS hub hold buffers 3.66% (1799 of 49144 placed cells) (limit 5%)
    segment_table: PASS tables of 8 banks and 10 port groups
    8 passed, 0 failed      (scan shift, every chain of both levels)
    3 passed, 0 failed      (no unknown control output after reset)

The flat setup of every path reads 0.0 ps at the twelve lockup latches
between banks, which borrow; ``flat_timing`` writes that line beside the
ones above. The bank's drop at the south row's landing points, from a run of
the drop check alone with ``-D row=-south``, is 0.419% on VDD and 0.442% on
VSS.

Not covered
-----------

Figures on paths through the register files, and power and drop, rest on
their typical-only model and are estimates. The top's global route leaves 2
M2 edges overflowing, which the flow allows and the detailed router clears
(listed in ``signoff/pending``).
