Hub drop split 1: where the 25 mV of run hub-signoff-2 go
=========================================================

``make ir-split`` was run on the layout of run hub-signoff-2 (hub-route-4,
commit ``e3e1dde``), with that run's power per instance and each bank at its
own run's 59.7 mW. It repeats the drop analysis four times with more of the
grid held at the supply each time: the bumps alone, then with the M9 straps
over the worst bank, then its M8 straps, then the landings on its M5 pins. The
differences give each segment's share. It runs in OpenROAD on the DEF, whose
solver gives the sign-off figure exactly (25.02 mV against the sign-off's
3.57%).

.. list-table::
   :header-rows: 1

   * - Segment
     - VDD at u_bank7
     - VSS at u_bank0
   * - Bumps to M9, and M9
     - 8.91 mV, 1.27%
     - 7.11 mV, 1.02%
   * - M8 and its vias from M9
     - 0.21 mV, 0.03%
     - 0.18 mV, 0.03%
   * - Via stacks from M8 to M5
     - 1.24 mV, 0.18%
     - 1.30 mV, 0.19%
   * - The bank's M5 pins
     - 14.66 mV, 2.09%
     - 14.62 mV, 2.09%
   * - Total at the bank
     - 25.02 mV, 3.57%
     - 23.21 mV, 3.32%

.. image:: hub-signoff-2_ir_vdd.png

Cause
-----

The largest share lies on the bank's own M5 pins. The solver joins every node
on a bank's pin to one node at the pin's centre and draws the bank's current
there, so a strap pin of 73 um that the top feeds every 10 um still carries
the bank's current over half its length. The bank's own sign-off, fed at the
same landing points with its current spread over its cells and register
files, reads 6.19 mV (0.88%) for that part. The top's own grid, from the
bumps to the M5 landings, takes 10.4 mV (1.48%) on VDD and 8.6 mV (1.23%) on
VSS, inside the top's share of 2%.

Most of the current was the register files': each bank drew 59.7 mW, of
which 54.3 mW in its six register files, whose clocks ran every cycle. The
clock gating change listed in the README takes a bank to 23.9 mW (run
bank-signoff-3), which scales every share down, the pin share most.

The top's own cells dropped 14.3 mV (2.05%) at a filler at the die's
northeast corner, beyond the last bump column, and 12.1 mV (1.73%) on VSS in
the spine.

Not checked
-----------

The pin share is the solver's model of a block, not measured inside the
bank. The layout tool's own solver, given the same inputs, spreads the bank's
current over the landings and reads 19.5 mV at u_bank3 with 1.6 mV on the
pins; the split uses OpenROAD because the sign-off figure comes from it. Only
the VDD map was drawn.
