Release 1.2: the start, the ECO and sign-off from an empty build folder
=======================================================================

A fresh clone of commit ``02541a6``, with an empty ``build/`` folder of its own
(not linked to any earlier one), ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The target rebuilt release 1.1 from committed files, both levels to GDS with
the bank's views, in 3.5 minutes, and ``make eco-start`` found all 14 digests
of ``eco/start.sha256`` equal::

    eco-start: bank/final/bank.odb: OK
    ...
    eco-start: hub/scan_chains.txt: OK
    eco-start: the start equals release 1.1

It then applied the patches, synthesized the patched bank, wrote the change
list, laid the change out on the start's bank, wrote the bank's views and
carried the top forward, in 2.3 minutes::

    netlist_diff: 3623 sinks compared, 362 changed, 18 new registers
    netlist_diff: check with seed 1001: 0 of 3623 sinks differ
    netlist_diff: 579 cells added (18 registers), 41 removed, 362 start pins reconnected
    eco: cells: 670 added (91 of them by the repair), 41 removed, 0 resized, 0 moved, 811 fill cells removed
    eco: after: slow setup 22.7, slow hold 27.8, fast setup 102.7, fast hold 9.7, 0 pins over a slew, capacitance or fanout limit

Then came ``signoff run --release`` on both ECO levels and the project's
measurements. The run took 2,879 s and exited 0. ``make eco-handoff`` in the
same clone then wrote the hand-off views of release 1.2, and its check passed
on 20 files and the manifest.

The layouts are those of run eco-1 (layout eco-1d) and, for the top,
hub-route-16, which the same commit's inputs give again.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Not applicable
   * - bank-eco
     - SIGNOFF PASS, 30 checks
     - about 600 s
     - antenna, rebuilt, levels, faults
   * - hub-eco
     - SIGNOFF PASS, 31 checks
     - about 1,900 s
     - antenna, rebuilt, faults

::

    PASS  frozen       4 of 4 items passed, 43 s
    PASS  gatesim      24 of 24 items passed, 539 s
    PASS  mutants      2 of 2 items passed, 596 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       24 of 24 items passed, 169 s
    PASS  mutants      2 of 2 items passed, 1855 s
    PASS  drc          3 of 3 items passed, 1896 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS hub-eco: 31 passed; not applicable: antenna, rebuilt, faults

The bank's frozen check keeps its ports, pins, pin order and outline, and its
goals hold ``cells_moved`` at 0 (measured 0) and ``cells_added`` at 1,200 or
fewer (measured 670). The top's keeps its netlist, placement, clock tree, base
layers, pins, pin order, outline and the wires and vias of M1 to M9. The bank's
equivalence check proves the ECO netlist against the patched RTL's own
synthesis. The record compares with runs bank-eco and hub-eco, which wrote the
figures of the same layouts.

Measurements
------------

::

    flat_timing: PASS setup without latches SS 30.2 ps, 0 failing endpoints (limit 0 ps)
    flat_timing: PASS hold SS 27.2 ps (limit 0 ps)
    flat_timing: PASS core_clk insertion SS 561.4 ps (limit 595 ps)
    flat_timing: PASS core_clk skew SS 87.8 ps (limit 100 ps)
    flat_timing: PASS hold FF 9.1 ps (limit 0 ps)
    flat_timing: PASS core_clk insertion FF 349.9 ps (limit 595 ps)
    flat_timing: PASS core_clk skew FF 61.5 ps (limit 100 ps)
    measure_vt: PASS SLVT share 2.91% (4421 of 152136 cells) (limit 25%)
    measure_floorplan: PASS bank utilization 52.0% (limit 52% +-3 points)
    measure_hold: PASS bank hold buffers 4.13% (532 of 12874 placed cells) (limit 5%)
    measure_hold: PASS hub hold buffers 3.66% (1799 of 49144 placed cells) (limit 5%)
    segment_table: PASS tables of 8 banks and 10 port groups
    hub chain 3: pass, 688 flops on ring_clk, scan_out inverted, 11599 bits checked, low with scan_en low (4.2 s)
    8 passed, 0 failed
    3 passed, 0 failed

Every bus segment and port budget passed at SS and FF, and the worst path with
the lockup latches left out is now inside a bank, from ``bitmap7[32]`` to
``wdata_in[62]`` of a bitmap register file, through the new error gate. Every
scan chain shifts, the bank's in its own netlist and in the sign-off command's
export and the top's with the ECO banks (``make eco-scan-shift``, 8 passed),
and no control output is unknown after reset (``make eco-netlist-x``). The bank's own
drop at the south row's landing points, a separate ``-D row=-south --only ir``
run on the same layout, is 0.445% on VDD and 0.446% on VSS.

Before and after
----------------

Release 1.1 figures are those of run release-1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Bank cells, synthesized and placed
     - 10,646 and 12,245
     - 10,879 and 12,874
   * - Bank standard-cell area
     - 1,880.1 um2
     - 1,965.9 um2
   * - Bank setup at SS, hold at FF (estimate for setup)
     - +33.1 ps, +9.4 ps
     - +30.4 ps, +9.4 ps
   * - Bank hold buffers
     - 447 (3.7%)
     - 532 (4.1%)
   * - Bank wire length
     - 95,512 um
     - 110,183 um
   * - Bank power on the workload, TT (estimate)
     - 23.85 mW
     - 23.89 mW
   * - Top power, in all (estimate)
     - 201.0 mW
     - 201.4 mW
   * - Flat setup without the latches, SS
     - +79.8 ps
     - +30.2 ps
   * - Flat insertion and skew, SS
     - 558.5 ps, 84.9 ps
     - 561.4 ps, 87.8 ps
   * - Bank drop, north row
     - 0.414% VDD, 0.443% VSS
     - 0.440% VDD, 0.447% VSS
   * - Top drop
     - 1.7653% VDD, 1.4433% VSS
     - 1.7683% VDD, 1.4457% VSS
   * - Mutants, bank and top
     - 29 of 30 and 26 of 30
     - 29 of 30 and 27 of 30
   * - Scan chains of the top
     - 11,235, 11,235, 11,233, 616
     - 11,262, 11,262, 11,251, 688

Not run here: ``make equiv-bank-eco`` (run after eco-1, 4 s, a pass) and the
four-state simulator on the release 1.2 bench.
