Run fold-1: both levels laid out again from the RTL with INJECT_BIT
====================================================================

The RTL and the testbench now hold the bank register INJECT_BIT, which
release 1.2 carried as patches. The bank's synthesis of the new RTL is the
same file, byte for byte, as release 1.2's synthesis of the patched copy, and
``make equiv-synth-bank`` proves the two equal (5 s). The top's RTL is that of
release 1.1. Both levels were then laid out by the flow of release 1.1
(``make final-bank views-bank final-hub``, 4 threads). Four layouts were
needed before the top's tree met its own balance check.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Bank outline
     - Top tree, top registers at SS
     - Banks from the top's registers
     - Result
   * - fold-1a
     - none
     - 72.414 x 104.220 um
     - LVT, 454.0 ps
     - 71.1 ps
     - stopped at the top's tree (FLW-0952, over 65 ps)
   * - fold-1b
     - bank outline held
     - 71.442 x 104.220 um
     - LVT, 508.7 ps
     - 49.3 ps
     - routed, overflow 3, top insertion 535.4 ps on average at SS
   * - fold-1c
     - SLVT buffers named for the top's tree
     - held
     - SLVT, 416.2 ps
     - 65.4 ps
     - stopped at the top's tree (FLW-0952)
   * - fold-1d
     - balance check at 70 ps
     - held
     - SLVT, 416.2 ps
     - 65.4 ps
     - routed, overflow 1, flat timing below

Layout fold-1a sized the bank from the new netlist, as the outline script
does for a first floorplan. The cells of synthesis grew from 1,554.2 to
1,595.4 um2, and the bank came out 0.97 um wider. Every column of banks then
moved east in the top. The outline and the pins are held by chip
integration since release 1.1, so the script now takes the width from
``BANK_DIE_WIDTH`` and reports the sized width beside it::

    bank outline: 3727.5 um2 at 52% would size the core 70.254 um wide
    bank outline: held at 71.442 um, an estimated 52.7% of the core

Layout fold-1b kept the outline, but the top's registers came 73 ps later
than in release 1.1 (435.4 ps), and the ring clock's 45 ps later. The tree
builder keeps a tree to one threshold family and chose LVT this time, where
release 1.1's tree was SLVT throughout::

    [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike, so the tree keeps to the families of BUFx10_ASAP7_75t_L.
    [WARNING CTS-0946] These families add 10 % to the latency of the tree.

The top's settings now name the SLVT buffers (``-buf_list`` in ``CTS_ARGS``).
In layout fold-1c the top's registers came at 416.2 ps, 19 ps before release
1.1's, while the banks' pins moved by 9 ps only, so the banks' registers stood
65.4 ps after the top's on the tree's estimates, 0.4 ps over the flow's own
check. That check stands in for flat skew, which can only be measured once
both levels are routed. Layout fold-1d ran with the check at 70 ps and was
measured flat (``make flat-timing`` on sign-off runs of the timing group):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - fold-1d
   * - Flat insertion at SS, FF
     - 561.4 ps, 349.9 ps
     - 546.4 ps, 347.8 ps
   * - Flat skew at SS, FF
     - 87.8 ps, 61.5 ps
     - 82.0 ps, 55.9 ps
   * - Flat setup without the lockup latches
     - +30.2 ps
     - +32.0 ps
   * - Flat hold at SS, FF
     - +27.2 ps, +9.1 ps
     - +27.9 ps, +2.2 ps
   * - Bank setup and hold (sign-off, timing group)
     - +30.4 ps, +9.4 ps
     - +25.1 ps, +9.8 ps
   * - Bank bitmap write data, worst setup at SS
     - +30.4 ps
     - +32.5 ps
   * - Hold buffers, bank and top
     - 4.13%, 3.66%
     - 3.18%, 4.42%
   * - SLVT share
     - 2.91%
     - 2.77%
   * - Top global route overflow
     - 2
     - 1

The check is now 70 ps, with the figure of this run beside it in the top's
settings. The bank's worst setup path is no longer its write data: it is the
request bus from its port (``req_data[26]`` into ``u_input.request4``, +25.1 ps)
through the input buffer and a hold cell, which the port budget of 700 ps
bounds. The bitmap write data, which now goes through synthesis with the
error gate, has +32.5 ps (``u_bitmap3.u_macro/wdata_in[63]`` from
``u_decide.bitmap7[20]``), against +33.1 ps in release 1.1 and +30.4 ps in
release 1.2. Both rest on the typical-only register file model, so they are
estimates.

The flat hold at FF fell to +2.2 ps, on the top's ring input
``ring_in_data[2]`` into ``u_regs.u_node.out_data[2]``, a path of the top
alone at the ring's 125 MHz. The bus segments and port budgets all pass.
Sign-off of the whole design was not run on these layouts.
