Bank IR 1: the drop from the top's landing points
=================================================

The bank's earlier sign-off (run bank-signoff-1) fed its static drop
analysis over every M5 supply pin, and read 0.50%. That hides the drop along
the straps between the points where the top actually lands on them. This
series fed the bank at those points instead: where the top's M8 straps (10 um
pitch) cross the bank's M5 supply pins, as bank 0 lies in the top. The points
are generated from the top's floorplan by ``make feed-points`` into
``signoff/bank.power.toml``, and the bank's configuration includes that file.

Cause
-----

With the 0.12 um straps of the earlier runs, the whole sign-off run of the
rebuilt bank failed only its drop check::

    FAIL  ir           0 of 2 items passed, 911 s
            fail drop/VDD: 1.803 % (at most 1), 12.6 mV at u_tag1.u_macro (51.34, 57.456)
            fail drop/VSS: 1.3636 % (at most 1), 9.54 mV at u_tag0.u_macro (32.98, 57.072)

The worst points are the register files, which draw 3 mW each. An 8.36 um
wide register file is crossed by one or two straps of each net, and its
current runs along those thin straps to the landing points up to 5 um away.

Fix
---

The strap width became a setting of the bank's grid (``BANK_STRAP_WIDTH``).
Two widths that the layer allows were laid out in build folders of their own
and judged by the sign-off command's drop check alone, with the same feed
points moved onto the wider straps:

.. list-table::
   :header-rows: 1

   * - Strap width
     - Global route overflow
     - Drop on VDD
     - Drop on VSS
   * - 0.120 um (before)
     - 0
     - 1.80%
     - 1.36%
   * - 0.312 um
     - 0
     - 0.88%
     - 0.69%
   * - 0.408 um
     - 2 edges, on M3 and M5
     - 0.71%
     - 0.57%

The bank now uses 0.312 um straps, the widest that routed without overflow.
Its pitch and the top's landing points are unchanged.

Results
-------

The rebuilt bank's ECO round and final report at the slow and fast corners::

    eco: before, setup 48.0, hold 9.1
    eco: after, setup 48.0, hold 10.3
    worst slack max 48.5
    worst slack min 10.0

The whole sign-off run of this bank is recorded in ``runs/signoff.csv`` and in
the README.

Not checked
-----------

The feed points come from bank 0, which is upright. The mirrored copies in
the south row see the top's M8 straps at other heights, and were not analysed
on their own.
