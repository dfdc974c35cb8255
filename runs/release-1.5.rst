Release 1.5: both grades after the reset and crossing mends
===========================================================

Release 1.5 holds the RTL changes since release 1.4: the held-word assertion
of the clock-domain handshake, the copy-back of the top and of each bank held
after a core reset until the ring side has settled, the restart generation
kept through every reset, and the ring write crossings of the top and of each
bank reset by the ring reset alone, the bank's through a ring-clock register.
The bench adds per-test watchdogs, the hung runs and the tests ``copies``,
``status``, ``generations``, ``reset_writes``, ``eviction_rate`` and
``copy_reset`` (``write_window`` runs by hand).

How it was run
--------------

The runs were made in the project's checkout on a machine whose build folder
was empty at the start, not in a fresh clone. Both grades' layouts were built
from the RTL side by side at RTL commit 8c07740, whose RTL, constraints and
flow are those of the release::

    make THREADS=7 final-bank views-bank picture-bank final-hub picture-hub
    make GRADE=1200 THREADS=7 final-bank views-bank picture-bank final-hub picture-hub

The first ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` of the 1.1 GHz
grade failed the bank's record check alone, on the bench's ten new figures,
which ``runs/signoff.csv`` did not hold, and on the bank's excepted endpoints
(184 against 180 recorded, for the ring-clock register of the ring reset),
and the first ``make signoff GRADE=1200`` failed the bank's record check on its
wire length alone (99,077 um against 96,747 um recorded, 2.4% apart).
The sign-off command writes the record only in a run of its own, so run
record-1.5 wrote it: the top's whole sign-off at 1.1 GHz with ``--record``,
and the bench and exception checks of the bank at both grades and of the top
at 1.2 GHz (``--only bench,exceptions --record``), then the 1.2 GHz bank's
routing check and the 1.2 GHz top's size and routing checks. The record is in
commits 0dfed85, 9271e0a and da69d56. Then, one grade after the other::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release FLAT_RUN="the layouts that run release-1.5 signed off"
    make signoff GRADE=1200 THREADS=12 SIGNOFF_FLAGS=--release FLAT_RUN="the layouts that run release-1.5 signed off"

found every layout stage up to date and signed both levels off. The 1.1 GHz
run was made at commit 0dfed85 and the 1.2 GHz run at commit da69d56, which
differ only in ``runs/signoff.csv`` and the documents. ``make handoff`` (with ``GRADE=1200`` for
the second grade) and ``make path-classes`` on the final databases followed.
The bank's mutant draws at seeds 1 to 4 ran beside the record runs
(``signoff run signoff/bank.toml --only mutants --seed N -j 3``, run
mut-bank-1.5).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - Layouts of both levels from the RTL
     - passed; top global route 4 overflowing M2 edges, routed with no
       violation
     - passed; top global route 4 overflowing M2 edges, routed with no
       violation
   * - Sign-off of the bank, ``--release``
     - SIGNOFF PASS, 28 checks (1,130 s)
     - SIGNOFF PASS, 28 checks (913 s)
   * - Sign-off of the top, ``--release``
     - SIGNOFF PASS, 30 checks (4,212 s)
     - SIGNOFF PASS, 30 checks (2,721 s)
   * - Flat timing, segments, SLVT share, floorplan, setup without latches,
       hold buffers
     - every line passed
     - every line passed but the top's hold buffers, 2,261 against the grade's budget of 1,900 (4.58% of placed cells, under the 5% limit)
   * - Scan shift of every chain, unknowns after reset
     - 8 of 8 and 3 of 3 passed
     - 8 of 8 and 3 of 3 passed
   * - ``make signoff``
     - exit 0
     - exit 2, on the hold buffer budget alone
   * - ``make handoff``
     - passed, 20 files and the manifest
     - passed, 20 files and the manifest

The sign-off's last lines at 1.1 GHz::

    PASS  mutants      2 of 2 items passed, 1130 s
            note: survivor 31 (all): rtl/bank/bank_input.v:132: u_input.asid5[1] stuck at 1
    PASS  record       34 of 34 items passed, 0 s
    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    PASS  mutants      2 of 2 items passed, 3870 s
            note: survivor 22 (all): rtl/common/sram_128x64.v:35: u_bank5.u_bitmap0.u_read_gate.enable stuck at 1 at pin ren_in of u_bank5.u_tag1.u_macro
    PASS  record       35 of 35 items passed, 0 s
    SIGNOFF PASS hub: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bench check notes that the runs take 54 s in all, over the 40 s that the
command gives for its gate simulations and mutants.

The two grades side by side
---------------------------

Setup is at SS and hold at FF in the functional mode, from sign-off unless a
row names the flat timing (``make measure-hub``) or the path report by class
(``make path-classes`` on the final databases with the flow's parasitics, and
the flat timing for bus segments and the flat class). Paths through the
register files, power and drop rest on the register file's typical-only view
and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz (909 ps)
     - 1.2 GHz (833 ps)
   * - Cells, bank: synthesized and placed
     - 10,895 and 12,463
     - 11,035 and 12,515
   * - Cells, top: synthesized and placed
     - 39,342 and 48,825
     - 39,307 and 49,391
   * - SLVT share of both levels
     - 2.00% (2,973 of 148,529)
     - 2.90% (4,330 of 149,511)
   * - Standard-cell area, bank and top
     - 1,921.5 and 8,314.7 um2
     - 1,943.0 and 8,356.0 um2
   * - Setup, bank and top (latches borrow at the top)
     - +22.8 and 0.0 ps
     - +25.3 and 0.0 ps
   * - Setup without the lockup latches, top alone and flat
     - +88.8 and +22.2 ps
     - +62.6 and +25.0 ps
   * - Class: bank write data
     - +15.5 ps
     - +18.1 ps
   * - Class: SRAM read to stage 6
     - +153.7 ps
     - +73.5 ps
   * - Class: decision loop
     - +56.5 ps
     - +52.3 ps
   * - Class: bank ports
     - +21.9 ps
     - +28.1 ps
   * - Class: bus segments
     - +149.7 ps
     - +163.0 ps
   * - Class: top internal
     - +82.3 ps
     - +51.3 ps
   * - Class: flat, without the lockup latches
     - +22.2 ps
     - +25.0 ps
   * - Class: mesh ports
     - +170.3 ps
     - +110.7 ps
   * - Hold, bank and top
     - +9.0 and +9.4 ps
     - +9.9 and +6.2 ps
   * - Hold, flat at SS and FF
     - +28.8 and +3.7 ps
     - +26.6 and +4.6 ps
   * - Flat insertion at SS and FF (limit 595 ps)
     - 590.2 and 365.9 ps
     - 569.8 and 354.9 ps
   * - Flat skew at SS and FF (limit 100 ps)
     - 91.5 and 54.4 ps
     - 89.1 and 47.4 ps
   * - Power on the workload, top (each bank)
     - 201.6 mW (23.93 mW)
     - 205.1 mW (24.22 mW)
   * - Static IR drop, bank, VDD and VSS (limit 1%)
     - 0.424% and 0.404%
     - 0.471% and 0.351%
   * - Static IR drop, top, VDD and VSS (limit 2%)
     - 1.7717% and 1.4486%
     - 1.793% and 1.466%
   * - Wire length, bank and top
     - 97,608 and 669,578 um
     - 99,077 and 669,503 um
   * - Overflowing gcell edges at global route, bank and top
     - 0 and 4
     - 0 and 4
   * - Hold buffers, bank and top (budget)
     - 392, 3.15% (450) and 1,543, 3.16% (2,400)
     - 336, 2.68% (450) and 2,261, 4.58% (1,900: over the budget)
   * - Coverage, lines and branches, bank and top
     - 99.40%, 97.77% and 99.66%, 98.58%
     - 99.40%, 97.77% and 99.66%, 98.58%
   * - Mutants caught, all modules and control logic, bank and top
     - 29 of 30, 18 of 20 and 29 of 30, 20 of 20
     - 29 of 30, 18 of 20 and 29 of 30, 20 of 20

The class figures come from the flow's own extraction of the final databases
and differ from sign-off's: the bank's write data class gives +15.5 ps there
and +22.8 ps in sign-off at 1.1 GHz. At 1.2 GHz the top's ECO round added
1,486 hold buffers, against 703 at 1.1 GHz. The flat insertion at SS, 590.2 ps at 1.1 GHz,
stands 4.8 ps under its limit; release 1.4's layouts gave 546.4 ps.

Mutant draws of the bank
------------------------

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules, own bench / with the bank testbench
     - Control logic, own bench / with the bank testbench
     - Survivors
   * - default
     - 29 / 30
     - 18 / 19
     - 31 and 104, which the bank testbench catches, and 102
   * - 1
     - 28 / 29
     - 19 / 19
     - 14, 93
   * - 2
     - 26 / 27
     - 20 / 20
     - 7, 12, 20
   * - 3
     - 30 / 30
     - 18 / 18
     - 91 (the core side of the write crossing never reset by the ring
       reset), 108 (the copy-back's source valid stuck at 1)
   * - 4
     - 29 / 29
     - 19 / 20
     - 25

The verification document (section Coverage and mutants) argues each
survivor. Mutant 108 lets the copy-back launch before the ring side is reset;
the held-word assertion catches it in ``copy_reset`` and ``core_reset`` at both
periods, on a copy of the RTL with the change, and the mutation check leaves
assertions out.

Hand-off
--------

Each grade's ``make handoff`` wrote its own SDC, Liberty, SPEF, netlist and
GDS, and its check passed on 20 files and the manifest. The 1.2 GHz SDC sets
``core_clk`` to 833 ps::

    create_clock -name core_clk -period 833.0000 [get_ports {core_clk}]

The hand-off views are those of release 1.5's layouts, not release 1.4's.

Rebuild of the 1.1 GHz grade from a fresh clone
-----------------------------------------------

Run release-1.5-clone rebuilt the 1.1 GHz grade in a fresh clone of commit
6567198, whose RTL, constraints, flow and sign-off configuration are those
of the release (the commits since change documents, run records and CI), with
an empty build folder::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release FLAT_RUN="run fresh-1.5"

It exited 0 after 6,307 s. Both levels signed off with the release bars::

    SIGNOFF PASS bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hub: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Every measurement passed with the figures of the table above (flat insertion
590.2 ps, flat hold +28.8 ps at SS and +3.7 ps at FF, SLVT 2.00%, hold
buffers 392 and 1,543). The final DEFs of the bank and the top equal those of
the release's build line for line, leaving out the generator's comment line.
The clone stands outside the folder that holds the locked limits, so its
runs did not compare the limits with the lock (``lock`` not applicable), as
the checkout's release runs did. The 1.2 GHz grade was not rebuilt from a
clone.

What was not run
----------------

- A rebuild of the 1.2 GHz grade from a fresh clone.
- The bank's drop at the south row's feed points (``-D row=-south --only ir``).
- CI on the release commit before it landed.
