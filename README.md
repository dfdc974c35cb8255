# TLB invalidation hub

The hub filters TLB invalidations for a die of 48 cores and 8 system MMUs. For each
translation context (VMID and ASID) it records which agents have reported a fill,
and it sends each invalidation only to those agents, as a multicast bitmap on the
mesh port that the request came in on. A sync completes once every agent that its
port targeted before it has acknowledged. The design is built in ASAP7 at 1.1 GHz
as eight copies of one hardened bank partition (`bank`, six 128 x 64 register files
each) under a top level (`hub`). Release 1.4 adds a second speed grade at 1.2 GHz,
built from the same RTL into the same slot, with the same floorplan, outlines, pins
and cycle counts (`GRADE=1200`, see the layout flow document, section Speed
grades).

![Routed top level](runs/hub_layout.png)

The routed top of the 1.1 GHz grade (layout hub-route-17a, the same in releases
1.3 and 1.4), without its M8 and M9 supply straps: the west logic strip with the
mesh ports on the west edge, the eight bank partitions in two rows, and the spine
between the rows where the bus stations stand. The routed bank, with its register
files in two columns, is in `runs/bank_layout.png`, and the 1.2 GHz grade's
layouts in `runs/hub_layout-1200.png` and `runs/bank_layout-1200.png`.

## Targets and results

The figures come from commit `d88fe4a`, which run release-1.4 rebuilt in both
grades from an empty build folder. The 1.1 GHz grade's layouts are those of
release 1.3 (bank fold-1d, top hub-route-17a), byte for byte, and the 1.2 GHz
grade's are speed-1 (bank) and speed-2a (top). The specification's targets are
the same at both grades but the period. Each row names its run, and
`runs/runs.csv` gives the commit of each run. Figures on paths through the
register files rest on their typical-only timing view and are estimates; so are
power and drop, which add 3 mW to each register file's own figure.

| Target | Specification | 1.1 GHz grade (909 ps) | 1.2 GHz grade (833 ps) | Run |
| --- | --- | --- | --- | --- |
| Latency, nearest bank (0) | at most 13 cycles | 11 | 11 | bench `test=latency` |
| Latency, farthest bank (7) | at most 13, same as nearest | 11 | 11 | bench `test=latency` |
| Fills per cycle, contexts spread over banks | 4 | 4.000 | 4.000 | bench `test=workload` |
| Invalidations per cycle | 1 | 1.000 | 1.000 | bench `test=workload` |
| Bank setup at SS, 5% OCV, 27 ps uncertainty | 0 or better | +25.1 ps on the request bus from its port; +28.2 ps on the write data (estimate) | +27.2 ps; +21.9 ps on the write data (estimate) | release-1.4; `make path-classes` |
| Bank hold at FF | 0 or better | +9.8 ps | +7.6 ps | release-1.4 |
| Top setup and hold, every corner and mode, extracted | 0 or better | setup 0.0 ps where the lockup latches borrow, +80.5 ps with the latches left out (`make measure-setup`); hold +9.5 ps | setup 0.0 ps, +89.9 ps without the latches; hold +8.9 ps | release-1.4 |
| Flat setup and hold, top and eight banks | 0 or better | setup 0.0 ps where the lockup latches borrow, +32.0 ps with the latches left out; hold +27.9 ps at SS and +2.2 ps at FF | setup 0.0 ps, +29.0 ps without the latches; hold +26.6 ps at SS and +6.1 ps at FF | `make measure-hub`, release-1.4 |
| Flat clock insertion, every flop and register file | at most 595 ps | 546.4 ps at SS, 347.8 ps at FF | 573.2 ps at SS, 355.7 ps at FF | `make measure-hub`, release-1.4 |
| Flat clock skew | at most 100 ps | 82.0 ps at SS, 55.9 ps at FF | 91.5 ps at SS, 57.4 ps at FF | `make measure-hub`, release-1.4 |
| Bus segments, worst setup at SS and hold at FF | 0 or better | +155.1 ps setup, +9.6 ps hold | +147.1 ps setup, +15.4 ps hold | `doc/bus_plan.rst`, release-1.4 |
| Static IR drop | bank 1%, top 2%, 3% in sum | bank 0.379% VDD, 0.528% VSS (0.382% and 0.530% at the south row's landing points); top 1.7711% VDD, 1.5591% VSS | bank 0.638% VDD, 0.557% VSS (0.636% and 0.558% at the south row's); top 1.7926% VDD, 1.4656% VSS | release-1.4; the south rows alone (`-D row=-south --only ir`) in release-1.3 and speed-1 |
| Bank utilization | 52% | 51.3% | 51.6% | `make measure-hub`, release-1.4 |
| Channels between partitions | at most 12 um | 10 um between columns, 12 um spine | the same | `make measure-hub`, release-1.4 |
| SLVT share | at most 25% of cells | 2.77% of 148,871 cells, both levels | 3.43% of 148,861 | `make measure-hub`, release-1.4 |
| Bank cells | about 22,000 (estimate) | 10,879 synthesized, 12,395 placed, of which 394 hold buffers (3.2%) | 11,129 synthesized, 12,584 placed, 378 hold buffers (3.0%) | release-1.4 |
| Top cells | about 16,000 (estimate) | 39,341 synthesized, 49,711 placed, of which 2,195 hold buffers (4.4%) | 39,136 synthesized, 48,189 placed, 1,492 hold buffers (3.1%) | release-1.4 |
| Power on the workload | none given | 201.7 mW: each bank 23.88 mW (estimate) | 204.8 mW: each bank 24.21 mW (estimate) | release-1.4 |
| In-flight store depth | 16 planned, 8 to 32 accepted | 9 | 9 | bench `test=workload` |
| Coverage, lines and branches | 90% each | bank 99.39%, 97.77%; top 99.66%, 98.59% | not judged: the run `errors` stops at its watchdog (open) | release-1.4 |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | top 27 of 30, 20 of 20; bank 29 of 30, 18 of 20 | not judged, as coverage (open) | release-1.3, release-1.4; draws at seeds 1 to 4 in `doc/verification.rst` |
| Bench runs | every run passes | 12 of 12 | 11 of 12: `errors` stops at its watchdog of 60,000 cycles (open) | release-1.4 |
| Outline | about 2:1, long east-west, at most 91,000 um2 | 405.4 x 222.8 um (1.82:1), 90,310 um2 | the same | `make check-outline-hub` |
| Scan chains | every flop but the synchronizers' first stages | 4 chains of 11,259, 11,259, 11,257 and 688 flops, banks included, the top's flops in order of clock branch, all shift | the same chains, all shift | `make scan-shift`, release-1.4 |
| Control outputs after reset | never unknown | known at both levels | known at both levels | `make netlist-x`, release-1.4 |
| Global route overflow at the top | none | 1 M2 edge, cleared by the detailed router (open) | 1 M2 edge (open) | release-1.4, runs hub-route-17 and speed-2 |

## Releases

Each release is rebuilt by `make signoff` on a fresh clone of its commit, with
an empty build folder.

| Release | Commit | What it changed | Run record |
| --- | --- | --- | --- |
| 1.0 | `7e357c0` | first release of both levels | `runs/release-1.rst` |
| 1.1 | `bf13451` | scan order by clock branch, hold cells for the repair, a hold cell before each bank's clock pin, new repair margins: hold buffers from 32% and 16% to under 4% | `runs/release-1.1.rst` |
| 1.2 | `02541a6` | the bank register INJECT_BIT, as a functional ECO on release 1.1's layouts (`make signoff` there rebuilds 1.1, checks it against its digests and applies the ECO) | `runs/release-1.2.rst` |
| 1.3 | `ef319d2` | INJECT_BIT and its tests folded into the RTL and the bench; stronger tests against the mutant draws at four seeds; both levels laid out again from the RTL with the bank outline held and the top's clock tree on SLVT buffers; the ECO scripts kept as a stage of their own (`make functional-eco`) | `runs/release-1.3.rst` |
| 1.4 | `d88fe4a` | the 1.2 GHz grade (`GRADE=1200`) beside the 1.1 GHz grade, whose layouts and hand-off are those of 1.3; the grade's period and bank budget reach every step of the flow and sign-off; the 1.2 GHz top keeps its buffers out of the station rows | `runs/release-1.4.rst` |

## Status

Release 1.4 (commit `d88fe4a`, run release-1.4) signs off the 1.1 GHz grade
and not the 1.2 GHz grade. `make signoff` from a fresh clone with an empty
build folder laid both levels out from the RTL and gave SIGNOFF PASS with the
sign-off command's release bars on the bank (`signoff/bank.toml`) and the top
(`signoff/hub.toml`); every measurement passed (2,619 s). Its layouts and
hand-off views are those of release 1.3, byte for byte but for the dates in
the GDS files. `make signoff GRADE=1200` in a second fresh clone gave SIGNOFF
FAIL on `signoff/bank-1200.toml` and `signoff/hub-1200.toml`, on the bench
run `errors` alone and the checks that need every run; every other check and
every measurement passed (2,264 s). `make handoff` passed in both clones.

Closed:

- One make variable, `GRADE`, selects the grade and its build folder
  (`build/grade-1200/` for 1.2 GHz), and sets the core period and the bank's
  bus and reset budget (833 ps and 620 ps at 1.2 GHz) for synthesis, layout,
  the ECO round, the views and hand-off constraints, the design descriptions
  and the sign-off modes. Both constraint files read them in every mode and
  stop without them. The bank's budgets for 1.2 GHz are derived in
  `doc/budgets.rst`.
- Every path class meets 833 ps with the release's flow settings (run
  speed-1): bank write data +21.9 ps, the read to stage 6 +110.2 ps (+164.9 ps
  at 909 ps, so no change inside the stage was needed), flat without the
  latches +29.0 ps. No RTL changed.
- At 1.2 GHz the top's tree stage moves signal buffers out of the station
  rows, which brings the top's overflow from 4 M2 edges to 1, as at 1.1 GHz
  (run speed-2). The 1.1 GHz layouts do not change.
- Hold buffers are 3.0% and 3.1% of the placed cells at 1.2 GHz, within the
  grade's budgets of 450 (bank) and 1,900 (top); at 1.1 GHz 3.2% and 4.4%,
  within 450 and 2,400 (`make measure-hold`).
- Insertion (573.2 ps) and skew (91.5 ps) at 1.2 GHz stay under 595 ps and
  100 ps, and the top's drop (1.7926%) under its 2.0% share.
- CI runs the sign-off command's early checks on both levels of both grades.

Open:

- Release 1.5 is not built yet. Since release 1.4 the RTL changed: the
  held-word assertion of the clock-domain handshake found two copy-back
  crossing faults (the top's first STATUS copy after a core reset, and the
  bank's copy-back after a core reset, run `race,flush` at 833 ps), both
  fixed. The bench has per-test watchdogs in core or ring cycles, hung runs,
  and the tests `copies` and `status`; all 12 runs pass at 909 and 833 ps on
  the RTL, and the hub's bench check of the sign-off command passes at
  1.1 GHz (43 s in all, over its 40 s note while a layout ran beside it).
  Both grades were laid out again with the fixes (routed with no violation),
  but neither grade has been signed off from one commit with empty build
  folders, the mutant draws at seeds 1 to 4 were not rerun, and the bank
  bench's limits are not derived from measured lengths.
- The top's global route leaves 2 gcell edges a track short at 1.1 GHz and 6
  at 1.2 GHz, against none (release 1.5's layouts; 1 in each grade at release
  1.4). The cause is the spine's M2 over columns 0 and 1, which is used to
  capacity, and the station rows' scan flops, which hold most of the M2 tracks
  of their gcells (runs hub-route-17 and speed-2). The flow allows 6
  (`HUB_OVERFLOW_LIMIT`, 4 until release 1.5), the detailed router clears the
  edges with no violation, and the row stands in `signoff/pending`.
- At a release only the design's own bench counts, and by that count the
  bank's draw at seed 1 catches 25 of 30; the bank bench lifts it to 26.
  Survivors that no port shows are argued in `doc/verification.rst`, which
  also lists one kind that a port shows but no test can expect, since the
  documents leave it free: the order between ports of the in-flight store's
  reads. The time the ring copies take to follow the core and the STATUS bits
  that clear a few cycles sooner are now checked by the tests `copies` and
  `status`; the draws were not run again with them.
- The flat hold at FF of the 1.1 GHz grade is +2.2 ps, on the top's ring
  input into its ring node.
- The bank's two scan chains are one per clock (2,521 flops on `core_clk`, 73
  on `ring_clk`), so they can't be balanced within a few flops.
- The limits add 3 mW to each register file's own Liberty power, so each counts
  about 3.77 mW on the workload where the specification takes 3 mW for an SRAM
  macro. Power and drop are therefore pessimistic estimates.
- The register files keep 58 ps of extra hold in the bank's repair after the
  tree, although their inputs lost at most 9 ps to the routed wires, because a
  check into them that the flow's margin alone met once failed at sign-off.
- The functional-ECO configurations (`signoff/bank-eco.toml`,
  `signoff/hub-eco.toml`) serve the 1.1 GHz grade only.

## Release 1.4

Release 1.4 builds the block in two speed grades from one commit. The 1.2 GHz
grade keeps the RTL, the bench, the cycle counts (latency 11 at the nearest
and farthest bank), the floorplan, the outlines, the pins and their order, and
every limit but the period. Its levels are `bank-1200` and `hub-1200`.

| Figure | Bank, 1.1 GHz | Bank, 1.2 GHz | Top, 1.1 GHz | Top, 1.2 GHz |
| --- | --- | --- | --- | --- |
| Placed cells | 12,395 | 12,584 | 49,711 | 48,189 |
| Hold buffers | 394 (3.2%) | 378 (3.0%) | 2,195 (4.4%) | 1,492 (3.1%) |
| Standard-cell area | 1,913.8 um2 | 1,936.3 um2 | 8,380.4 um2 | 8,279.7 um2 |
| Setup at SS (estimate) | +25.1 ps | +27.2 ps | 0.0 ps (latches borrow), flat +32.0 ps without them | 0.0 ps, flat +29.0 ps |
| Hold at FF | +9.8 ps | +7.6 ps | +9.5 ps, flat +2.2 ps | +8.9 ps, flat +6.1 ps |
| Flat insertion and skew at SS | | | 546.4 ps, 82.0 ps | 573.2 ps, 91.5 ps |
| Power on the workload, TT (estimate) | 23.88 mW | 24.21 mW | 201.7 mW in all | 204.8 mW in all |
| Static IR drop, worst rail | 0.528% | 0.638% | 1.7711% | 1.7926% |
| Wire length | 97,214 um | 96,747 um | 675,939 um | 668,617 um |
| Global route overflow | 0 | 0 | 1 | 1 |

`runs/release-1.4.rst` gives the time, verdicts, the path classes of both
grades and excerpts of the release runs, and `runs/speed-1.rst` and
`runs/speed-2.rst` the grade's first layouts and its overflow. Earlier
releases are described in their own run records and in the README of their
commits.

## Hand-off

`make handoff` writes what chip integration takes into `build/handoff/`, and
`make handoff GRADE=1200` the 1.2 GHz grade's views into
`build/grade-1200/handoff/`. The two grades share their abstracts, and the
integration notes say what else differs.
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
Changes since the freeze (release 1.4's 1.2 GHz grade changed no RTL):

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
of both levels in both grades (the 1.2 GHz bank placed, its top synthesized).
It closes with a count of passed and failed steps (13 steps, 985 s on a clean
clone with an empty home folder, beside a release run). Every target takes `GRADE=1200` for the
1.2 GHz grade. Other targets:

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
| `make signoff` | every level from the RTL to GDS, sign-off of the bank and the top, and the measurements (44 minutes from an empty build folder at 1.1 GHz, 38 at 1.2 GHz, run release-1.4) |
| `make handoff` | the hand-off views of both levels |
| `make equiv-bank`, `make equiv-hub` | the placed bank and the synthesized top proved equal to their RTL |
| `make equiv-synth-bank OTHER_BANK_SYNTH=FILE` | the bank's synthesis proved equal to another synthesis of it |
| `make functional-eco ECO_PATCH=FILE` | an RTL patch laid out as an ECO on the routed bank (section Functional ECOs) |
| `make hold-split`, `make hold-margin` | one level's hold buffers by stage and endpoint, and its hold at FF after the tree against the routed wires |
| `make path-classes` | the worst setup path of each path class of both levels and the flat design |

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
