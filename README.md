# TLB invalidation hub

The hub filters TLB invalidations for a die of 48 cores and 8 system MMUs. For each
translation context (VMID and ASID) it records which agents have reported a fill,
and it sends each invalidation only to those agents, as a multicast bitmap on the
mesh port that the request came in on. A sync completes once every agent that its
port targeted before it has acknowledged. The design is built in ASAP7 at 1.1 GHz
as eight copies of one hardened bank partition (`bank`, six 128 x 64 register files
each) under a top level (`hub`).

![Routed top level](runs/hub_layout.png)

The routed top from run hub-route-4, without its M8 and M9 supply straps: the west logic strip with the mesh ports on
the west edge, the eight bank partitions in two rows, and the spine between the
rows where the bus stations stand. The routed bank alone is in
`runs/bank_layout.png`.

## Targets and results

The figures come from commit `e3e1dde`, except the bench figures, which are those
of every commit since `3da0300`. Each layout row names its run, and `runs/runs.csv`
gives the commit of each run. Figures on paths through the register files rest on
their typical-only timing view and are estimates; so are power and drop, which
take 3 mW for each register file.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Latency, nearest bank (0) | at most 13 cycles | 11 | bench `test=latency` |
| Latency, farthest bank (7) | at most 13, same as nearest | 11 | bench `test=latency` |
| Fills per cycle, contexts spread over banks | 4 | 4.000 | bench `test=workload` |
| Invalidations per cycle | 1 | 1.000 | bench `test=workload` |
| Bank setup at SS, 5% OCV, 27 ps uncertainty | 0 or better | +48.0 ps (estimate) | sign-off, bank-signoff-2 |
| Bank hold at FF | 0 or better | +10.2 ps | sign-off, bank-signoff-2 |
| Top setup at SS and hold at FF, extracted | 0 or better | met at every corner and mode; setup 0 ps where the lockup latches borrow, register paths +78.5 ps in the flow's final report; hold +9.6 ps | sign-off, hub-signoff-2 |
| Flat setup and hold, top and eight banks | 0 or better | setup met (register paths, the lockup latches borrow), hold +26.7 ps at SS; hold -7.3 ps at FF on a ring input port | `make measure-hub`, hub-signoff-2 |
| Flat clock insertion and skew, every flop and register file | at most 595 ps, 100 ps | 443.4 ps, 58.6 ps | `make measure-hub`, hub-signoff-2 |
| Bus segments, worst setup at SS and hold at FF | 0 or better | +87.1 ps (bank 7, request from the strip), +18.4 ps hold | `doc/bus_plan.rst` |
| Static IR drop | bank 1%, top 2% | bank 0.88% at the top's landing points; top 3.57% (VDD) and 3.31% (VSS) from the modeled bumps, at the banks; the top's own cells 2.04% | bank-signoff-2, hub-signoff-2 |
| Bank utilization | 52% | 51.96% | bank-signoff-2 |
| Channels between partitions | at most 12 um | 10 um between columns, 12 um spine | `make measure-hub` |
| SLVT share | at most 25% of cells | 1.04% of 172,509 cells, both levels | `make measure-hub` |
| Bank cells | about 22,000 (estimate) | 10,476 synthesized, 12,959 placed | bank-signoff-2 |
| Top cells | about 16,000 (estimate) | 40,037 synthesized | hub-signoff-2 |
| Power on the workload | none given | 501 mW, each bank 59.7 mW (estimate) | hub-signoff-2 |
| In-flight store depth | 16 planned, 8 to 32 accepted | 9 | bench `test=workload` |
| Coverage, lines and branches | 90% each | 99.65%, 98.76% | sign-off coverage check |
| Outline | about 2:1, long east-west | 532.4 x 170.9 um (3.1:1) | hub-route-4 |
| Scan chains | every flop but the synchronizers' first stages | 4 chains of 11,235, 11,235, 11,233 and 616 flops, banks included, all shift | `make scan-shift` |
| Control outputs after reset | never unknown | known at both levels | `make netlist-x` |

## Status

Both levels are routed to GDS by `make` from the sources, and each has had a
whole run of the sign-off command. The bank signs off (run bank-signoff-2). The
top passes every check of function, equivalence, crossings, timing at every
corner and mode, electrical limits, routing and LVS (run hub-signoff-2), but it
misses its static drop from the modeled bumps, and the design-rule deck marks the M4 supply bars of the kit's register file abstract, so the design is not
signed off.

Closed:

- The interface, the design specification, the register map and the review table,
  with every review case settled in the specification and covered by a run.
- The two protocol models pass (`make model`).
- All twelve bench runs pass on the RTL in Verilator and in the four-state
  simulator, and on the netlists of both levels in the sign-off command.
- Coverage of lines and branches passes at both levels and runs in CI.
- The bank signs off whole, with its drop fed at the top's landing points (0.88%).
- The top meets setup at SS and hold at FF and SS in both modes, and flat timing
  of the top with its eight banks meets every register-to-register path, with
  insertion and skew under their limits and every bus segment positive.
- The banks' scan chains are joined to the top's; every chain shifts in the
  simulator, and no control output is unknown after reset.
- The RTL is frozen (see below).

Open, each with its figure and reason in `signoff/pending`:

- The top drops 3.57% on VDD and 3.31% on VSS at its banks, against 2%, fed at
  bumps modeled every 40 um. Each bank draws 59.7 mW, about 8 W per mm2, and the
  M8 and M9 straps are already at the layers' widest metal.
- The design-rule deck finds 34 markers of rule M4.W.3 on the M4 supply bars of
  the kit's register file, which it draws from the kit's abstract since that
  macro has no layout. This row is marked as a fault of the command
  (`tool:`), since no shape of the design is involved.
- Flat hold at FF misses by 7.3 ps on a ring input port, which the top's own run
  passes; the flat run counts port delays from a mean clock over both levels.
- Bank 7's ring outputs see more than the bank's 4 ns budget outside it in flat
  timing, because they reach the top's ring port without a register.
- The outline is 3.1:1 rather than about 2:1: the bank's row of six register files
  sets its width at 52% utilization (see the design specification, section
  Floorplan).
- Both levels are far from their cell estimates, in opposite directions; the
  design specification gives the counts per unit.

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
| `make bench` | every testbench run on the RTL (`tb/run_bench.sh`) |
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
| `tb/` | reference model, testbench and its runs, netlist simulations |
| `model/` | protocol models |
| `constraints/` | timing constraints of both levels, by mode |
| `flow/` | flow settings and layout scripts |
| `tools/` | tool names, options and the synthesis script |
| `scripts/` | the project's own checks, measurements and generators |
| `designs/` | design descriptions for the sign-off command, generated by `scripts/make_designs.tcl` |
| `signoff/` | sign-off configuration, the specification's limits, the generated feed points and the pending list |
| `doc/` | specification, interface, register map, budgets, bus plan, review, verification, flow |
| `runs/` | run table, run records and pictures |
