Release 1: make signoff from a clean checkout, with the release bars
====================================================================

A fresh clone of commit ``7e357c0`` ran::

    make signoff THREADS=10 SIGNOFF_FLAGS=--release

with ``build/`` linked to the existing build folder. Every stage of both
levels was found up to date by the content of its inputs, so the run judged
layouts hub-route-8 and the bank of run bank-signoff-4 as they stand. A rebuild
of both levels from scratch, made just before at commit ``16d4e6d``, had given
the same netlists, DEF files and bank views byte for byte. The target then ran
``signoff run --release`` on the bank and on the top, one after the other, and
the project's own measurements. It took 4,071 s and exited 0.

The sign-off command refuses ``--release`` together with ``--record`` (a first
try of the target stopped on that at once), so the figures that the release
compares with were recorded by the whole runs bank-signoff-4 and hub-signoff-5
on the same layouts.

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
     - 716 s
     - frozen, antenna, rebuilt, levels, goals, faults
   * - hub
     - SIGNOFF PASS, 30 checks
     - 3,274 s
     - frozen, antenna, rebuilt, faults

Nothing failed. The pending list held only the project's own row on the top's
global route overflow, which the command does not judge.

::

    PASS  mutants      2 of 2 items passed, 716 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    PASS  ir           2 of 2 items passed, 1409 s
    PASS  mutants      2 of 2 items passed, 3012 s
    PASS  drc          3 of 3 items passed, 3274 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS hub: 30 passed; not applicable: frozen, antenna, rebuilt, faults

At the top the mutation check caught 26 of 30 and 20 of 20 in control logic.
It set the mutant of bank 4's launch data aside as a read that no output uses,
whose analysis had run out of time in run hub-signoff-5.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top
   * - Setup and hold, every corner and mode
     - +40.0 ps, +11.9 ps
     - 0.0 ps (lockup latches borrow), +12.9 ps
   * - Static drop, VDD and VSS
     - 0.43%, 0.415%
     - 1.7687%, 1.4461%
   * - Power on the workload, TT (estimate)
     - 23.9 mW
     - 201.6 mW
   * - Coverage, lines and branches
     - 99.37%, 97.66%
     - 99.66%, 98.56%
   * - Mutants, all modules and control logic
     - 29 of 30, 18 of 20
     - 26 of 30, 20 of 20
   * - Cells, synthesized and placed
     - 10,646 and 14,312
     - 39,341 and 67,831

Project measurements
--------------------

Flat timing over the top and its eight banks on the release run's parasitics,
at SS and FF::

    flat_timing: PASS setup SS 0.0 ps (limit 0 ps)
    flat_timing: PASS hold SS 29.8 ps (limit 0 ps)
    flat_timing: PASS core_clk insertion SS 529.0 ps (limit 595 ps)
    flat_timing: PASS core_clk skew SS 47.9 ps (limit 100 ps)
    flat_timing: hold: worst path scan_in[3] -> u_regs.u_status_crossing.dst_data[3]$_SDFFE_PP0P_/SI
    flat_timing: PASS hold FF 7.2 ps (limit 0 ps)
    flat_timing: PASS core_clk insertion FF 341.1 ps (limit 595 ps)
    flat_timing: PASS core_clk skew FF 34.5 ps (limit 100 ps)

The setup paths at 0.0 ps are the twelve lockup latches between banks, which
borrow. The other measurements::

    measure_vt: PASS SLVT share 2.07% (3781 of 182327 cells) (limit 25%)
    measure_floorplan: PASS bank utilization 53.0% (limit 52% +-3 points)
    measure_floorplan: PASS channel between bank columns 10.01 um widest, u_bank5 to u_bank6 (limit 12 um)
    measure_floorplan: PASS spine between bank rows 12.00 um widest, u_bank7 to u_bank3 (limit 12 um)
    segment_table: PASS tables of 8 banks and 10 port groups
    8 passed, 0 failed      (scan shift, every chain of both levels)
    3 passed, 0 failed      (no unknown control output after reset)

``make handoff`` in the same clone then found every view up to date and its
check passed on 20 files and the manifest.

Not covered
-----------

The register files have only a typical timing view, so every figure on a path
through them, and power and drop, are estimates. The top's global route leaves
3 M2 edges overflowing, which the flow allows and the detailed router clears
(listed in ``signoff/pending``).
