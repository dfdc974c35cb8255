# TLB invalidation hub

The hub filters TLB invalidations for a die of 48 cores and 8 system MMUs. For each
translation context (VMID and ASID) it records which agents have reported a fill,
and it sends each invalidation only to those agents, as a multicast bitmap on the
mesh port that the request came in on. A sync completes once every agent that its
port targeted before it has acknowledged. The design is built in ASAP7 at 1.1 GHz
as eight copies of one hardened bank partition (`bank`, six 128 x 64 register files
each) under a top level (`hub`). Release 1.3 lays both levels out again from an RTL
that holds the bank register INJECT_BIT, which places an injected error on any bit
of a bitmap word or a tag.

![Routed top level](runs/hub_layout.png)

The routed top of release 1.3 (layout hub-route-17a), without its M8 and M9
supply straps: the west logic strip with the mesh ports on the west edge, the
eight bank partitions in two rows, and the spine between the rows where the bus
stations stand. The routed bank, with its register files in two columns, is in
`runs/bank_layout.png`.

## Targets and results

The layout figures come from commit `ef319d2`, which run release-1.3 rebuilt
from an empty build folder and signed off (bank layout fold-1d, top layout
hub-route-17a), the bench figures from the same commit. Each row names its
run, and `runs/runs.csv` gives the commit of each run. Figures on paths
through the register files rest on their typical-only timing view and are
estimates; so are power and drop, which add 3 mW to each register file's own
figure.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Latency, nearest bank (0) | at most 13 cycles | 11 | bench `test=latency` |
| Latency, farthest bank (7) | at most 13, same as nearest | 11 | bench `test=latency` |
| Fills per cycle, contexts spread over banks | 4 | 4.000 | bench `test=workload` |
| Invalidations per cycle | 1 | 1.000 | bench `test=workload` |
| Bank setup at SS, 5% OCV, 27 ps uncertainty | 0 or better | +25.1 ps on the request bus from its port; +32.5 ps on the bitmap write data (estimate) | release-1.3 |
| Bank hold at FF | 0 or better | +9.8 ps | release-1.3 |
| Top setup and hold, every corner and mode, extracted | 0 or better | setup 0.0 ps where the lockup latches borrow, +80.5 ps on register and port paths with the latches left out (`make measure-setup`); hold +9.5 ps | release-1.3 |
| Flat setup and hold, top and eight banks | 0 or better | setup 0.0 ps where the lockup latches borrow, +32.0 ps with the latches left out, largest borrow 70.2 ps of the 421.6 ps allowed; hold +27.9 ps at SS and +2.2 ps at FF | `make measure-hub`, release-1.3 |
| Flat clock insertion, every flop and register file | at most 595 ps | 546.4 ps at SS, 347.8 ps at FF | `make measure-hub`, release-1.3 |
| Flat clock skew | at most 100 ps | 82.0 ps at SS, 55.9 ps at FF | `make measure-hub`, release-1.3 |
| Bus segments, worst setup at SS and hold at FF | 0 or better | +155.1 ps setup, +9.6 ps hold | `doc/bus_plan.rst`, release-1.3 |
| Static IR drop | bank 1%, top 2%, 3% in sum | bank 0.379% VDD, 0.528% VSS (0.382% and 0.530% at the south row's landing points); top 1.7711% VDD (12.4 mV at the clock root), 1.5591% VSS | release-1.3, the bank's south row alone (`-D row=-south --only ir` on the same layout) |
| Bank utilization | 52% | 51.3% | `make measure-hub`, release-1.3 |
| Channels between partitions | at most 12 um | 10 um between columns, 12 um spine | `make measure-hub`, release-1.3 |
| SLVT share | at most 25% of cells | 2.77% of 148,871 cells, both levels | `make measure-hub`, release-1.3 |
| Bank cells | about 22,000 (estimate) | 10,879 synthesized, 12,395 placed, of which 394 hold buffers (3.2%) | release-1.3 |
| Top cells | about 16,000 (estimate) | 39,341 synthesized, 49,711 placed, of which 2,195 hold buffers (4.4%) | release-1.3 |
| Power on the workload | none given | 201.7 mW: each bank 23.88 mW (estimate) | release-1.3 |
| In-flight store depth | 16 planned, 8 to 32 accepted | 9 | bench `test=workload` |
| Coverage, lines and branches | 90% each | bank 99.39%, 97.77%; top 99.66%, 98.59% | release-1.3 |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | top 27 of 30, 20 of 20; bank 29 of 30, 18 of 20 | release-1.3; draws at seeds 1 to 4 in `doc/verification.rst` |
| Outline | about 2:1, long east-west, at most 91,000 um2 | 405.4 x 222.8 um (1.82:1), 90,310 um2 | `make check-outline-hub` |
| Scan chains | every flop but the synchronizers' first stages | 4 chains of 11,259, 11,259, 11,257 and 688 flops, banks included, the top's flops in order of clock branch, all shift | `make scan-shift`, release-1.3 |
| Control outputs after reset | never unknown | known at both levels | `make netlist-x`, release-1.3 |
| Global route overflow at the top | none | 1 M2 edge, cleared by the detailed router (open) | release-1.3, run hub-route-17 |

## Releases

Each release is rebuilt by `make signoff` on a fresh clone of its commit, with
an empty build folder.

| Release | Commit | What it changed | Run record |
| --- | --- | --- | --- |
| 1.0 | `7e357c0` | first release of both levels | `runs/release-1.rst` |
| 1.1 | `bf13451` | scan order by clock branch, hold cells for the repair, a hold cell before each bank's clock pin, new repair margins: hold buffers from 32% and 16% to under 4% | `runs/release-1.1.rst` |
| 1.2 | `02541a6` | the bank register INJECT_BIT, as a functional ECO on release 1.1's layouts (`make signoff` there rebuilds 1.1, checks it against its digests and applies the ECO) | `runs/release-1.2.rst` |
| 1.3 | `ef319d2` | INJECT_BIT and its tests folded into the RTL and the bench; stronger tests against the mutant draws at four seeds; both levels laid out again from the RTL with the bank outline held and the top's clock tree on SLVT buffers; the ECO scripts kept as a stage of their own (`make functional-eco`) | `runs/release-1.3.rst` |

## Status

The design is signed off at release 1.3. `make signoff` from a fresh clone of
commit `ef319d2` with an empty build folder laid both levels out from the RTL
and, with the sign-off command's release bars, gave SIGNOFF PASS on the bank
(`signoff/bank.toml`) and on the top (`signoff/hub.toml`); every measurement of
the project passed (run release-1.3, 2,617 s). `make handoff` in that clone
wrote the hand-off views.

Closed:

- The RTL and the bench hold INJECT_BIT. The bank's synthesis of the RTL equals
  release 1.2's synthesis of the patched copy, byte for byte, and the
  equivalence checker proves the two equal (`make equiv-synth-bank`). The top's
  RTL is that of release 1.1. Every run of release 1.2's bench passes
  unchanged.
- Both levels are laid out again from the RTL by the flow, in the outlines and
  with the pins and pin order of release 1.1 (the bank's outline is now held,
  run fold-1). The top's clock tree is on SLVT buffers again, so flat skew is
  82.0 ps at SS (87.8 ps in release 1.2) and insertion 546.4 ps.
- The bank's bitmap write data now goes through synthesis with the error gate:
  +32.5 ps at SS, against +33.1 ps in release 1.1 and +30.4 ps in release 1.2
  (estimates). The bank's worst path is now the request bus from its port,
  +25.1 ps.
- The bench has five more tests (aliases, replacement, flush, ports, poison),
  and `inject_any` takes every bank through all 64 positions, in twelve runs
  of 17.8 s. A bench of the bank alone checks every field of its response
  port. All eight mutant draws at seeds 1 to 4 pass both bars (bank 26, 27,
  30, 29 of 30; top 27, 29, 26, 26 of 30), and each survivor is argued or
  listed in `doc/verification.rst`. Coverage is 99.4% and 97.8% at the bank,
  99.7% and 98.6% at the top.
- The functional-ECO scripts are the block's ECO stage (`make
  functional-eco`), tried once on the release's bank (run eco-stage-1).
- Hold buffers are 3.2% of the bank's placed cells (394 of 12,395) and 4.4% of
  the top's (2,195 of 49,711).
- Static drop: the bank 0.53% at most at the landing points of both rows, the
  top 1.7711% on VDD and 1.5591% on VSS.
- Scan chains shift at both levels (`make scan-shift`), and no control output
  is unknown after reset (`make netlist-x`).

Open:

- The top's global route leaves 1 M2 edge a track short, against none. The
  cause is the spine's M2 over columns 0 and 1, which is used to capacity, and
  the station rows' scan flops, which hold most of the M2 tracks of their
  gcells; the straps take M4, not M2. Fifteen layouts (run hub-route-17)
  moved the straps, lifted the repeaters out of the station rows and moved
  the stations, and gave 0 to 7 edges; the two zeros did not hold when the
  banks' clock buffers stayed under their pins. The flow allows 4
  (`HUB_OVERFLOW_LIMIT`), the detailed router clears the edge with no
  violation, and the row stands in `signoff/pending`.
- At a release only the design's own bench counts, and by that count the
  bank's draw at seed 1 catches 25 of 30; the bank bench lifts it to 26.
  Survivors that no port shows are argued in `doc/verification.rst`, which
  also lists four kinds that a port shows but no test can expect, since the
  documents leave them free: the time the bank's ring copies take to follow
  the core, two STATUS bits that clear a few cycles sooner, and the order
  between ports of the in-flight store's reads.
- The flat hold at FF is +2.2 ps, on the top's ring input into its ring node.
- The bank's two scan chains are one per clock (2,521 flops on `core_clk`, 73
  on `ring_clk`), so they can't be balanced within a few flops.
- The limits add 3 mW to each register file's own Liberty power, so each counts
  about 3.77 mW on the workload where the specification takes 3 mW for an SRAM
  macro. Power and drop are therefore pessimistic estimates.
- The register files keep 58 ps of extra hold in the bank's repair after the
  tree, although their inputs lost at most 9 ps to the routed wires, because a
  check into them that the flow's margin alone met once failed at sign-off.

## Release 1.3

Release 1.3 holds release 1.2's change in the RTL and the bench and lays both
levels out again from them with the flow. The bank register INJECT_BIT (address
0x07) places an injected error on any of the 64 bits of a stored bitmap word or
any of the 23 bits of a tag field; the register map and the specification
describe it. Besides the fold, the release changes:

- The bank's outline is held at release 1.1's 71.442 x 104.220 um, so the
  top's floorplan, pins and pin order are unchanged (run fold-1).
- The top's clock tree names its SLVT buffers, since the tree builder had
  taken the LVT family for the new bank views and put the top's registers
  73 ps later (run fold-1).
- Five new tests and a bench of the bank alone (section Status).
- The ECO scripts are a stage of their own (section Functional ECOs), and
  release 1.2's patches and digests are gone.

| Figure | Bank, 1.2 | Bank, 1.3 | Top, 1.2 | Top, 1.3 |
| --- | --- | --- | --- | --- |
| Placed cells | 12,874 | 12,395 | 49,144 | 49,711 |
| Hold buffers | 532 (4.1%) | 394 (3.2%) | 1,799 (3.7%) | 2,195 (4.4%) |
| Standard-cell area | 1,965.9 um2 | 1,913.8 um2 | 8,324.9 um2 | 8,380.4 um2 |
| Setup at SS (estimate) | +30.4 ps | +25.1 ps (write data +32.5 ps) | 0.0 ps (latches borrow), flat +30.2 ps without them | 0.0 ps, flat +32.0 ps |
| Hold at FF | +9.4 ps | +9.8 ps | +9.7 ps, flat +9.1 ps | +9.5 ps, flat +2.2 ps |
| Flat insertion and skew at SS | | | 561.4 ps, 87.8 ps | 546.4 ps, 82.0 ps |
| Power on the workload, TT (estimate) | 23.89 mW | 23.88 mW | 201.4 mW in all | 201.7 mW in all |
| Wire length | 110,183 um | 97,214 um | 664,153 um | 675,939 um |
| Global route overflow | 0 | 0 | 2 | 1 |

`runs/release-1.3.rst` gives the time, verdicts and excerpts of the release
run. Earlier releases are described in their own run records and in the
README of their commits.

## Hand-off

`make handoff` writes what chip integration takes into `build/handoff/`.
`build/handoff/bank/` holds the bank's GDS, its abstract (`bank.lef`), its final
netlist with scan (`bank.v`), a Liberty model and SPEF for each of SS, TT and FF
(`bank_ss.lib`, `bank_ss.spef` and so on), and the constraints of the
functional and shift modes (`bank.func.sdc`, `bank.shift.sdc`).
`build/handoff/hub/` holds the same views of the top at SS and FF, with the
eight banks merged into `hub.gds` and instantiated in `hub.v`. The netlists
leave out fill, tap and decap cells. The register file is an empty cell in
both GDS files because the kit has no layout for it. The kit has one set of
extraction rules, so the SPEF files of one level carry the same parasitics at
every corner. `build/handoff/MANIFEST.txt` lists each file with its size and
SHA-256, and the target fails when a file is missing, empty or cut short. The
integration notes say which view serves which step.

## Functional ECOs

A later change that must keep the released layouts is made as a functional
ECO: `make functional-eco ECO_PATCH=FILE` applies an RTL patch (and
`ECO_BENCH_PATCH` a bench patch) to a copy of the sources, lays the change out
on the current release's routed bank with no placed cell moved, carries the
top forward and writes the hand-off views into `build/eco/handoff`.
`signoff/bank-eco.toml` and `signoff/hub-eco.toml` sign such an ECO off against
the release with their `[frozen]` tables. `doc/flow.rst` (Functional ECO)
describes the stage, and `runs/eco-stage-1.rst` records a trial of it. It does
not run in `make signoff`.

## RTL freeze

The RTL was frozen at commit `892e3ad`, whose reset synchronizer change was the
last one that a report called for (the sign-off crossing search). After that
point an RTL change needs a reason from a report, a review or a failing test.
Changes since the freeze:

| Change | Reason |
| --- | --- |
| Clock gates on the register files' read and write clocks, the bank's set state, stage registers and counters, and the top's ingress buffers, tracker bitmaps, order queues, fill slots, in-flight write stage, capture, station, steering and egress registers (54 gates in each bank, 247 in the top) | The top's static drop failed (3.57% against 2%, run hub-signoff-2). The power report of that run put 91% of a bank's 59.7 mW in the register files, whose clocks ran every cycle, and 57% and 27% of the top's own 23.5 mW in registers and the clock tree, most of which held their value; the design had 8 gates for 34,000 flops |
| The bank register INJECT_BIT at address 0x07 and the module `bank_inject`, which flip the chosen bit of a tag or bitmap word as it is written | INJECT reached only bitmap bits 0 and 1 and the tag's parity bit, so the correction of the other bits went untested, and a mutant of the correction of data bit 27 survived release 1.1's bench. Release 1.2 added the register as a functional ECO with this RTL as a patch, and release 1.3 holds it in the RTL |

The outline that the placed bank gave at 52% utilization at release 1.1, with
the register files in two columns, and which chip integration holds:

| Item | Width | Height | Area |
| --- | --- | --- | --- |
| Bank | 71.442 um | 104.220 um | 7,445.7 um2 |
| Top (die) | 405.432 um | 222.750 um | 90,310 um2 |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, mutation and coverage checks on
both levels, the flow through placement of the bank with its checks and the
equivalence proof, and the sign-off command's early checks of the constraints
of both levels. It closes with a count of passed and failed steps. Other targets:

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
| `make signoff` | every level from the RTL to GDS, sign-off of the bank and the top, and the measurements (44 minutes from an empty build folder, run release-1.3) |
| `make handoff` | the hand-off views of both levels |
| `make equiv-bank`, `make equiv-hub` | the placed bank and the synthesized top proved equal to their RTL |
| `make equiv-synth-bank OTHER_BANK_SYNTH=FILE` | the bank's synthesis proved equal to another synthesis of it |
| `make functional-eco ECO_PATCH=FILE` | an RTL patch laid out as an ECO on the routed bank (section Functional ECOs) |
| `make hold-split`, `make hold-margin` | one level's hold buffers by stage and endpoint, and its hold at FF after the tree against the routed wires |

`build/` holds every result. Each stage is redone only when the content of its
inputs changes.

## Tools

The project needs the sign-off command `signoff`, which judges every level, and the
tools that `tools/README.rst` names for synthesis, placement and routing,
simulation and equivalence. It also uses OpenROAD-flow-scripts with its ASAP7
platform, Verilator, OpenROAD for the pictures, Tcl with tcllib, Rumur for
the protocol models, and Python 3 and patch for the ECO stage.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog of the bank (`rtl/bank`), the top (`rtl/hub`) and the shared wrappers (`rtl/common`) |
| `eco/` | the functional ECO stage: the change list script, the layout of the change, the carried-forward top and the make include |
| `models/` | the register file's simulation model |
| `tb/` | reference model, testbench and netlist simulations |
| `tests/` | test inputs that the project writes, in `tests/cases/` (the testbench's run list). Inputs taken from elsewhere belong in `tests/fixtures/`, which holds none yet. |
| `model/` | protocol models |
| `constraints/` | timing constraints of both levels, by mode |
| `flow/` | flow settings and layout scripts |
| `tools/` | tool names, options and the synthesis script |
| `scripts/` | the project's own checks, measurements and generators |
| `designs/` | design descriptions for the sign-off command, generated by `scripts/make_designs.tcl` (those of an ECO are generated into `build/eco`) |
| `signoff/` | sign-off configuration, the specification's limits, the generated feed points and the pending list |
| `doc/` | specification, interface, register map, budgets, bus plan, review, verification, flow |
| `runs/` | run table, run records and pictures |
