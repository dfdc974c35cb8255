# TLB invalidation hub

The hub filters TLB invalidations for a die of 48 cores and 8 system MMUs. For each
translation context (VMID and ASID) it records which agents have reported a fill,
and it sends each invalidation only to those agents, as a multicast bitmap on the
mesh port that the request came in on. A sync completes once every agent that its
port targeted before it has acknowledged. The design is built in ASAP7 at 1.1 GHz
as eight copies of one hardened bank partition (`bank`, six 128 x 64 register files
each) under a top level (`hub`).

![Routed top level](runs/hub_layout.png)

The routed top from run hub-route-2: the west logic strip with the mesh ports on
the west edge, the eight bank partitions in two rows, and the spine between the
rows where the bus stations stand. The routed bank alone is in
`runs/bank_layout.png`.

## Targets and results

The bench figures come from commit `3da0300`. Each layout row names its run, and
`runs/runs.csv` gives the commit of each run. Figures on paths through the
register files rest on their typical-only timing view and are estimates.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Latency, nearest bank (0) | at most 13 cycles | 11 | bench `test=latency` |
| Latency, farthest bank (7) | at most 13, same as nearest | 11 | bench `test=latency` |
| Fills per cycle, contexts spread over banks | 4 | 4.000 | bench `test=workload` |
| Invalidations per cycle | 1 | 1.000 | bench `test=workload` |
| Bank setup slack at SS, 5% OCV, 27 ps uncertainty | 0 or better | +41.5 ps (estimate) | sign-off, bank-route-2 |
| Bank hold slack at FF | 0 or better | +9.0 ps | sign-off, bank-route-2 |
| Top setup slack after placement at SS | no worse than about -45 ps | +0.3 ps (in-flight depth 9, routed bank views) | hub-route-2 |
| Top setup and hold after routing, extracted | 0 or better | -65.9 ps at SS, -4.6 ps at FF | hub-route-2 |
| Bank utilization | 52% | 51.4% placed, 52% routed | bank-route-2 |
| Bank cells | about 22,000 (estimate) | 10,476 synthesized, 12,694 placed | bank-route-2 |
| Top cells | about 16,000 (estimate) | 39,877 synthesized, 56,772 after the tree and repair | synthesis, hub-route-1 |
| In-flight store depth | 16 planned, 8 to 32 accepted | 9 | bench `test=workload` |
| SLVT share | at most 25% of cells | under 3% at synthesis | synthesis |
| Bank clock insertion and skew | within the flat 595 ps and 100 ps | 126 ps, 7.5 ps skew | sign-off, bank-route-2 |
| Flat clock insertion and skew | at most 595 ps, 100 ps | 328 to 397 ps, 69 ps spread (estimate, before routing) | hub-route-1 |
| Static IR drop | bank 1%, top 2% | bank 0.50% (fed over all its pins); top 191 mV worst in the flow's report | bank-signoff-1, hub-route-2 |
| Outline | about 2:1, long east-west | 537 x 171 um (3.1:1) | hub-place-2 |
| Top routing | no overflow, no violation | no overflow, no violation | hub-route-2 |

## Status

Both levels are specified, modelled, written, verified on the RTL and placed at
1.1 GHz. The bank is routed to GDS with its views and passes the sign-off command
(run bank-signoff-1). The top is routed clean to GDS, but misses setup and hold
after routing and its supply drop is far over its limit, so the design is not
signed off.

Closed:

- The interface, the design specification, the register map and the review table,
  with every review case settled in the specification and covered by a run.
- The two protocol models pass (`make model`).
- All twelve bench runs pass on the RTL in Verilator and in the four-state
  simulator, and on the synthesized top.
- The bank passes every check of the sign-off command that its layout allows,
  listed in `runs/bank-route-2.rst`.

Open, each with its reason in `signoff/pending`:

- The routed top misses setup by 65.9 ps at SS (bank 7's request station from the
  steering) and hold by 4.6 ps at FF; no ECO round has run on its routed database.
- The top's worst static drop is 191 mV, because the spine lost its own straps to
  free tracks for the buses.
- No whole sign-off run of the top, no flat timing across both levels and so no
  bus segment slacks from extracted wires have been made yet.
- The banks' scan chains are not yet joined to the top's chains, and no scan
  shift simulation has been run.
- The outline is 3.1:1 rather than about 2:1: the bank's row of six register files
  sets its width at 52% utilization (see the design specification, section
  Floorplan).
- Both levels are far from their cell estimates, in opposite directions; the
  design specification gives the counts per unit.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design and bench checks on both levels, the
flow through placement of the bank with its checks and the equivalence proof, and
the sign-off command's early checks of both levels' constraints. It closes with a
count of passed and failed steps. Other targets:

| Command | What it does |
| --- | --- |
| `make bench` | every testbench run on the RTL (`tb/run_bench.sh`) |
| `make model` | the two protocol models (outside CI) |
| `make place-bank`, `make place-hub` | synthesis, floorplan and placement of each level |
| `make route-bank views-bank` | the bank's clock tree, routing, ECO, GDS and timing views |
| `make cts-hub route-hub` | the top's scan, clock trees and routing |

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
| `tb/` | reference model, testbench and its runs |
| `model/` | protocol models |
| `constraints/` | timing constraints of both levels, by mode |
| `flow/` | flow settings and layout scripts |
| `tools/` | tool names, options and the synthesis script |
| `scripts/` | the project's own checks and generators |
| `designs/` | design descriptions for the sign-off command, generated by `scripts/make_designs.tcl` |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `doc/` | specification, interface, register map, budgets, bus plan, review, verification, flow |
| `runs/` | run table, run records and pictures |
