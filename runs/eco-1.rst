Run eco-1: the release 1.2 change laid out on the released bank
================================================================

The change list of INJECT_BIT comes from ``make eco-diff-bank`` and is laid
out by ``make eco-bank-layout`` on the release 1.1 bank, which ``make
eco-start`` first checks against the digests of release 1.1 (14 files, all
equal). Four layouts of the change were made, each from the start. The
figures of each are the stage's own report (slow corner setup, fast corner
hold, with extracted wires) unless a sign-off run is named.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change list and stage
     - Setup at SS
     - Hold at FF
     - Write-data hold with 58 ps
     - Pins over a limit
   * - start
     - release 1.1
     - +31.5 ps
     - +9.7 ps
     -
     - 0
   * - eco-1a
     - parity computed afresh in ``bank_inject``; 597 cells in the change list
     - +6.3 ps
     - +9.6 ps
     - -10.0 ps at 4 pins
     - 0, after repair
   * - eco-1b
     - parity bit from the start's tree; 579 cells
     - +18.7 ps
     - +9.7 ps
     - +28.5 ps
     - 1
   * - eco-1c
     - new cells step up for a slew over 288 ps
     - +18.3 ps
     - +9.7 ps
     - +18.3 ps
     - 0
   * - eco-1d
     - ports taken last as cut points
     - +22.7 ps (sign-off +30.4 ps)
     - +9.7 ps (sign-off +9.4 ps)
     - +21.3 ps
     - 0

Layout eco-1a computed the tag's parity bit afresh from the 22 tag bits,
since the start has no net that carries the clean parity: its tree also
holds the release 1.1 error. The change list copied that tree, nine full
adders placed beside the tag register files, and the parity pins became the
worst setup endpoints (``u_tag1.u_macro/wdata_in[45]``, +6.3 ps). The same
copy left a short branch from ``u_input.vmid7[12]`` through two adders into
``wdata_in[22]``, 10.0 ps short of the register files' extra hold of 58 ps,
which the repair could not lengthen without breaking setup on the same pin::

   eco: repair round 4: 1159 changed endpoints, worst setup 6.4, hold 11.0, 348 write-data pins with hold -10.0 under the register files' 58 ps, 0 pins over a limit
   eco: changed paths still short of the margins after 3 repair rounds

The patched RTL was changed to keep the start's parity tree: the parity input
of ``bank_inject`` carries the release 1.1 error of position 0, and the new
logic takes that flip back for positions 1 to 22. The function is unchanged,
the change list fell from 597 to 579 cells, and layout eco-1b met the 58 ps at
every write-data pin with setup at +18.7 ps. One hold cell that the repair put
on an error line to four register files (``hold1744``, HB1xp67) drove its far
XOR gate at 322 ps against the 320 ps limit.

Layout eco-1c steps up any new cell that drives a pin over 288 ps, as the
flow's own ECO round does, and ``hold1744`` became a BUFx4. A partial
sign-off then failed one item of the electrical check::

   FAIL  electrical   12 of 13 items passed, 47 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

The change list had wired the new ring-domain registers' reset to the port
net, because ports came first among the start's nets of equal value. They now
come last, so a new cell takes the buffer behind the port, and layout eco-1d
passed the partial sign-off (run so-bank-eco-2)::

   PASS  frozen       4 of 4 items passed, 31 s
   PASS  equiv        6 of 6 items passed, 37 s
   PASS  electrical   13 of 13 items passed, 50 s
   PASS  slack        36 of 36 items passed, 51 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: period_ns=0.909 setup_slack_ns=0.03035 hold_slack_ns=0.009373

The frozen check of eco-1d counted 670 cells added (579 from the change list
and 91 by the repair), 41 removed, none resized and none moved, and 1,473 nets
rerouted. Fill was taken out under 811 places and put back elsewhere. The
equivalence checker proved the ECO netlist against the patched RTL in 4 s
(``make equiv-bank-eco``).

The start paths that moved most are these, from the stage's report. None
passes through a new cell, and each keeps the slack shown.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup slack before
     - After
   * - ``u_decide.bitmap8[0]`` from ``u_decide.bitmap7[0]``
     - 633.4 ps
     - 559.1 ps
   * - ``ring_out_data[4]``
     - 2,327.2 ps
     - 2,266.8 ps
   * - ``ring_out_data[3]``
     - 2,327.4 ps
     - 2,268.8 ps

``u_decide.bitmap7[0]`` now also feeds the new gates of bitmap bit 0, whose
start gates were removed, and the ring outputs read the new INJECT_BIT read
path. In all, 14,121 endpoints moved by 0.05 ps or more and 2,408 by 5 ps or more.

Flat timing of eco-1d with the carried-forward top (``make measure-hub`` on
runs so-bank-eco-2 and so-hub-eco-1, before the release run) gave insertion
561.4 ps and skew 87.8 ps at SS (349.9 ps and 61.5 ps at FF), hold +27.2 ps at
SS and +9.1 ps at FF, setup +30.2 ps with the lockup latches left out, bank
utilization 52.0% and hold buffers 4.13% of the bank's placed cells (532 of
12,874) and 3.66% of the top's. The bank's scan chains shift with 2,521 and 73
flops, and the top's with 11,262, 11,262, 11,251 and 688.

Not run here: the bench, gate simulation, coverage and mutants of the patched
testbench, which the release run covers.
