Bank sign-off 2
===============

The bank was rebuilt with 0.312 um supply straps (run bank-ir-1) and the ECO
round that extracts every corner, and signed off whole on commit ``9c11c21``,
with its drop analysis fed at the top's landing points::

    SIGNOFF PASS bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run before it, on the same layout, failed only the record check, because
the wider straps and the ECO round had moved the cell area by more than 2%::

    fail cell_area_um2: 1925.7, recorded as 1886.9 (within 37.7)

This run was made with ``--record`` and renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - bank-signoff-1
     - This run
   * - Setup slack at SS, 5% OCV (estimate: register file paths use a typical view)
     - +41.5 ps
     - +48.0 ps
   * - Hold slack at FF
     - +9.0 ps
     - +10.2 ps
   * - Static drop
     - 0.50%, fed over all M5 pins
     - 0.88% (6.2 mV), fed at 135 VDD and 156 VSS landing points
   * - Power on the workload (estimate)
     - 59.7 mW
     - 59.7 mW
   * - Utilization
     - 52%
     - 51.96%
   * - Clock insertion and skew at SS
     - 126 ps, 7.5 ps
     - 133 ps, 6.0 ps
   * - Cells placed, cell area
     - 12,694, 1,887 um2
     - 12,959, 1,926 um2

The feed points are those of bank 0, which is upright. The south row's
mirrored copies meet the top's M8 straps at other heights, and were not
analysed on their own.
