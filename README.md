# TLB invalidation hub

The hub filters TLB invalidations for a die of 48 cores and 8 system MMUs. For each
translation context (VMID and ASID) it records which agents have reported a fill,
and it sends each invalidation only to those agents, as a multicast bitmap on the
mesh port that the request came in on. A sync completes once every agent that its
port targeted before it has acknowledged. The design is built in ASAP7 at 1.1 GHz
as eight copies of one hardened bank partition (`bank`, six 128 x 64 register files
each) under a top level (`hub`). A second speed grade at 1.2 GHz is built from the
same RTL into the same slot, with the same floorplan, outlines, pins and cycle counts
(`GRADE=1200`, see the layout flow document, section Speed grades).

![Routed top level](runs/hub_layout.png)

The routed top of the 1.1 GHz grade (release 1.5), without its M8 and M9 supply
straps: the west logic strip with the mesh ports on the west edge, the eight bank
partitions in two rows, and the spine between the rows where the bus stations
stand. The routed bank, with its register files in two columns, is in
`runs/bank_layout.png`, and the 1.2 GHz grade's layouts in
`runs/hub_layout-1200.png` and `runs/bank_layout-1200.png`.

## Targets and results

The figures come from run release-1.5: `make signoff` of each grade with the
release bars, at commit `0dfed85` for the 1.1 GHz grade and `da69d56` for the
1.2 GHz grade, whose RTL, bench, constraints, flow and sign-off files are the
same, on layouts built from the RTL in an empty build folder
(`runs/release-1.5.rst`). The specification's targets are the same at both
grades but the period. Each row names its run, and `runs/runs.csv` gives the
commit of each run. Figures on paths through the register files rest on their
typical-only timing view and are estimates; so are power and drop, which add
3 mW to each register file's own figure.

| Target | Specification | 1.1 GHz grade (909 ps) | 1.2 GHz grade (833 ps) | Run |
| --- | --- | --- | --- | --- |
| Latency, nearest bank (0) | at most 13 cycles | 11 | 11 | bench `test=latency` |
| Latency, farthest bank (7) | at most 13, same as nearest | 11 | 11 | bench `test=latency` |
| Fills per cycle, contexts spread over banks | 4 | 4.000 | 4.000 | bench `test=workload` |
| Fills per cycle when every fill evicts a context with agents | 4, one per port | 0.622 on one port, 2.483 on four (open) | the same (open) | bench `test=eviction_rate` |
| Invalidations per cycle | 1 | 1.000 | 1.000 | bench `test=workload` |
| Bank setup at SS, 5% OCV, 27 ps uncertainty | 0 or better | +22.8 ps, on the write data into a register file (estimate) | +25.3 ps, on the write data into a register file (estimate) | release-1.5 |
| Bank hold at FF | 0 or better | +9.0 ps | +9.9 ps | release-1.5 |
| Top setup and hold, every corner and mode, extracted | 0 or better | setup 0.0 ps where the lockup latches borrow, +88.8 ps with the latches left out (`make measure-setup`); hold +9.4 ps | setup 0.0 ps, +62.6 ps without the latches; hold +6.2 ps | release-1.5 |
| Flat setup and hold, top and eight banks | 0 or better | setup 0.0 ps where the lockup latches borrow, +22.2 ps with the latches left out; hold +28.8 ps at SS and +3.7 ps at FF | setup 0.0 ps, +25.0 ps without the latches; hold +26.6 ps at SS and +4.6 ps at FF | `make measure-hub`, release-1.5 |
| Flat clock insertion, every flop and register file | at most 595 ps | 590.2 ps at SS, 365.9 ps at FF | 569.8 ps at SS, 354.9 ps at FF | `make measure-hub`, release-1.5 |
| Flat clock skew | at most 100 ps | 91.5 ps at SS, 54.4 ps at FF | 89.1 ps at SS, 47.4 ps at FF | `make measure-hub`, release-1.5 |
| Bus segments, worst setup at SS and hold at FF | 0 or better | +149.7 ps setup, +9.5 ps hold | +163.0 ps setup, +4.6 ps hold | `doc/bus_plan.rst`, release-1.5 |
| Static IR drop | bank 1%, top 2%, 3% in sum | bank 0.424% VDD, 0.404% VSS; top 1.7717% VDD, 1.4486% VSS | bank 0.471% VDD, 0.351% VSS; top 1.793% VDD, 1.466% VSS | release-1.5 |
| Bank utilization | 52% | 51.4% | 51.7% | `make measure-hub`, release-1.5 |
| Channels between partitions | at most 12 um | 10 um between columns, 12 um spine | the same | `make measure-hub`, release-1.5 |
| SLVT share | at most 25% of cells | 2.00% of 148,529 cells, both levels | 2.90% of 149,511 | `make measure-hub`, release-1.5 |
| Bank cells | about 22,000 (estimate) | 10,895 synthesized, 12,463 placed, of which 392 hold buffers (3.1%) | 11,035 synthesized, 12,515 placed, 336 hold buffers (2.7%) | release-1.5 |
| Top cells | about 16,000 (estimate) | 39,342 synthesized, 48,825 placed, of which 1,543 hold buffers (3.2%) | 39,307 synthesized, 49,391 placed, 2,261 hold buffers (4.6%, over the grade's budget of 1,900; open) | release-1.5 |
| Power on the workload | none given | 201.6 mW: each bank 23.93 mW (estimate) | 205.1 mW: each bank 24.22 mW (estimate) | release-1.5 |
| In-flight store depth | 16 planned, 8 to 32 accepted | 9 | 9 | bench `test=workload` |
| Coverage, lines and branches | 90% each | bank 99.40%, 97.77%; top 99.66%, 98.58% | bank 99.40%, 97.77%; top 99.66%, 98.58% | release-1.5 |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | top 29 of 30, 20 of 20; bank 29 of 30, 18 of 20 | top 29 of 30, 20 of 20; bank 29 of 30, 18 of 20 | release-1.5; both levels' draws at seeds 1 to 4 in `doc/verification.rst`, where the top's at seed 4 catches 25 of 30 (open) |
| Bench runs | every run passes | 12 of 12 | 12 of 12 | release-1.5 |
| Outline | about 2:1, long east-west, at most 91,000 um2 | 405.4 x 222.8 um (1.82:1), 90,310 um2 | the same | `make check-outline-hub` |
| Scan chains | every flop but the synchronizers' first stages | 4 chains of 11,264, 11,264, 11,263 and 696 flops, banks included, the top's flops in order of clock branch, all shift | the same chains, all shift | `make scan-shift`, release-1.5 |
| Control outputs after reset | never unknown | known at both levels | known at both levels | `make netlist-x`, release-1.5 |
| Global route overflow at the top | none | 4 M2 edges, cleared by the detailed router (open) | 4 M2 edges (open) | release-1.5 |

## Releases

Each release up to 1.4 was rebuilt by `make signoff` on a fresh clone of its
commit, with an empty build folder. Release 1.5 was built in the project's
checkout from an empty build folder, and its 1.1 GHz grade was then rebuilt
and signed off again from a fresh clone of commit 6567198, which holds the
same design (run release-1.5-clone); its 1.2 GHz grade was not.

| Release | Commit | What it changed | Run record |
| --- | --- | --- | --- |
| 1.0 | `7e357c0` | first release of both levels | `runs/release-1.rst` |
| 1.1 | `bf13451` | scan order by clock branch, hold cells for the repair, a hold cell before each bank's clock pin, new repair margins: hold buffers from 32% and 16% to under 4% | `runs/release-1.1.rst` |
| 1.2 | `02541a6` | the bank register INJECT_BIT, as a functional ECO on release 1.1's layouts (`make signoff` there rebuilds 1.1, checks it against its digests and applies the ECO) | `runs/release-1.2.rst` |
| 1.3 | `ef319d2` | INJECT_BIT and its tests folded into the RTL and the bench; stronger tests against the mutant draws at four seeds; both levels laid out again from the RTL with the bank outline held and the top's clock tree on SLVT buffers; the ECO scripts kept as a stage of their own (`make functional-eco`) | `runs/release-1.3.rst` |
| 1.4 | `d88fe4a` | the 1.2 GHz grade (`GRADE=1200`) beside the 1.1 GHz grade, whose layouts and hand-off are those of 1.3; the grade's period and bank budget reach every step of the flow and sign-off; the 1.2 GHz top keeps its buffers out of the station rows | `runs/release-1.4.rst` |
| 1.5 | `0dfed85` (1.1 GHz), `da69d56` (1.2 GHz) | the copy-back crossings of top and banks mended after a core reset; the restart generation kept through every reset; the ring write crossings of top and banks reset by the ring reset alone; per-test watchdogs and the tests that found these faults; both grades laid out again from the RTL | `runs/release-1.5.rst` |

## Status

Release 1.5 (run release-1.5) signs off both grades. `make signoff` with the
release bars gave SIGNOFF PASS on the bank and the top at 1.1 GHz
(`signoff/bank.toml`, `signoff/hub.toml`) and at 1.2 GHz
(`signoff/bank-1200.toml`, `signoff/hub-1200.toml`), and `make handoff`
passed in both grades. Every measurement of the project passed at 1.1 GHz. At
1.2 GHz all passed but one: the top holds 2,261 hold buffers against the
grade's own budget of 1,900, so `make signoff GRADE=1200` exits with an error;
they are 4.58% of its placed cells, under the 5% limit. The runs were made
in the project's checkout from an empty build folder, and the 1.1 GHz grade
passed again from a fresh clone (`runs/release-1.5.rst`).

Closed:

- Two core resets with a ring reset beside them, or under a held ring reset,
  no longer repeat the restart generation: it has no reset and advances by one
  at the end of every core reset, so an agent's old answer, acknowledgment and
  fill report are discarded after the new restart (test `generations`, routes
  A, B and C). Its value after power-on is arbitrary; the four-state netlist run
  starts it at 0x5a.
- A ring write made during a core reset no longer reaches the core after it,
  at the top or at a bank: both write crossings are reset by the ring reset
  alone (test `reset_writes`). A write whose frame passes its node after
  `core_rst_n` rises takes effect, and one more than three ring cycles before
  is lost (test `write_window`, by hand, at both periods).
- The copy-back crossings of the top and of each bank wait after a core reset
  until the ring side has settled; the held-word assertion passes in every run
  at 909 and 833 ps, and `copy_reset` drives core resets against every step of
  the banks' handshake.
- Every bench run passes at both grades, with watchdogs in core or ring cycles
  per test; coverage and mutants are judged at both grades.
- The documents state the interface rules that the design keeps (credits,
  reset exits, order across channels, the write window, STATUS bit 3, the
  settle count, the restart and `T[p]`).

Open:

- Fills that all evict a context with agents run at 0.622 per cycle on one
  port and 2.483 on four (bench `test=eviction_rate`), against the
  requirement's one per port and four in all. Each port's nine eviction
  entries are held from the fill's issue until the eviction leaves, and the
  evictions' epoch closes take bank cycles and hub syncs whose
  acknowledgments share the port's ingress channel (the interface document,
  section Latency and throughput). Fills that hit or take a free way reach
  4.000.
- The top's global route leaves 4 gcell edges a track short in each grade,
  against none, in the spine's M2 beside the station rows of columns 0 and 1.
  The flow allows 4 (`HUB_OVERFLOW_LIMIT`), the detailed router clears them
  with no violation, and the row stands in `signoff/pending`.
- Mutants that let a bank's copy-back launch before its ring side is reset
  (the copy-back's source valid stuck at 1, a shortened settle count) are
  caught only by the held-word assertion, which the mutation check leaves out;
  in a simulation without delays no port shows them. Bank draw seed 3 holds
  one such survivor. No test places a ring write in flight at the fall of a
  ring reset.
- The top's mutant draw at seed 4 catches 25 of 30, under the bar of 26 (run
  mut-hub-1.5). Four of its five survivors change nothing that a port shows,
  and the fifth, bank 7's ring reset synchronizer stuck released, differs only
  for a write still crossing when the ring reset falls. The draws at seeds 1
  to 3 catch 27, 29 and 26 of 30.
- The bank bench's limits are not derived from measured lengths.
- The bench's runs take 54 s in all in the sign-off's bench check, over the
  40 s that the command gives for its gate simulations and mutants.
- The 1.2 GHz top's ECO round adds 1,486 hold buffers (2,261 in all, 4.58%
  of the placed cells) against the grade's budget of 1,900; the 1.1 GHz top
  has 1,543 against 2,400. The grade's tree reaches the banks' clock pins
  about 33 ps earlier against their response stations, so 280 response bits
  of banks 2, 3, 6 and 7 stand just above the round's margin and take 839 of
  the buffers. A repair that pads only the ends under the margin failed
  sign-off's hold at 1.1 GHz by 3.5 ps, and one with a 15 ps margin took
  more buffers (run hold-trim-1).
- The flat insertion at SS is 590.2 ps at 1.1 GHz, 4.8 ps under its limit
  of 595 ps, and the flat hold at FF +3.7 ps, on the top's ring input into its
  ring node.
- The bank's two scan chains are one per clock (2,523 flops on `core_clk`, 74
  on `ring_clk`), so they can't be balanced within a few flops.
- The limits add 3 mW to each register file's own Liberty power, so each counts
  about 3.77 mW on the workload where the specification takes 3 mW for an SRAM
  macro. Power and drop are therefore pessimistic estimates.
- The register files keep 58 ps of extra hold in the bank's repair after the
  tree, although their inputs lost at most 9 ps to the routed wires, because a
  check into them that the flow's margin alone met once failed at sign-off.
- The functional-ECO configurations (`signoff/bank-eco.toml`,
  `signoff/hub-eco.toml`) serve the 1.1 GHz grade only.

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
describes the stage, and `runs/eco-stage-1.rst` records a trial of it, run at
commit `c59a250` on release 1.3's layouts. It does not run in `make signoff`
or in CI, and release 1.5's layouts do not need it; it was not run on them.

## RTL freeze

The RTL was frozen at commit `892e3ad`, whose reset synchronizer change was the
last one that a report called for (the sign-off crossing search). After that
point an RTL change needs a reason from a report, a review or a failing test.
Changes since the freeze (release 1.4's 1.2 GHz grade changed no RTL):

| Change | Reason |
| --- | --- |
| Clock gates on the register files' read and write clocks, the bank's set state, stage registers and counters, and the top's ingress buffers, tracker bitmaps, order queues, fill slots, in-flight write stage, capture, station, steering and egress registers (54 gates in each bank, 247 in the top) | The top's static drop failed (3.57% against 2%, run hub-signoff-2). The power report of that run put 91% of a bank's 59.7 mW in the register files, whose clocks ran every cycle, and 57% and 27% of the top's own 23.5 mW in registers and the clock tree, most of which held their value; the design had 8 gates for 34,000 flops |
| The bank register INJECT_BIT at address 0x07 and the module `bank_inject`, which flip the chosen bit of a tag or bitmap word as it is written | INJECT reached only bitmap bits 0 and 1 and the tag's parity bit, so the correction of the other bits went untested, and a mutant of the correction of data bit 27 survived release 1.1's bench. Release 1.2 added the register as a functional ECO with this RTL as a patch, and release 1.3 holds it in the RTL |
| The held-word assertion in `cdc_handshake`; the top's first STATUS copy after a core reset held until the core has settled; each bank's copy-back held for 32 core cycles after a core reset (release 1.5) | The assertion failed in the runs `core_reset` and `race,flush`: the core changed a held word while the ring side still captured the request in flight at the core reset |
| The restart generation without a reset, advanced at the end of every core reset; the top's and each bank's ring write crossings reset by the ring reset alone, the bank's through a ring-clock register (release 1.5) | The tests `generations` and `reset_writes` failed: with a ring reset beside or under two core resets, the second restart repeated the first one's generation, and a top-node write made during a core reset reached the core after it; `write_window` showed a bank dropping writes after the reset; the sign-off's slack and crossing checks failed on the bank's new synchronizer while it was fed from the bank's port |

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
It closes with a count of passed and failed steps (14 steps with the hung
runs). The top's function checks run beside the bank's and the flow steps,
with about half the cores each. CI took 946 s in a fresh clone with an empty
HOME on this machine's 15 cores, 886 s of them in the top's mutation check.
The top's whole sign-off
took 4,212 s in run release-1.5, its mutation check ending at 3,870 s. Every target takes `GRADE=1200` for the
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
| `make signoff` | every level from the RTL to GDS, sign-off of the bank and the top, and the measurements (the layouts of both grades take about 6 minutes from an empty build folder; the 1.1 GHz sign-off of both levels and the measurements took about 100 minutes in run release-1.5, beside other runs) |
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
