# TLB invalidation hub

The hub filters TLB invalidations for a die of 48 cores and 8 system MMUs. For each
translation context (VMID and ASID) it records which agents have reported a fill,
and it sends each invalidation only to those agents, as a multicast bitmap on the
mesh port that the request came in on. A sync completes once every agent that its
port targeted before it has acknowledged. The design is built in ASAP7 at 1.1 GHz
as eight copies of one hardened bank partition (`bank`, six 128 x 64 register files
each) under a top level (`hub`).

![Routed top level](runs/hub_layout.png)

The routed top from run hub-route-6, without its M8 and M9 supply straps: the west
logic strip with the mesh ports on the west edge, the eight bank partitions in
two rows, and the spine between the rows where the bus stations stand. The
routed bank alone, with its register files in two columns, is in
`runs/bank_layout.png`.

## Targets and results

The layout figures come from commit `2502da3`, the bench figures from every
commit since `3da0300`. Each layout row names its run, and `runs/runs.csv`
gives the commit of each run. Figures on paths through the register files rest
on their typical-only timing view and are estimates; so are power and drop,
which add 3 mW to each register file's own figure.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Latency, nearest bank (0) | at most 13 cycles | 11 | bench `test=latency` |
| Latency, farthest bank (7) | at most 13, same as nearest | 11 | bench `test=latency` |
| Fills per cycle, contexts spread over banks | 4 | 4.000 | bench `test=workload` |
| Invalidations per cycle | 1 | 1.000 | bench `test=workload` |
| Bank setup at SS, 5% OCV, 27 ps uncertainty | 0 or better | +40.0 ps (estimate) | sign-off, bank-signoff-4 |
| Bank hold at FF | 0 or better | +11.9 ps | sign-off, bank-signoff-4 |
| Top setup at SS and hold at FF, extracted | 0 or better | met at every corner and mode; setup 0 ps where the lockup latches borrow, register paths met; hold +13.2 ps in the flow's final report | sign-off, hub-signoff-3 |
| Flat setup and hold, top and eight banks | 0 or better | setup met (register paths +57.5 ps, the lockup latches borrow), hold +29.0 ps at SS and +0.5 ps at FF | `make measure-hub`, hub-signoff-3 |
| Flat clock insertion, every flop and register file | at most 595 ps | 571.9 ps at SS, 364.9 ps at FF | `make measure-hub`, hub-signoff-3 |
| Flat clock skew | at most 100 ps | 103.3 ps at SS (missed), 68.6 ps at FF | `make measure-hub`, hub-signoff-3 |
| Bus segments, worst setup at SS and hold at FF | 0 or better | +164.1 ps setup (bank 3, response into the strip), +21.1 ps hold | `doc/bus_plan.rst` |
| Static IR drop | bank 1%, top 2%, 3% in sum | bank 0.44% VDD, 0.41% VSS (0.44% and 0.42% at the south row's landing points); top 2.0034% VDD (missed, 14.0 mV at bank 3), VSS within 2% | bank-signoff-4, hub-signoff-3 |
| Bank utilization | 52% | 53.0% | `make measure-hub` |
| Channels between partitions | at most 12 um | 10 um between columns, 12 um spine | `make measure-hub` |
| SLVT share | at most 25% of cells | 2.38% of 181,681 cells, both levels | `make measure-hub` |
| Bank cells | about 22,000 (estimate) | 10,646 synthesized, 14,312 placed | bank-signoff-4 |
| Top cells | about 16,000 (estimate) | 39,349 synthesized, 67,193 placed, of which 20,948 hold buffers | hub-route-6 |
| Power on the workload | none given | about 202 mW: each bank 23.9 mW, the top's own cells 10.5 mW (estimate) | bank-signoff-4, hub-signoff-3 |
| In-flight store depth | 16 planned, 8 to 32 accepted | 9 | bench `test=workload` |
| Coverage, lines and branches | 90% each | bank 98.11%, 97.08%; top 99.31%, 98.36% | bank-signoff-4, hub-signoff-4 |
| Outline | about 2:1, long east-west, at most 91,000 um2 | 405.4 x 222.8 um (1.82:1), 90,310 um2 | `make check-outline-hub` |
| Scan chains | every flop but the synchronizers' first stages | 4 chains of 11,235, 11,235, 11,233 and 616 flops, banks included, all shift | `make scan-shift` |
| Control outputs after reset | never unknown | known at both levels | `make netlist-x` |

## Status

Both levels are routed to GDS by `make` from the sources, and each has had a
whole run of the sign-off command on the 2:1 floorplan. The bank signs off
(run bank-signoff-4). The top passes every check of function, equivalence, crossings, timing at every corner and mode, electrical limits, routing, LVS and design rules that its last two runs finished (runs hub-signoff-3 and hub-signoff-4), but misses its static drop by 0.0034% and its mutation score by one mutant, so the design is not signed off.

Closed:

- The outline is 405.4 x 222.8 um (1.82:1, 90,310 um2), within the
  specification's die area; the bank stands its register files in two columns
  and is 71.4 x 104.2 um. CI checks the outline (`make check-outline-hub`).
- The register files' clocks and the register groups that hold most cycles
  are gated: 54 clock gates in each bank, 12 of them on the register files, and
  247 in the top. A bank draws
  23.9 mW on the workload instead of 59.7 mW, and the top's own cells 10.5 mW
  instead of 23.5 mW.
- The bank's drop is 0.44% at the top's landing points of both rows.
- Flat timing of the top with its eight banks, at SS and FF with each level's
  extracted parasitics, passes every register path, port, bus segment and
  budget, and the insertion at both corners (run hub-signoff-3); the flat hold
  miss at FF on a ring input is gone.
- Bank 7's ring outputs hold the bank's ring budget, derived again at 5.5 ns.
- The design-rule deck finds no marker of rule M4.W.3 (run hub-signoff-4). The
  old markers lay on via pads where a bank strap crossed a register file's
  edge, which the two-column floorplan no longer has; `make
  check-macro-markers` places any such marker on a register file's pins.
- The protocol models pass, the message model now with the restart and its
  generations (`make model`).
- Every bench run passes on the RTL and on both levels' netlists; a new run
  writes and reads every ring register of every node. Coverage, equivalence,
  scan shift and the four-state run pass, and the bank's mutants.
- `make handoff` writes the hand-off views of both levels.

Open, each with its figure and reason in `signoff/pending` or below:

- The top drops 2.0034% on VDD against 2% (run hub-signoff-3). The limits add
  3 mW to each register file's own Liberty power, so each counts 3.77 mW where
  the specification takes 3 mW; at 3 mW the drop would be about 1.6%
  (estimate). About half the drop lies on the banks' M5 pins as the solver
  models a block (`make ir-split`, run hub-ir-split-1).
- The top's mutants: 25 of 30 caught against 85% (run hub-signoff-4).
- Flat skew at SS is 103.3 ps against 100 ps. A buffer before each bank's
  clock pin gave 82.5 ps, but the step named its cells like their nets and
  left them unrouted, and was taken out (runs hub-route-7, hub-signoff-4).
- No run has yet given the top a whole sign-off that finished on the layout of
  record: run hub-signoff-3 was stopped before its design-rule deck and
  mutants, and run hub-signoff-4 ran on the clock buffer layout.
- The top's global route leaves 1 to 4 M2 edges a track short beside the
  spine's straps, and the flow allows 4 (`HUB_OVERFLOW_LIMIT`); the detailed
  router clears them (run hub-route-5).
- The top holds 20,948 hold buffers, most of them on scan hops between
  registers whose clocks come apart at FF behind the clock gates (run
  hub-route-5).
- `make signoff` has not been run from a clean checkout on this floorplan.

## Hand-off

`make handoff` brings the routed layouts of both levels up to date and writes
what chip integration takes into `build/handoff/`. `build/handoff/bank/` holds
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
both levels, the flow through placement of the bank with its checks and the
equivalence proof, and the sign-off command's early checks of both levels'
constraints. It closes with a count of passed and failed steps. Other targets:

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
| `make signoff` | every level to GDS, then sign-off and all of the above (about two hours) |

`build/` holds every result. Each stage is redone only when the content of its
inputs changes.

## Tools

The project needs the sign-off command `signoff`, which judges every level, and the
tools that `tools/README.rst` names for synthesis, placement and routing,
simulation and equivalence. It also uses OpenROAD-flow-scripts with its ASAP7
platform, Verilator, OpenROAD for the pictures, Tcl with tcllib, and Rumur for
the protocol models.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | Verilog of the bank (`rtl/bank`), the top (`rtl/hub`) and the shared wrappers (`rtl/common`) |
| `models/` | the register file's simulation model |
| `tb/` | reference model, testbench and netlist simulations |
| `tests/` | test inputs that the project writes, in `tests/cases/` (the testbench's run list). Inputs taken from elsewhere belong in `tests/fixtures/`, which holds none yet. |
| `model/` | protocol models |
| `constraints/` | timing constraints of both levels, by mode |
| `flow/` | flow settings and layout scripts |
| `tools/` | tool names, options and the synthesis script |
| `scripts/` | the project's own checks, measurements and generators |
| `designs/` | design descriptions for the sign-off command, generated by `scripts/make_designs.tcl` |
| `signoff/` | sign-off configuration, the specification's limits, the generated feed points and the pending list |
| `doc/` | specification, interface, register map, budgets, bus plan, review, verification, flow |
| `runs/` | run table, run records and pictures |
