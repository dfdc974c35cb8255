# TLB invalidation hub

The hub filters TLB invalidations for a die of 48 cores and 8 system MMUs. For each
translation context (VMID and ASID) it records which agents have reported a fill,
and it sends each invalidation only to those agents, as a multicast bitmap on the
mesh port that the request came in on. A sync completes once every agent that its
port targeted before it has acknowledged. The design is built in ASAP7 at 1.1 GHz
as eight copies of one hardened bank partition (`bank`, six 128 x 64 register files
each) under a top level (`hub`). Release 1.2 adds the bank register INJECT_BIT,
which places an injected error on any bit of a bitmap word or a tag, as a
functional ECO on the layouts of release 1.1.

![Routed top level](runs/hub_layout.png)

The routed top of layout hub-route-16, without its M8 and M9 supply straps: the
west logic strip with the mesh ports on the west edge, the eight bank
partitions in two rows, and the spine between the rows where the bus stations
stand. Release 1.2 carries this top forward unchanged. The routed bank after
the ECO, with its register files in two columns, is in
`runs/bank_eco_layout.png`, and the bank of release 1.1 in
`runs/bank_layout.png`.

## Targets and results

The layout figures come from commit `02541a6`, which run release-1.2 rebuilt
from an empty build folder, changed by the ECO and signed off (layout
hub-route-16, carried forward, with the ECO bank of run eco-1), the bench
figures from every commit since `3da0300`. Each row names its run, and `runs/runs.csv` gives
the commit of each run. Figures on paths through the register files rest on
their typical-only timing view and are estimates; so are power and drop, which
add 3 mW to each register file's own figure.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Latency, nearest bank (0) | at most 13 cycles | 11 | bench `test=latency` |
| Latency, farthest bank (7) | at most 13, same as nearest | 11 | bench `test=latency` |
| Fills per cycle, contexts spread over banks | 4 | 4.000 | bench `test=workload` |
| Invalidations per cycle | 1 | 1.000 | bench `test=workload` |
| Bank setup at SS, 5% OCV, 27 ps uncertainty | 0 or better | +30.4 ps (estimate) | release-1.2 |
| Bank hold at FF | 0 or better | +9.4 ps | release-1.2 |
| Top setup and hold, every corner and mode, extracted | 0 or better | setup 0.0 ps where the lockup latches borrow, +80.3 ps on register and port paths with the latches left out (`make measure-setup`); hold +9.7 ps | release-1.2 |
| Flat setup and hold, top and eight banks | 0 or better | setup 0.0 ps where the lockup latches borrow, +30.2 ps with the latches left out (a bank's write data into its bitmap register file), largest borrow 107.5 ps of the 443.8 ps allowed; hold +27.2 ps at SS and +9.1 ps at FF | `make eco-measure`, release-1.2 |
| Flat clock insertion, every flop and register file | at most 595 ps | 561.4 ps at SS, 349.9 ps at FF | `make eco-measure`, release-1.2 |
| Flat clock skew | at most 100 ps | 87.8 ps at SS, 61.5 ps at FF | `make eco-measure`, release-1.2 |
| Bus segments, worst setup at SS and hold at FF | 0 or better | +147.6 ps setup, +13.9 ps hold | `doc/bus_plan.rst`, release-1.2 |
| Static IR drop | bank 1%, top 2%, 3% in sum | bank 0.440% VDD, 0.447% VSS (0.445% and 0.446% at the south row's landing points); top 1.7683% VDD (12.4 mV at bank 3), 1.4457% VSS | release-1.2, the bank's south row alone (`-D row=-south --only ir` on the same layout) |
| Bank utilization | 52% | 52.0% | `make eco-measure`, release-1.2 |
| Channels between partitions | at most 12 um | 10 um between columns, 12 um spine | `make measure-hub` |
| SLVT share | at most 25% of cells | 2.91% of 152,136 cells, both levels | `make eco-measure`, release-1.2 |
| Bank cells | about 22,000 (estimate) | 10,879 synthesized from the patched RTL, 12,874 placed, of which 532 hold buffers (4.1%) | release-1.2 |
| Top cells | about 16,000 (estimate) | 39,341 synthesized, 49,144 placed, of which 1,799 hold buffers (3.7%) | release-1.2 (the top of release 1.1) |
| Power on the workload | none given | 201.4 mW: each bank 23.89 mW, the top's own cells 10.28 mW (estimate) | release-1.2 |
| In-flight store depth | 16 planned, 8 to 32 accepted | 9 | bench `test=workload` |
| Coverage, lines and branches | 90% each | bank 99.39%, 97.77%; top 99.66%, 98.59% | release-1.2 |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | top 27 of 30, 20 of 20; bank 29 of 30, 18 of 20 | release-1.2 |
| Outline | about 2:1, long east-west, at most 91,000 um2 | 405.4 x 222.8 um (1.82:1), 90,310 um2 | `make check-outline-hub` |
| Scan chains | every flop but the synchronizers' first stages | 4 chains of 11,262, 11,262, 11,251 and 688 flops, banks included, the top's flops in order of clock branch, all shift | `make eco-scan-shift`, release-1.2 |
| Control outputs after reset | never unknown | known at both levels | `make eco-netlist-x`, release-1.2 |

## Status

The design is signed off at release 1.2. `make signoff` from a fresh clone of
commit `02541a6` with an empty build folder rebuilt release 1.1 from committed
files, checked it against the digests of release 1.1, applied the ECO and,
with the sign-off command's release bars, gave SIGNOFF PASS on the ECO bank
(`signoff/bank-eco.toml`) and on the top with the ECO banks
(`signoff/hub-eco.toml`), the frozen check of each included; every measurement
of the project passed (run release-1.2, 2,879 s). `make eco-handoff` in that
clone wrote the hand-off views.

Closed:

- INJECT reaches every bit: INJECT_BIT places a single or double bitmap error
  on any of the 64 bits of the stored word, and a tag error on any of the 23
  bits of the installed way's field. The bench checks every injected word bit
  by bit against the reference model, on the RTL and on the ECO bank's final
  netlist, and the correction of every data, broadcast and check bit is now
  exercised (run `test=latency,inject_any`).
- The ECO added 670 cells to the bank and moved none (run eco-1): every
  changed path meets the flow's margins, the register files' 58 ps of extra
  hold at their write-data pins included, and the top was not laid out again.
- Hold buffers are 4.1% of the bank's placed cells (532 of 12,874) and 3.7% of
  the top's (1,799 of 49,144).
- The outline is 405.4 x 222.8 um (1.82:1, 90,310 um2), within the
  specification's die area, and CI checks it (`make check-outline-hub`).
- The register files' clocks and the register groups that hold most cycles
  are gated (54 clock gates in each bank, 247 in the top). A bank draws 23.89 mW
  on the workload.
- The top's drop is 1.7683% on VDD and 1.4457% on VSS from the modeled bumps,
  with M8 landing on the banks' M5 pins every 8 um, and the bank's own drop
  0.45% at most at the landing points of both rows (run release-1.2).
- Flat timing of the top with its eight ECO banks, at SS and FF with each
  level's extracted parasitics, passes every register path, port, bus segment
  and budget, and insertion and skew at both corners. With the lockup latches
  left out, register and port paths keep +30.2 ps of setup.
- A fresh clone with an empty build folder rebuilds release 1.1 byte for byte
  (14 digests), applies the ECO and signs both levels off with one command.
- The protocol models pass, the message model with the restart and its
  generations (`make model`).

Open:

- The top's global route leaves 2 M2 edges a track short beside the spine's
  straps among the stations of columns 0 and 1, against none. Six layouts of
  the 2:1 outline gave 1 to 8 (run hub-route-5) and the eight of run
  hold-fix-1 0 to 5; the flow allows 4 (`HUB_OVERFLOW_LIMIT`), and the
  detailed router clears them with no violation. The row stands in
  `signoff/pending`. Release 1.2 keeps this top.
- Flat skew at SS is 87.8 ps of the 100 ps allowed (84.9 ps in release 1.1),
  since each bank's clock passes a hold cell that stands its registers later
  than the top's, and the ECO's new registers slowed two core clock leaves of
  each bank by about 6 ps.
- Three mutants of the top survive the bench and one is set aside (the launch
  data of bank 4), each argued unobservable at the ports in
  `doc/verification.rst`. The draw catches 27 of 30; the correction mutant
  that survived release 1.1 is now caught by `test=latency,inject_any`.
- The ECO's setup margin in the bank fell from +33.1 ps to +30.4 ps, on a
  bitmap register file's write data, which now passes the error gate.
- The bank's two scan chains are one per clock (2,521 flops on `core_clk`, 73
  on `ring_clk`), so they can't be balanced within a few flops. The ECO's new
  flops joined the chain of their own clock.
- The limits add 3 mW to each register file's own Liberty power, so each counts
  about 3.77 mW on the workload where the specification takes 3 mW for an SRAM
  macro. Power and drop are therefore pessimistic estimates.
- The register files keep 58 ps of extra hold in the bank's repair after the
  tree and at their changed write-data pins in the ECO, although their inputs
  lost at most 9 ps to the routed wires, because a check into them that the
  flow's margin alone met once failed at sign-off.

## Release 1.2

Release 1.2 is commit `02541a6`, which run release-1.2 rebuilt from an empty
build folder and signed off. It adds the bank register INJECT_BIT at bank
address 0x07 (read and write, default 0), whose bits 5:0 give the position of
the bit that INJECT flips: bit `N` of the stored bitmap word for a single
error, bits `N` and `N + 1` (mod 64) for a double error, and position `N` of
the installed way's tag field (0 the parity bit, 1 to 22 the tag bits, above 22
the parity bit). With INJECT_BIT at 0 the bank behaves as in release 1.1, and
every run of the release 1.1 bench passes on the patched RTL. The
specification, register map and interface document describe it.

The change is a functional ECO on the release 1.1 layouts, so the frozen
design's RTL, bench, constraints and flow stay as they were and make still
rebuilds release 1.1:

- `eco/rtl.patch` and `eco/bench.patch` change a copy of the sources in
  `build/eco/src` (`make eco-src`). The new module `bank_inject` flips the
  chosen bits behind the ECC encoder and the tag parity.
- `make eco-start` rebuilds release 1.1 and checks 14 of its databases,
  netlists, parasitics, views and chain lists against the digests in
  `eco/start.sha256`.
- `eco/netlist_diff.py` derives the change list from the patched RTL's
  synthesis, and `eco/bank_eco.tcl` lays it out on the routed bank: one XOR
  gate before each of the 348 write-data pins of the register files, 18 new
  registers on existing clock leaves and in their clock's scan chain, no start
  cell moved, incremental routing, and repair of the changed paths only (run
  eco-1).
- The top is carried forward: its DEF is read over the ECO bank's abstract and
  written back, and its GDS merged with the ECO bank's GDS.
- `signoff/bank-eco.toml` and `signoff/hub-eco.toml` include the same locked
  limits and add a `[frozen]` table against the start.

The frozen check of the bank counts 670 cells added (579 from the change list,
91 by the repair), 41 removed, 0 resized, 0 moved and 1,473 nets rerouted,
against a written estimate of about 600 cells and a goal of at most 1,200. The
top's frozen check keeps its netlist, placement, clock tree, base layers, pins,
pin order, outline and every metal and via layer (24 of 24 items).

| Figure | Bank, 1.1 | Bank, 1.2 | Top, 1.1 | Top, 1.2 |
| --- | --- | --- | --- | --- |
| Placed cells | 12,245 | 12,874 | 49,144 | 49,144 |
| Hold buffers | 447 (3.7%) | 532 (4.1%) | 1,799 (3.7%) | 1,799 (3.7%) |
| Standard-cell area | 1,880.1 um2 | 1,965.9 um2 | 8,324.9 um2 | 8,324.9 um2 |
| Setup at SS (estimate) | +33.1 ps | +30.4 ps | 0.0 ps (latches borrow) | 0.0 ps (latches borrow) |
| Hold at FF | +9.4 ps | +9.4 ps | +9.7 ps | +9.7 ps |
| Flat setup without the latches | | | +79.8 ps | +30.2 ps |
| Flat skew, SS | | | 84.9 ps | 87.8 ps |
| Leakage, TT | 0.797 mW | 0.798 mW | 0.115 mW | 0.115 mW |
| Power on the workload, TT (estimate) | 23.85 mW | 23.89 mW | 10.28 mW own, 201.0 mW in all | 10.28 mW own, 201.4 mW in all |

To build it, `make signoff` runs the start, the ECO and both ECO sign-offs
with the measurements, and `make eco-handoff` writes the hand-off views of
release 1.2. `make signoff-start` still signs release 1.1 off. Run records:
`runs/eco-1.rst` (the ECO's layouts) and `runs/release-1.2.rst` (the release
run). What is still open is listed under Status.

## Release 1.1

Release 1.1 is commit `bf13451`, which run release-1.1 rebuilt from an empty
build folder and signed off. It changes no logic: the RTL, the testbench and
the constraints are those of release 1.0. It changes the scan order, the
repair's cells and margins, the banks' clock cells and the ECO round:

- Once the tree is built, each chain's own flops are stitched again in order
  of clock gate, then leaf, then the stitch's order. The chains keep their
  flops, lengths, lockup latches and banks, and cross between branches only at
  a group's end.
- The hold cells HB1xp67 to HB4xp67 serve the repair after the tree.
- The extra hold asked of the register files holds for the bank's repair
  after the tree alone, and the response stations' 48 ps of hold uncertainty,
  which also reached their scan inputs, is gone. The top's repair after the
  tree derates the banks' early delays by 0.81 instead.
- A hold cell (HB4xp67) stands before each bank's clock pin in place of a
  BUFx2, so the response stations meet hold without buffers of their own.
- The ECO round repairs hold to a margin of its own (5 ps in the top, 6 ps in
  the bank), renames its hold buffers `eco_hold<N>` and mends slew against
  288 ps, and the bank leaves out the repair on the global routes.
- `make measure-hub` counts the hold buffers of each level and gives setup
  with the lockup latches left out, at each level and flat.

The derivation of the margins is in `doc/flow.rst` (Hold repair).

| Figure | Bank, 1.0 | Bank, 1.1 | Top, 1.0 | Top, 1.1 |
| --- | --- | --- | --- | --- |
| Hold buffers | 2,343 (16.4%) | 447 (3.7%) | 21,438 (31.6%) | 1,799 (3.7%) |
| Placed cells | 14,312 | 12,245 | 67,831 | 49,144 |
| Standard-cell area | 2,036.2 um2 | 1,880.1 um2 | 9,664.1 um2 | 8,324.9 um2 |
| Leakage, TT | 0.800 mW | 0.797 mW | 0.108 mW | 0.115 mW |
| Power on the workload, TT (estimate) | 23.89 mW | 23.85 mW | 10.47 mW own, 201.6 mW in all | 10.28 mW own, 201.0 mW in all |

`runs/release-1.1.rst` gives the time, verdicts and excerpts of the run and
the other figures before and after.

## Release 1.0

Release 1.0 is commit `7e357c0`, which run release-1 signed off on a build
folder that was already up to date (layouts hub-route-8 and bank-signoff-4,
`runs/release-1.rst`).

## Hand-off

`make eco-handoff` writes what chip integration takes of release 1.2 into
`build/handoff/`, from the ECO bank and the carried-forward top (`make
handoff` brings release 1.1's layouts up to date and writes theirs). `build/handoff/bank/` holds
the bank's GDS, its abstract (`bank.lef`), its final netlist with scan
(`bank.v`), a Liberty model and SPEF for each of SS, TT and FF (`bank_ss.lib`,
`bank_ss.spef` and so on), and the constraints of the functional and shift
modes (`bank.func.sdc`, `bank.shift.sdc`). `build/handoff/hub/` holds the same
views of the top at SS and FF, with the eight banks merged into `hub.gds` and
instantiated in `hub.v`. The netlists leave out fill, tap and decap cells. The
register file is an empty cell in both GDS files because the kit has no layout
for it. The kit has one set of extraction rules, so the SPEF files of one level
carry the same parasitics at every corner. `build/handoff/MANIFEST.txt` lists
each file with its size and SHA-256, and the target fails when a file is
missing, empty or cut short. The integration notes say which view serves which
step.

## RTL freeze

The RTL was frozen at commit `892e3ad`, whose reset synchronizer change was the
last one that a report called for (the sign-off crossing search). After that
point an RTL change needs a reason from a report, a review or a failing test.
Changes since the freeze:

| Change | Reason |
| --- | --- |
| Clock gates on the register files' read and write clocks, the bank's set state, stage registers and counters, and the top's ingress buffers, tracker bitmaps, order queues, fill slots, in-flight write stage, capture, station, steering and egress registers (54 gates in each bank, 247 in the top) | The top's static drop failed (3.57% against 2%, run hub-signoff-2). The power report of that run put 91% of a bank's 59.7 mW in the register files, whose clocks ran every cycle, and 57% and 27% of the top's own 23.5 mW in registers and the clock tree, most of which held their value; the design had 8 gates for 34,000 flops |

The outline that the placed bank gives at 52% utilization, with the register
files in two columns:

| Item | Width | Height | Area |
| --- | --- | --- | --- |
| Bank | 71.442 um | 104.220 um | 7,445.7 um2 |
| Top (die) | 405.432 um | 222.750 um | 90,310 um2 |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, mutation and coverage checks on
both levels and on the release 1.2 bank with its patched bench, the flow through placement of the bank with its checks and the
equivalence proof, and the sign-off command's early checks of the constraints
of both levels and both ECO levels. It closes with a count of passed and failed steps. Other targets:

| Command | What it does |
| --- | --- |
| `make bench` | every testbench run of `tests/cases/runs.txt` on the RTL (`tb/run_bench.sh`) |
| `make model` | the two protocol models (outside CI) |
| `make place-bank`, `make place-hub` | synthesis, floorplan and placement of each level |
| `make views-bank` | the bank's clock tree, routing, ECO round, GDS and timing views |
| `make final-hub` | the top's scan, clock trees, routing, ECO round and GDS |
| `make feed-points` | the supply feed points of both levels for sign-off |
| `make scan-shift`, `make netlist-x` | scan shift and unknowns after reset on the final netlists |
| `make measure-hub`, `make segment-table` | flat timing of both levels, the bus segments and the measured targets |
| `make signoff` | release 1.2: release 1.1 rebuilt to GDS and checked against its digests, the ECO applied, both ECO levels signed off, and the measurements (48 minutes from an empty build folder, run release-1.2) |
| `make signoff-start` | release 1.1: every level to GDS, then sign-off and the measurements (48 minutes, run release-1.1) |
| `make eco-bench` | every run of the release 1.2 bench on the patched RTL, in `build/eco/src` |
| `make eco-start`, `make eco-bank-layout`, `make eco-hub-forward` | the start checked against release 1.1, the ECO's change list and layout of the bank, and the top carried forward |
| `make equiv-bank-eco` | the ECO bank's final netlist proved equal to the patched RTL |
| `make eco-measure`, `make eco-scan-shift`, `make eco-netlist-x` | the measurements and netlist simulations on the release 1.2 layouts |
| `make eco-handoff` | the hand-off views of release 1.2 (`make handoff` gives those of release 1.1) |
| `make hold-split`, `make hold-margin` | one level's hold buffers by stage and endpoint, and its hold at FF after the tree against the routed wires |

`build/` holds every result. Each stage is redone only when the content of its
inputs changes.

## Tools

The project needs the sign-off command `signoff`, which judges every level, and the
tools that `tools/README.rst` names for synthesis, placement and routing,
simulation and equivalence. It also uses OpenROAD-flow-scripts with its ASAP7
platform, Verilator, OpenROAD for the pictures, Tcl with tcllib, Rumur for
the protocol models, and Python 3 and patch for the release 1.2 ECO.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog of the bank (`rtl/bank`), the top (`rtl/hub`) and the shared wrappers (`rtl/common`), as frozen at release 1.1 |
| `eco/` | the release 1.2 ECO: RTL and bench patches, the change list script, the layout stage, the start's digests and the make include |
| `models/` | the register file's simulation model |
| `tb/` | reference model, testbench and netlist simulations |
| `tests/` | test inputs that the project writes, in `tests/cases/` (the testbench's run list). Inputs taken from elsewhere belong in `tests/fixtures/`, which holds none yet. |
| `model/` | protocol models |
| `constraints/` | timing constraints of both levels, by mode |
| `flow/` | flow settings and layout scripts |
| `tools/` | tool names, options and the synthesis script |
| `scripts/` | the project's own checks, measurements and generators |
| `designs/` | design descriptions for the sign-off command, generated by `scripts/make_designs.tcl` and, for the ECO levels, `eco/make_designs.py` |
| `signoff/` | sign-off configuration, the specification's limits, the generated feed points and the pending list |
| `doc/` | specification, interface, register map, budgets, bus plan, review, verification, flow |
| `runs/` | run table, run records and pictures |
