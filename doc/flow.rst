Layout flow
===========

The hub is built in two levels. The bank partition is synthesized, floorplanned
and placed alone, and its placed views (LEF and Liberty) stand for all eight
copies in the hub. The hub is synthesized with the bank as a black box.
Placement and routing use OpenROAD-flow-scripts on the ASAP7 platform, with
the team's own hooks for the floorplan, macros, pins, power grid and scan.
Which tool runs each step is listed in ``tools/``.

Running the flow
----------------

Run every target from the project's root. Each target runs the stages before
it when their inputs have changed.

.. code-block:: sh

   make synth-bank synth-hub
   make floorplan-bank place-bank
   make place-hub
   make check-place-bank check-floorplan-bank check-place-hub

``make place-hub`` also writes the hub's floorplan (``make floorplan-hub``).
The hub is built on the routed bank's abstract and timing views
(``build/bank/views/``), so it needs ``make views-bank`` first.

The bank goes on to a routed, final layout with the following targets.

.. code-block:: sh

   make route-bank
   make views-bank picture-bank

``make route-bank`` builds the clock tree and routes the bank, and starts
detailed routing only from a global route without overflow.
``make views-bank`` runs the ECO round on the routed bank, fill, the GDS and
the final DEF (``build/bank/final/``), and then writes the bank's abstract and
its slow, typical and fast timing views (``build/bank/views/``), each corner in
a session of its own. ``make picture-bank`` draws the final layout into
``runs/bank_layout.png``.

The hub follows with its own targets.

.. code-block:: sh

   make cts-hub route-hub
   make final-hub picture-hub

``make cts-hub`` builds the hub's clock trees and repairs timing at the slow
and fast corners. ``make route-hub`` routes the hub, again only from a global
route without overflow. ``make final-hub`` adds the fill cells, merges the
banks' GDS into the hub's and writes the final DEF and GDS
(``build/hub/final/``). ``make picture-hub`` draws ``runs/hub_layout.png``.

A stage is redone only when the content of its inputs changes. Each stage
hashes its input files and its command into a stamp under ``build/<level>/``
(for example ``build/bank/floorplan.hash``), and skips itself while the hash
matches. Touching a file without changing it redoes nothing. To force a stage,
delete its stamp.

Every run leaves these results:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``build/<level>/synth/synth.v``
     - Netlist of the level, flat, with module paths in the cell names
   * - ``build/<level>/synth/cells.txt``, ``cells_by_module.txt``
     - Cell counts of the level and of each module
   * - ``build/<level>/synth/vt.txt``
     - LVT and SLVT counts and the SLVT share
   * - ``build/<level>/floorplan.odb``
     - Database after floorplan, macros, taps, grid and scan swap
   * - ``build/<level>/place.odb``, ``place.def``
     - Database after global and detailed placement, and its DEF
   * - ``build/<level>/place.func.rpt``
     - Functional setup and hold at the slow corner after placement
   * - ``build/bank/bank.lef``, ``bank.lib``
     - Bank views for the hub, from the placed bank at the slow corner
   * - ``build/<level>/orfs/``
     - The stock flow's work folder, with its logs and reports

The flow runs with at most 8 threads (``THREADS``).

Synthesis
---------

Synthesis maps to the slow (SS) libraries at 1.1 GHz from the first run, with
LVT cells first and SLVT allowed. The run stops if SLVT exceeds 25% of the
cells. Every register of the RTL is kept, with its polarity, so that
equivalence and sign-off can pair the netlist's flops with the RTL's.
DFFHQx4 is barred because it has no scan twin. The clock gates that the RTL
instantiates are kept as written.

Bank floorplan
--------------

``flow/scripts/bank_outline.tcl`` sizes the core for 52% utilization of the
placed design. It sums the netlist's cell area, grows it by the factor
``BANK_GROWTH`` (1.28) for scan flops, hold buffers, the clock tree and
repair, adds the six macros, and divides by ``BANK_UTILIZATION``. The core is
taller than wide by ``BANK_ASPECT`` (1.15), but never narrower than the macro
row and a 14 um strip of rows beside it, which keeps that strip tapped.

For the current RTL the sum is as follows.

.. list-table:: Bank outline
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells at synthesis
     - 1,535 um2 (10,482 cells)
   * - Six register files
     - 1,685 um2
   * - Placed estimate, cells x 1.28 plus macros
     - 3,651 um2
   * - Core at 52%
     - 7,020 um2
   * - Macro row and tapped strip, least core width
     - 96.16 um
   * - Core, width x height
     - 96.17 x 73.17 um
   * - Die, with a 1.08 um margin
     - 98.33 x 75.33 um
   * - Utilization after detailed placement
     - 50%
   * - Utilization after routing
     - 52%

At this size the macro row sets the width, so the bank is wider than tall.
Placement grew the cells by a factor of 1.21 (scan flops, port buffers and
repair), and the routed bank by 1.27, which the growth factor of 1.28 covers.

``flow/scripts/bank_floorplan.tcl`` places the six register files in a row on
the north edge, upright. They stand in pairs: the left macro of a pair is
flipped (MY), so both pin edges face one 10 um channel (``BANK_PIN_CHANNEL``),
and the pairs stand back to back, 1 um apart. The two tag macros take the
middle pair. The rows are cut 4 um on each side of a macro and 2 um below it
(``MACRO_ROWS_HALO_X`` and ``_Y``), which leaves a 2 um strip of rows in the
middle of each channel for the tie cells, input buffers and parity logic of
its macros. A soft placement blockage 10 um deep under each channel
(``BANK_CHANNEL_MOUTH``) keeps the rows below its mouth light.

The register file pins are 24 nm squares on M4, every third track, and the
macro's M4 supply bars start 24 nm behind them, so a via on a pin or just
inside the macro breaks spacing to a bar. The script therefore blocks, along
each pin edge, M4 from the pins to the macro's own M4 obstruction, M5 over
the macro for ``BANK_PIN_KEEPOUT`` (0.6 um), and M3 in the channel for the
same width. Every pin is then reached by a straight M4 wire from the channel,
and global routing can't stack the nets of the lowest pins in the narrow
part of the channel that shares a routing cell with the macro edge.

The same script puts every signal pin and the clock pin on the south (spine)
edge, on M5, in this order from west to east: request bus, clock and reset,
response bus, ring ports, strap and test ports. Buses go in ascending bit
order.

``flow/scripts/scan_swap.tcl`` replaces each DFFHQN flop with the SDFH flop of
the same drive and threshold, and ties its scan enable to ``scan_en``. The
first stages of the synchronizer wrappers (``SCAN_SKIP``) stay plain and off
the chains. Until
the chains are stitched, each scan input takes the flop's own data input, so
the function is the same in every mode.

``flow/scripts/bank_pdn.tcl`` builds M1 and M2 rails and M5 straps at a 5.4 um
pitch, which are the partition's supply pins. The straps cross the M4 supply
bars of the register files, where they are joined.

Hub floorplan
-------------

``flow/scripts/hub_outline.tcl`` derives the hub's outline from the bank's
size and the top's netlist: a logic strip on the west edge whose width is the
top's cell area, times a growth of 1.45 for scan, tree and repair, divided by a
density of 0.60 and by the core height (about 100 um), four bank columns parted
by 10 um channels, a 12 um spine channel between the two rows, and 4 um edges.
During global placement a partial blockage east of the strip holds the density
there to 10%, so the top's logic stays west; it is removed before detailed
placement. The spine has a limit of its own (``HUB_SPINE_DENSITY``, 15%), because
the stations alone fill about 9% of it and the repeaters of the buses need the
rest. The spine's mouth, from the strip's edge to ``HUB_MOUTH`` (10 um) into the
first column, is held to ``HUB_MOUTH_DENSITY`` (5%), because every bus turns
into the strip there. ``flow/scripts/hub_stations.tcl`` places each bank's
station registers in the three spine rows next to that bank, and starts no
station inside the mouth. It takes only rows that run past the first column,
since the strip's rows reach into the spine's height but end at the strip's
edge, and a station there would have no rails. Then
``flow/scripts/hub_detail_place_pre.tcl`` moves every cell east of the first bank column that lies outside the spine
into the nearest spine row before detailed placement. Cells in the channel
between the strip and the first column stay there, since their wires cross no
bank.

``flow/scripts/hub_floorplan.tcl`` places bank ``k`` in column ``k % 4``,
counted from the west logic, and in row ``k / 4``, the north row first. The
north row is upright (R0) and the south row mirrored (MX), so every bank's pin
edge faces the spine, where the stations stand. The mesh ports go
on the west edge on M4, port 0 to the north. Ring, reset and test ports go on
the south edge below the west strip, and ``core_clk`` enters at the southeast
corner. The rows in the channels between bank columns are cut, so that no
untapped row segment is left there.

``flow/scripts/hub_pdn.tcl`` adds M8 straps (east-west, 10 um pitch) and M9
straps above the rails and M5 straps of the west strip and spine. The M8
straps land on every M5 strap of each bank, so the bank is fed at points no
more than 10 um apart. M6 and M7 carry no supply, and stay free for the bank
buses.

In the spine, ``flow/scripts/hub_pdn_post.tcl`` removes the M5 straps that
stand in the spine alone, with their vias. The via stacks from the rails to
each strap take M3 and M4 tracks from the buses that run along the spine, and
global routing overflowed there. The spine's rails run on through the
channels, so they are fed by the full-height straps of the channels and the
strip, at most one bank width (108 um) apart. Note that the final report's
drop analysis puts the worst drop of this grid far over the 2% limit, so the
spine's supply is not settled yet.

Hub clock tree and routing
--------------------------

``core_clk`` enters at the southeast corner. The tree builder takes the
banks' clock pins as sinks, each with the insertion of the bank's own tree
from its slow view (about 120 ps), and balances them against the top's
registers. ``flow/scripts/hub_cts_post.tcl`` reads the constraints again
against the built tree, prints the arrival at each bank pin with the bank's
own insertion added, and stops the flow when a bank lies more than
``HUB_BANK_BALANCE`` (30 ps) from the mean of the top's registers. It then
repairs setup and hold at the slow and fast corners, and gives the trunk, every
net of the tree that drives only buffers and bank pins, the rule
``clock_trunk`` (twice the width and spacing of M6 and M7). Global routing keeps
every clock net above the leaves, the trunk among them, on M6 and M7
(``MIN_CLK_ROUTING_LAYER``). ``ring_clk`` has a tree of its own.

In the flow's own mode the hook leaves ``scan_en`` and ``test_mode`` untimed,
and the scan outputs too. Both sign-off modes hold the two controls by case
analysis, and the scan outputs are timed in shift mode only, at 10 ns.

``flow/scripts/hub_fastroute.tcl`` keeps no routing reserve on M6 and M7,
which hold no pins and carry the buses over the banks, 0.10 on M4, which
carries the spine's buses, 0.15 on M5 and 0.25 on M2 and M3. The floorplan
stores these in the database, so the same script runs again before global
routing (``PRE_GLOBAL_ROUTE_TCL``), and a change reaches the router without a
new placement. Note that a full run still starts again from the floorplan
when the script changes. Repair on the global routes is left out
(``SKIP_INCREMENTAL_REPAIR``), because it buffered 19,788 nets, most of them
into or over the banks for sharper edges, and the routes then overflowed on
every layer.

The top's scan chains are stitched after global placement by
``flow/scripts/scan_stitch.tcl``. Chains 0 to 2 share the core clock's flops
and chain 3 takes the ring clock's, each from ``scan_in[N]`` to
``scan_out[N]``. The banks' own chains are not yet joined to them. Their scan
inputs stay tied low at the top, and their scan outputs are left open.

Checks
------

``make check-place-bank`` reads the placed bank in the flow, functional and
shift modes, and ``make check-place-hub`` the placed hub. Each fails when a
constraint matches nothing, when an endpoint is unconstrained or a register
unclocked, when a macro lies outside the core, overlaps another or has the
wrong orientation, when the placement is illegal, or when a supply pin is not
connected.

``make check-floorplan-bank`` holds the placed bank to the floorplan and scan
targets: utilization within 6 points below and 3 above 52%, clear macro
keep-outs, the macro row's orientation and edge, every signal pin on the south
edge in bit order, pins and grid within M5, and no flop left without scan but
the synchronizers' first stages.

Both checks exit with a non-zero status on any failure, and also when they
cannot run.

Equivalence
-----------

``make equiv-bank`` proves that the placed bank does what its RTL does, and
``make equiv-hub`` proves the same of the hub's netlist from synthesis, with
the banks as black boxes. The bank's netlist is written from
``build/bank/place.odb`` by ``flow/scripts/write_netlist.tcl`` without the tap
cells, so the proof covers the scan flops, the stitched chains, the scan
enable tree and every buffer that placement added. Synthesis writes its inner
stages to ``build/<level>/synth/stages/``, which guide the proof.

.. code-block:: sh

   make equiv-bank equiv-hub

Each target prints the verdict and a line with PASS or FAIL. It fails on
anything but a proof: a difference, a run that finds no answer within
600 s, and a tool or input that is missing. Its inputs, report and log are in
``build/<level>/equiv/``.

.. list-table:: What each proof assumes
   :header-rows: 1

   * - Level
     - Netlist
     - Inputs held
     - x in the RTL
   * - Bank
     - After placement and scan stitching
     - ``scan_en`` and ``test_mode`` at 0
     - None, so every bit must match
   * - Hub
     - After synthesis
     - None
     - May take any value

In both proofs the registers are compared by the state that they hold, not
one to one, and the register files and banks are compared at their pins. The
scan outputs of the bank are compared too, and are low in functional mode.

Note that the proofs do not check glitches or clock domain crossings. Both
levels have two clocks (``core_clk`` and ``ring_clk``), and the rule that
looks for pulses on clocks, resets and crossings can't be applied to them, so
it is turned off. The crossings rest on the synchronizers of the RTL and the
crossing bounds of the constraints, which the proof does not check. The scan
mode of the placed bank is not proved either.

Measurements across both levels
-------------------------------

The sign-off command judges each level alone and reads a bank copy at the top
through its timing view. Four scripts measure what it leaves out, on the
final netlists, parasitics and DEF files that the command exports for each
level. Run them from the project's root.

.. code-block:: sh

   make measure-hub
   make segment-table FLAT_RUN="the routed top of run hub-route-2 and the bank of run bank-route-2"

``make measure-hub`` runs ``make flat-timing``, ``make measure-vt`` and
``make measure-floorplan`` to their ends and fails if any of them fails. The
inputs are the sign-off command's output folders, ``FLAT_BANK_OUT``
(``build/signoff/bank``) and ``FLAT_HUB_OUT`` (``build/signoff/hub``). To
measure another layout, you set them on the command line. Reports go to
``build/measure/``. Each script prints its progress, then one line with PASS
or FAIL for every item that it judges, and exits with 1 when an item fails
and with 2 when it can't measure. The layout tool runs each script with 4
threads (``MEASURE_THREADS``).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - What it measures
     - Limit
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - Setup at SS, hold at SS and FF, across the top and the eight bank copies
     - 0 ps
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - Insertion and skew of ``core_clk`` at SS, to every register and register-file clock pin
     - 595 ps, 100 ps
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - Setup and hold slack of the four bus segments of each bank, and the outside share of each bank port
     - 0 ps, the bank's port budgets
   * - ``segment-table``
     - ``scripts/segment_table.tcl``
     - Writes the segment and budget tables of the bus plan from the last flat run
     -
   * - ``measure-vt``
     - ``scripts/measure_vt.tcl``
     - SLVT share of the standard cells of the top and all eight bank copies
     - 25%
   * - ``measure-floorplan``
     - ``scripts/measure_floorplan.tcl``
     - Utilization of the final bank, and the widths of the channels and the spine between bank copies
     - 52% within 3 points, 12 um

Flat timing
~~~~~~~~~~~

``make flat-timing`` runs one session for each corner in ``FLAT_CORNERS``
(SS and FF), with that corner's LVT, SLVT and RVT buffer libraries and the
register file's typical library. The session links the top over the bank's
netlist, reads the top's SPEF and the bank's SPEF once for each copy
(``read_spef -path u_bankN``), and applies ``constraints/hub.sdc`` in the
functional mode with propagated clocks. It adds the 10% register-file derate
of the bank's constraints, which the top's constraints do not hold. Figures on
paths through the register files are estimates.

The session stops before timing when a SPEF names the wrong design, when the
top does not link, when the bank instances are not exactly ``u_bank0`` to
``u_bank7``, or when more than ``FLAT_UNANNOTATED_LIMIT`` (10) drivers with
loads have no parasitics. Drivers without loads (unused adder outputs and
mesh data bits) are not counted. It also stops when a register gets no clock,
when no path is found for a segment, or when a bank port reaches no cell.

Insertion is the latest late arrival at any sink. Skew is the spread of the
late arrivals, and the spread from the earliest early arrival, which carries
the 10% between the derates, is written beside it. A port's outside share is
counted from the mean clock arrival at that bank's registers, as the bus plan
describes. Setup, insertion, skew and the largest outside shares are judged
at SS, hold and the least outside shares at every corner. The setup figure
at FF is reported and not judged, and TT is not run unless you add it to
``FLAT_CORNERS``.

Each corner writes these reports to ``build/measure/flat/<corner>/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``flat.log``
     - The session's output, with the progress and verdict lines
   * - ``summary.tsv``
     - Worst slacks, failing endpoint counts, insertion and skew, SPEF dates
   * - ``setup.rpt``, ``hold.rpt``
     - Worst endpoints of each path group and the five worst paths
   * - ``segments.tsv``
     - Worst setup and hold path of each segment of each bank
   * - ``ports.tsv``
     - Outside share of every bank port against its budget
   * - ``clock.tsv``, ``clock.rpt``
     - Clock arrivals by level, bank and sink kind, and the timer's own latency and skew reports
   * - ``unannotated.txt``
     - Drivers with loads that have no parasitics

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Every script was run once on a bad input and stopped with a FAIL line and a
non-zero exit.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Line it printed
   * - ``flat_timing.tcl``
     - The bank's SPEF in place of the top's
     - ``FAIL ... describes design 'bank', expected hub``
   * - ``flat_timing.tcl``
     - A bank folder without its netlist
     - ``FAIL missing input .../layout/final.v``
   * - ``flat_timing.tcl``
     - The top's netlist with ``u_bank5`` renamed to ``u_bank9``
     - ``FAIL bank instances are {... u_bank9}, expected {...}``
   * - ``flat_timing.tcl``
     - The bank's SPEF with every internal net renamed, so that no copy is annotated
     - ``FAIL 103216 drivers with loads have no parasitics (by level: u_bank0 12888 ...)``
   * - ``segment_table.tcl``
     - A flat run with the SS reports only
     - ``FAIL missing report .../flat/FF/summary.tsv``
   * - ``measure_vt.tcl``
     - The top's netlist in place of the bank's
     - ``FAIL the top does not link against the bank's netlist and the libraries``
   * - ``measure_floorplan.tcl``
     - The top's DEF without the component line of ``u_bank5``
     - ``FAIL found 7 placed instances of bank ..., expected 8``
