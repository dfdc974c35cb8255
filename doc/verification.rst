Verification
============

The hub is verified at the top level by a self-checking testbench that was written
from the interface document and the register map, not from the RTL. Two protocol
models, described in the protocol models document, checked the message protocol
and the bank pipeline before the RTL was written. The bank partition has no bench
of its own: it is tested where it stands, as the eight bank instances of the top.

Testbench
---------

The bench (``tb/hub_tb.sv``, top module ``hub_tb``, instance ``dut``) drives the
hub's four mesh ports through models of the mesh stops and of the 56 agents
(``tb/hub_mesh.sv``), and the register ring through a ring master. The mesh stop
models hold and return credits on every channel, and check that the hub returns
exactly its initial credits one per cycle after a reset and never sends without a
credit. The agent models follow the agent contract of the interface document:
they report fills, walk only after the fill acknowledgment, cancel or use once as
invalidations and evictions require, acknowledge syncs, answer restarts, and repeat
what a reset lost.

The reference model (``tb/hub_ref.sv``) keeps the context table of eight banks,
128 sets and four ways, with the pseudo-LRU state, valid and poisoned bits,
bitmaps and broadcast bits, the eviction shadow as far as the ports show it,
broadcast mode, the accumulated targets and the syncs. Every message that the hub
sends is checked against it and against its port's order. Where the interface
leaves an order free between ports, the model applies each request when its credit
returns and accepts both orders for requests of different ports at one bank within
two cycles of each other.

The strongest check is on ownership. When a requester's sync done arrives, no agent
may hold, or be able to install from a walk that it has already started, a
translation that an invalidation of the requester's port covered before that sync.
A copy of the bench whose agent 5 ignores invalidations was seen to fail this check
in the ``workload`` and ``random`` runs.

Runs
----

Each run is one line of ``tb/runs.txt``. ``sh tb/run_bench.sh`` (or ``make bench``)
builds the bench with Verilator and runs them all; together they take about 7 to
12 s.
Every run has a watchdog and ends with ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - sustained fills, each cycle from four ports to four distinct banks, and
       sustained invalidations; a stream of invalidations by ASID; gives the
       activity for power
   * - ``test=latency``
     - latency without contention at the nearest (0) and farthest (7) bank from
       ports 0 and 3; back-to-back fills to both from reset; fill acknowledgment
       latency
   * - ``test=syncs``
     - syncs with slow agents, syncs of one port completing in order, the
       acknowledgment class with the tracker full, in-flight store full, a port's
       order queue filled to 24 with INFLIGHT and TRACKER read back exactly
   * - ``test=evict``
     - evicting fills, epochs closed and cleared, hub syncs, shadow targets, an
       eviction during an unacknowledged fill with completions held back, and nine
       contexts in every set of every bank so that each pseudo-LRU victim walks
       through all four ways
   * - ``test=broadcast``
     - broadcast mode after reset, syncs in broadcast mode, leaving it through an
       invalidate-all, its sync and a ring write
   * - ``test=core_reset``
     - a core reset alone in mid-traffic, the restart and its generation, two resets
       in a row, messages held in the mesh across the reset, an access in the first
       cycle after the reset ends, CONTROL after the reset, ring copies of core
       state during a long core reset
   * - ``test=ring_reset``
     - a ring reset alone in mid-traffic, ring registers to their defaults with the
       core copies kept, short frames, node-15 writes, an access in the first ring
       cycle after the reset ends
   * - ``test=errors``
     - parity, single-bit and double-bit errors injected through the ring in each
       way and at distances one and two, a parity error in every set, counters and
       their clears, broadcast outcome, poisoned ways until a flush, a flush while
       filtering
   * - ``test=race``
     - the review's cross-port cases: by-ASID and by-page on two ports with one
       port's egress held back, fill and invalidation of one context from two
       ports, requests from unknown agents or foreign ports
   * - ``test=bypass``
     - two operations in one set at distances 1 to 4: fills of one context, evict
       then invalidate, a shared tag word written by two fills one cycle apart
   * - ``test=random``, ``test=random +seed=7``
     - random traffic of every kind with mesh stops of one to three credits

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
   * - ``fills_per_cycle``
     - ``test=workload``
     - 4.000
   * - ``invals_per_cycle``
     - ``test=workload``
     - 1.000
   * - ``asid_invals_per_cycle``
     - ``test=workload``
     - 0.940
   * - ``latency_near_cycles``, ``latency_far_cycles``
     - ``test=latency``
     - 11, 11
   * - ``fill_ack_cycles``
     - ``test=latency``
     - 12
   * - ``evict_fills_per_cycle``
     - ``test=evict``
     - 1.875

Latency counts core clock edges from the edge that loads the ingress port register
to the edge that loads the egress port register. Fills per cycle and invalidations
per cycle are measured over a steady-state window of the workload run.

What is not covered yet
-----------------------

The sign-off command measures coverage and draws mutants. In the bank's whole
run (bank-signoff-1) coverage passed and the mutation check caught enough. At the
top, the bench catches 26 of 30 mutants drawn over all modules and all 20 in
control logic. The four survivors are not observable at the ports: a register
file read while idle, an inverted toggle synchronizer that the handshake does not
notice, a syndrome constant that no injectable error reaches, and a settle counter
that shows only after a core reset shorter than one ring cycle. CI runs the
mutation check of both levels.

The bench was run in the four-state simulator on the RTL, where it gives the same
results as in Verilator after the crossings were made to treat an unknown reset as
asserted. The scan shift simulation through every chain and a four-state
simulation of the netlists after reset are not run yet.
