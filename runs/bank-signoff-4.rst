Bank sign-off 4
===============

The bank of run bank-signoff-3 with the via stacks thinned only under the
straps within 8 um of the logic's middle, rebuilt by the flow on commit
``10fdd30`` and signed off whole with ``--record``::

    SIGNOFF PASS bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-2
     - bank-signoff-3
     - This run
   * - Die
     - 98.334 x 75.330 um
     - 71.442 x 104.220 um
     - 71.442 x 104.220 um
   * - Setup slack at SS, 5% OCV (estimate: register file paths use a typical view)
     - +48.0 ps
     - +46.8 ps
     - +40.0 ps
   * - Hold slack at FF
     - +10.2 ps
     - +10.8 ps
     - +11.9 ps
   * - Power on the workload, TT (estimate)
     - 59.7 mW
     - 23.9 mW
     - 23.9 mW
   * - Static drop, VDD, north row's landing points
     - 0.88%
     - 1.30%
     - 0.44%
   * - Static drop, VSS, north row's landing points
     -
     -
     - 0.41%

The worst setup path now runs from the request port into the input register
(``req_data[38]`` to ``u_input.request4[38]``). The worst drop is at a leaf
buffer of the clock tree in the middle of the logic (31.6, 24.0 um), no
longer at the west edge.

The drop was also run with the landing points of the mirrored south row,
with ``signoff run signoff/bank.toml -D row=-south --only ir`` on the same
layout: 0.439% on VDD and 0.416% on VSS, at the same buffer.

Left open by this run: the mutant ``u_input.asid5[1]`` stuck at 1 survives
(29 of 30 caught), because the top ignores those bits of a response that is
not an eviction, and lines 141 to 144 of ``bank_check.v`` (a lookup two
cycles behind a flush) are not covered (98.1% of lines).
