Hub sign-off 1
==============

The first whole sign-off run of the top, on the layout of run hub-route-3
(commit ``9c11c21``), after the bank's whole run had passed (bank-signoff-2).
It took 69 minutes, 58 of them in the design-rule deck. Timing, function,
equivalence, crossings, clocks, power and the levels check pass. Four checks
fail, and the record check asked for a first record::

    FAIL  structure    6 of 7 items passed, 99 s
    FAIL  electrical   11 of 13 items passed, 714 s
    PASS  slack        42 of 42 items passed, 732 s
    FAIL  ir           0 of 2 items passed, 1717 s
    FAIL  drc          3 of 6 items passed, 4128 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s

Failures and what followed
--------------------------

Structure::

    fail unread_input: 40 unread inputs not listed under [[allow]] what = "unread_input": mesh0_req_data[0], ...

These are bits 9:0 of every ingress message, the spare field that the
interface specification says the hub ignores. They are now listed under
``[[allow]]`` with that reason.

Electrical::

    fail slew/func/SS: 1 pins over; worst u_capture.capture_data[76]$_DFF_P_/D 0.3299 ns (at most 0.32)

A slew repair in the ECO round, even without a margin, found 114 nets over
their limit on the global routes, buffered 3,299 nets, and the hold repair
that followed added 5,855 buffers, which the router could not wire (62,864
violations left). The repair was taken out again. The next layout is judged
afresh.

Drop, fed at the modeled bumps::

    fail drop/VDD: 6.5703 % (at most 2), 46 mV at u_bank6 (368.543, 39.022)
    fail drop/VSS: 5.1913 % (at most 2), 36.3 mV at u_bank1 (259.933, 131.631)

The top's own cells dropped up to 35 mV as well. Each bank draws 59.7 mW (its
own run's power), about 8 W per mm2. The bumps land on M9 straps of 1.6 um
every 20 um, so the current spreads through about 8% of M9. M8 and M9 carry
nothing but the supply, so their straps were widened to 2 um, the layers'
widest, and M9 now runs every 6 um. A pad is fed on every strap of its net
that runs under it.

Design rules (195 of 972 windows)::

    fail rule/M4.W.3: 38 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (160.25, 38.00) in hub, ...
    fail rule/M6.W.2: 720 of 'Max. vertical width of M6 : 640nm' at (60.97, 66.28) in hub, ...
    fail rule/V7.M7.EN.1: 113 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (60.97, 67.06) in hub, ...

The M6 and V7 markers lie in the via stacks from the M5 straps to the M8
straps, whose M6 landing took the M8 strap's full height. The stacks are now
held to six rows of cuts. The M4 markers are the supply bars of the register
files (0.096 um tall, four times the minimum width), which the command draws
from the kit's abstract of ``fakeregfile_128x64``, since that macro has no
layout. The bank's own runs drew other windows and did not meet them.

The record check needs a first row of the top's figures in
``runs/signoff.csv``, which a run with ``--record`` writes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup and hold, every mode and corner
     - pass (42 of 42 items)
   * - Crossings
     - pass, with the reset, handshake and settled-flag entries
   * - Coverage, lines and branches
     - 99.65%, 98.76%
   * - Drop on VDD, VSS, from the bumps
     - 6.57%, 5.19%
   * - Power of each bank in the top
     - 59.71 mW, its own run's
