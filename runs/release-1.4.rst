Release 1.4: the 1.1 GHz grade and the 1.2 GHz grade
====================================================

Release 1.4 is commit d88fe4a. It adds the 1.2 GHz speed grade (``GRADE=1200``)
beside the 1.1 GHz grade, from the same RTL, floorplan, outlines and pins.
Each grade was rebuilt from a fresh clone of the commit with an empty build
folder, one after the other on the same machine::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release
    make signoff GRADE=1200 THREADS=8 SIGNOFF_FLAGS=--release

and ``make handoff`` (with ``GRADE=1200`` for the second) followed in each
clone.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - Layouts of both levels from the RTL
     - passed; DEF files, netlists, views and scan chains equal release
       1.3's, byte for byte
     - passed; equal to layouts speed-1 (bank) and speed-2a (top)
   * - Sign-off of the bank, ``--release``
     - SIGNOFF PASS, 27 checks (586 s)
     - SIGNOFF FAIL: bench, coverage, mutants and gatesim; 23 checks passed
       (448 s)
   * - Sign-off of the top, ``--release``
     - SIGNOFF PASS, 29 checks (1,845 s)
     - SIGNOFF FAIL: bench, coverage, mutants, gatesim and levels; 24 checks
       passed (1,622 s)
   * - Flat timing, segments, SLVT share, floorplan, setup without latches,
       hold buffers
     - every line passed
     - every line passed
   * - Scan shift of every chain, unknowns after reset
     - 8 of 8 and 3 of 3 passed
     - 8 of 8 and 3 of 3 passed
   * - ``make signoff``
     - exit 0, 2,619 s
     - exit 2, 2,264 s
   * - ``make handoff``
     - passed, 20 files; equal to release 1.3's but for the dates in the GDS
       files
     - passed, 20 files

The 1.2 GHz grade is not signed off. Its sign-off fails only the bench run
``test=errors`` and what needs every run to pass::

    FAIL  bench        15 of 16 items passed, 269 s
            fail run/test=errors,period_ns=0.833: BENCH FAIL: 1 errors in errors, after: cycle 0: starting errors
    ERROR coverage     1 of 2 items passed, 288 s
    FAIL  gatesim      22 of 24 items passed, 448 s
    ERROR mutants      0 of 1 items passed, 448 s

The run stops at the bench's own watchdog of 60,000 core cycles. Its steps are
paced by register accesses over the ring, which stays at 8 ns, so the run
needs about 6% more core cycles at 833 ps. A copy of the bench with a longer
watchdog, outside the project, passes the run at cycle 60,438. The bench is
frozen for this release, so the run stands as a miss in ``signoff/pending``,
and the release bars let no open item pass. The top's levels check fails
because the bank's run is not a pass. The same run passes at 1.1 GHz, and
coverage and mutants are judged there on the same RTL.

The two grades side by side
---------------------------

Setup is at SS and hold at FF in the functional mode, from sign-off unless a
row names the flat timing (``make measure-hub``) or the path report by class
(``make path-classes`` on the final layouts, with the flow's parasitics, and
the flat timing for bus segments and the flat class). Paths through the
register files, power and drop rest on the register file's typical-only view
and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps)
   * - Cells, bank: synthesized and placed
     - 10,879 and 12,395
     - 11,129 and 12,584
   * - Cells, top: synthesized and placed
     - 39,341 and 49,711
     - 39,136 and 48,189
   * - SLVT share of both levels
     - 2.77% (4,117 of 148,871)
     - 3.43% (5,099 of 148,861)
   * - Standard-cell area, bank and top
     - 1,913.8 and 8,380.4 um2
     - 1,936.3 and 8,279.7 um2
   * - Setup, bank and top (latches borrow at the top)
     - +25.1 and 0.0 ps
     - +27.2 and 0.0 ps
   * - Setup without the lockup latches, top alone and flat
     - +80.5 and +32.0 ps
     - +89.9 and +29.0 ps
   * - Class: bank write data
     - +28.2 ps
     - +21.9 ps
   * - Class: SRAM read to stage 6
     - +164.9 ps
     - +110.2 ps
   * - Class: decision loop
     - +117.8 ps
     - +71.3 ps
   * - Class: bank ports
     - +23.3 ps
     - +26.1 ps
   * - Class: bus segments
     - +155.1 ps
     - +147.1 ps
   * - Class: top internal
     - +68.7 ps
     - +81.0 ps
   * - Class: flat, without the lockup latches
     - +32.0 ps
     - +29.0 ps
   * - Class: mesh ports
     - +161.7 ps
     - +122.3 ps
   * - Hold, bank and top
     - +9.8 and +9.5 ps
     - +7.6 and +8.9 ps
   * - Hold, flat
     - +2.2 ps
     - +6.1 ps
   * - Flat insertion at SS and FF (limit 595 ps)
     - 546.4 and 347.8 ps
     - 573.2 and 355.7 ps
   * - Flat skew at SS and FF (limit 100 ps)
     - 82.0 and 55.9 ps
     - 91.5 and 57.4 ps
   * - Power on the workload, top (each bank)
     - 201.7 mW (23.88 mW)
     - 204.8 mW (24.21 mW)
   * - Static IR drop, bank, VDD and VSS (limit 1%)
     - 0.379% and 0.528%
     - 0.638% and 0.557%
   * - Static IR drop, top, VDD and VSS (limit 2%)
     - 1.7711% and 1.5591%
     - 1.7926% and 1.4656%
   * - Wire length, bank and top
     - 97,214 and 675,939 um
     - 96,747 and 668,617 um
   * - Overflowing gcell edges at global route, bank and top
     - 0 and 1
     - 0 and 1
   * - Hold buffers, bank and top (budget)
     - 394, 3.18% (450) and 2,195, 4.42% (2,400)
     - 378, 3.00% (450) and 1,492, 3.10% (1,900)

The bus segments keep at least +15.4 ps of hold at FF at 1.2 GHz (+9.6 ps at
1.1 GHz). With the south row's feed points, the 1.2 GHz bank drops 0.636% on
VDD and 0.558% on VSS (run speed-1, ``-D row=-south --only ir``), and the
1.1 GHz bank 0.382% and 0.530% (release 1.3).

Hand-off
--------

Each grade's ``make handoff`` wrote its own SDC, Liberty, SPEF, netlist and
GDS. The abstracts of the two grades (``bank.lef`` and ``hub.lef``) are the
same file. The 1.2 GHz SDC sets ``core_clk`` to 833 ps and gives the bank's
``req_*``, ``core_rst_n`` and ``rsp_*`` 620 ps outside::

    create_clock -name core_clk -period 833.0000 [get_ports {core_clk}]

What was not run
----------------

- Coverage and the mutant draw at 1.2 GHz, as above.
- The bank's drop at the south row's feed points was not run in either clone.
  The figures above come from the same layouts in the main build.
- The lock check is not applicable in a clone outside the checkout's place.
  The main checkout's record runs of both grades passed it.
