Hub sign-off 2
==============

The second whole sign-off run of the top, on the layout of run hub-route-4
(commit ``e3e1dde``) and the bank of run bank-signoff-2. It took 70 minutes,
59 of them in the design-rule deck, and was made with ``--record``, which wrote
the top's first rows into ``runs/signoff.csv``::

    SIGNOFF FAIL hub (not signed off): 27 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults, record

Against run hub-signoff-1, structure and electrical now pass, and design rules
M6.W.2 and V7.M7.EN.1 are gone. Two checks still fail, and both stand in
``signoff/pending``.

Drop, fed at the modeled bumps::

    fail drop/VDD: 3.5739 % (at most 2), 25 mV at u_bank7 (476.879, 39.022)
    fail drop/VSS: 3.3149 % (at most 2), 23.2 mV at u_bank0 (151.597, 131.631)

The worst points are the banks, each 59.7 mW. The top's own cells drop 2.04%
on VDD and 1.73% on VSS. M8 and M9 now use their widest straps, so further
gain needs denser bumps than the model's 40 um, more metal than the layers
allow, or less power.

Design rules, on 195 of 972 windows::

    fail rule/M4.W.3: 34 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (485.50, 6.51) in hub, ...

The markers lie on the M4 supply bars of ``fakeregfile_128x64`` inside bank 7,
0.096 um tall, four times the minimum width, which the command draws from the
kit's abstract, since the macro has no layout. The pending row is marked as a
fault of the command.

.. list-table::
   :header-rows: 1

   * - Figure
     - hub-signoff-1
     - This run
   * - Setup slack, every mode and corner
     - pass
     - pass (0 ps where the lockup latches borrow)
   * - Hold slack at FF
     - pass
     - +9.6 ps
   * - Drop on VDD, VSS
     - 6.57%, 5.19%
     - 3.57%, 3.31%
   * - Slew limits
     - 1 pin over (0.330 ns)
     - pass
   * - Design-rule markers judged
     - 871 in three rules
     - 34 in one rule
   * - Power on the workload (estimate)
     - not recorded
     - 501 mW
   * - Timed endpoints, exceptions
     - not recorded
     - 57,216, 12

The project's own measurements on this run's outputs (``make measure-hub``):
flat insertion 443.4 ps and skew 58.6 ps, every bus segment positive (worst
setup +87.1 ps, worst hold at FF +18.4 ps), SLVT share 1.04%, bank utilization
52.0%, channels 10 um and the spine 12 um. Flat hold at FF misses by 7.3 ps on
11 endpoints from a ring input port to the top's ring node, which the top's own
run passes.
