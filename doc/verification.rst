Verification
============

The hub is verified at the top level by a self-checking testbench that was written
from the interface document and the register map, not from the RTL. Two protocol
models, described in the protocol models document, checked the message protocol
and the bank pipeline before the RTL was written. The bank partition is tested
where it stands, as the eight bank instances of the top, and by a small bench of
its own for the fields of its response that the top does not read.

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

The model decides whether the hub must drop a request when the request passes the
ingress port register, as the interface document states: the agent is above 55,
the port is not its home port, or its restart acknowledgment of the current
generation has not passed that register ahead of it. A message or completion that
answers such a request fails the run. The mesh stop model keeps each agent's
order across the two credit classes, so a restart acknowledgment may reach the
hub while the agent's older requests still wait in the request buffer.

The strongest check is on ownership. When a requester's sync done arrives, no agent
may hold, or be able to install from a walk that it has already started, a
translation that an invalidation of the requester's port covered before that sync.
A copy of the bench whose agent 5 ignores invalidations was seen to fail this check
in the ``workload`` and ``random`` runs.

Runs
----

Each run is one line of ``tests/cases/runs.txt``. ``sh tb/run_bench.sh`` (or
``make bench``) builds the bench with Verilator and runs them all. A line can
hold several tests separated by commas (``+test=bypass,aliases``). The bench runs
them in order, and between two tests it asserts both resets and starts fresh
models, so each test begins from power-on. Only the restart generation carries
over to the new models, because no reset clears it in the hub.

On a machine shared with other work, ``tb/run_bench.sh`` ran the twelve lines
in 57.1 s at 909 ps and in 58.1 s at 833 ps, more than the 40 s that the
sign-off command allows on a quiet machine. The longest lines were
``ring_reset,poison`` (10.5 s and 11.2 s), ``errors`` (8.3 s and 8.5 s),
``latency,inject_any`` (7.1 s at both periods), ``race,flush`` (6.0 s and
6.1 s) and ``registers`` (5.6 s at both), and
``core_reset,generations,reset_writes`` took 2.2 s. The sign-off command's
bench check was not run on this bench. Every run has a watchdog and ends with
``BENCH PASS``. You can give the
script another list in ``BENCH_RUNS``. A list that is missing or holds no run
fails, and so does a line that names an unknown test. The sign-off command's
bench check takes the same runs, which ``make designs`` copies from the list
into ``designs/bank.json`` and ``designs/hub.json``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=workload``
     - sustained fills, each cycle from four ports to four distinct banks, and
       sustained invalidations; a stream of invalidations by ASID; gives the
       activity for power
   * - ``test=latency,inject_any``
     - latency without contention at the nearest (0) and farthest (7) bank from
       ports 0 and 3; back-to-back fills to both from reset; fill acknowledgment
       latency; then ``inject_any`` (section Any-bit injection)
   * - ``test=syncs,ports``
     - syncs with slow agents, syncs of one port completing in order, the
       acknowledgment class with the tracker full, in-flight store full, a port's
       order queue filled to 24 with INFLIGHT and TRACKER read back exactly;
       then ``ports`` (section Tests of the table and the port limits)
   * - ``test=evict,copies,eviction_rate``
     - evicting fills, epochs closed and cleared, hub syncs, shadow targets, an
       eviction during an unacknowledged fill with completions held back, and nine
       contexts in every set of every bank so that each pseudo-LRU victim walks
       through all four ways; then ``copies`` (section Ring copies and STATUS
       timing) and ``eviction_rate`` (section Evicting fills at full rate)
   * - ``test=broadcast,replacement``
     - broadcast mode after reset, syncs in broadcast mode, leaving it through an
       invalidate-all, its sync and a ring write, a seed change, and a flush under a
       stream of lookups to bank 0, so that lookups reach the bank one, two and
       three cycles behind the flush; then ``replacement``
   * - ``test=core_reset,generations,reset_writes,copy_reset``
     - a core reset alone in mid-traffic, the restart and its generation, two resets
       in a row, messages held in the mesh across the reset, an access in the first
       cycle after the reset ends, CONTROL after the reset, ring copies of core
       state during a long core reset; a fill report right behind a restart
       acknowledgment of the previous generation; on one more reset, the restart
       rules of section Restart rules below; then ``generations``, two restarts
       with a ring reset beside or under them, and ``reset_writes``, SEED_LOW
       written during and just after a core reset (same section), and
       ``copy_reset`` (section Core resets with the copy-back in flight)
   * - ``test=ring_reset,poison``
     - a ring reset alone in mid-traffic, ring registers to their defaults with the
       core copies kept, short frames, node-15 writes, an access in the first ring
       cycle after the reset ends; then ``poison``
   * - ``test=errors``
     - parity, single-bit and double-bit errors injected through the ring in each
       way and at distances one and two, counters and their clears, broadcast
       outcome, poisoned ways until a flush, a flush while filtering; a parity
       error in every set, given first to three sets of every group of four
       sets that share a clock gate, with the fourth set written again between
       two rounds of lookups, so that a set that takes the state of a neighbour
       in its group fails
   * - ``test=race,flush``
     - the review's cross-port cases: by-ASID and by-page on two ports with one
       port's egress held back, fill and invalidation of one context from two
       ports, requests from unknown agents or foreign ports; then ``flush``
   * - ``test=bypass,aliases``
     - two operations in one set at distances 1 to 4: fills of one context, evict
       then invalidate, a shared tag word written by two fills one cycle apart;
       then ``aliases``
   * - ``test=random,status``
     - random traffic of every kind with mesh stops of one to three credits;
       then ``status`` (section Ring copies and STATUS timing)
   * - ``test=registers``
     - every register of every node read after power-on, written and read back
       through frames sent back to back, writes to read-only and unused
       addresses, the core's response to FILTER, COUNT, INJECT, FLUSH and the
       seed, node-15 writes, and a ring reset at rest

Tests of the table and the port limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Five tests run second on their lines. They reach every way of every set in all
eight banks, every bit of the stored tags and bitmaps, and each port's own
limits. The reference model predicts every message, completion and register
read, as in the other tests.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Checked
   * - ``aliases``
     - In each bank, 22 pairs of contexts in one set whose stored tags
       (``{VMID, ASID[15:10]}``) differ in exactly one bit, each tag bit once,
       the other bits random, each context filled by its own agent. In each way
       of sets 40 and 41 of every bank, one context that holds the 28 even
       agents and one that holds the 28 odd agents. Ways 1 to 3 of set 120
       poisoned, then eight fills that each evict way 0 one, two, three or four
       operations after its install, with tags of all ones but one bit or all
       zeros but one bit.
     - The targets of a lookup by page of every context, with random pages, and
       the VMID, ASID and targets of every eviction. Two contexts that alias
       through a lost compare bit share one entry, so the lookups of both give
       targets that the model does not expect.
   * - ``replacement``
     - Fills in every bank, then a core reset alone. Four contexts in every set
       of every bank, hits that differ between the four sets of each group
       that share a clock gate, and five rounds of fills of new contexts, each
       round over all sets. A bank takes all its fills from one port, so that
       their order at the bank is known.
     - Each victim, way by way, through the VMID, ASID and agent of its
       eviction.
   * - ``flush``
     - A context in every set of every bank, and a tag with bad parity in set
       0, the set that a flush request names, which no lookup reads. Four
       flushes, each while ports 0 and 1 stream fills into one bank and ports 2
       and 3 into another, so that a fill reaches those banks in every cycle
       around the flush. At rest, a clean context in set 0 and a poisoned way
       in set 1, whose lookup is the last one before one more flush. Then a
       core reset, a ring reset alone and another core reset.
     - After each flush, a lookup of every context of the two streamed banks
       finds nothing. PARITY counts only the error of set 1, although the
       memories still hold set 1's data when the flush passes set 0. The
       restart generation after the ring reset and the next core reset is one
       above the generation before the ring reset. A single error injected
       after power-on and after the last core reset lands on bitmap bit 0, and
       the stored words are compared as in section Stored words.
   * - ``ports``
     - On every port: fourteen rounds in which one agent acknowledges its sync
       150 cycles after the other target, each agent once. All four ports
       streaming fills into one bank, for each bank in turn. On every port: the
       order queue filled behind held egress channels, as ``syncs`` does on
       port 1; fourteen evicting fills behind an invalidation channel whose
       fifteen credits are spent; ten fills that evict entries with no agents, behind a completion
       channel whose credits are spent, so that they take every fill slot.
     - No sync done before its last acknowledgment. Each port served 48 to 52
       times in 200 cycles of contention, as the round-robin of the interface
       document gives. INFLIGHT reads 8 with eight invalidations held, every
       eviction message, and no message for an eviction of an empty entry.
   * - ``poison``
     - One tag parity error in every way of every set of every bank, placed by
       512 writes of INJECT to node 15, each taken by a fill into the next free
       way. Each fill also poisons the way that the round before filled. Then
       two rounds of lookups of every set.
     - PARITY of every bank after each round and each lookup round (0, then 128
       three times, 128 and 0), cleared after each read. A way that forgets its
       poisoned bit counts its error again.

The bench can't tell in which cycle a flush reaches a bank, so ``flush`` does not
look up the two contexts that it streams. It clears them with one more flush at
rest before the counters are read.

Each check of these tests was seen to fail on a copy of the RTL with one mutant
of the draws of section Draws at seeds 1 to 4 switched on. The mutant is named
by level, seed and its number in the draw's ``mutants.csv``. The failing runs
are in ``build/mut-LEVEL-sN/mutants/runs`` and, rebuilt one by one, in
``build/mutchk``.

.. list-table::
   :header-rows: 1

   * - Check
     - Mutant (level, seed, number)
     - Outcome
   * - ``aliases``, lookups of the pairs
     - bank 2/5, ``VMID[12]`` stuck at 0 in the tag compare
     - a fill of one context of a pair hits the other, and an eviction that the
       model does not expect follows
   * - ``aliases``, lookups of the bitmap patterns
     - top 2/17, bit 47 of way 1's corrected bitmap in bank 0 stuck at 0
     - the lookup of the odd agents in set 41 lacks agent 47
   * - ``aliases``, evictions of way 0
     - bank 3/18, bit 3 of the tag record two operations ahead stuck at 0
     - the eviction names another context than the model's victim
   * - ``replacement``
     - bank 3/95 and 3/101, the write select of one set's pseudo-LRU bits
       inverted or stuck at 1
     - an eviction of another way than the model's
   * - ``flush``, lookups after the flush
     - bank 2/9, bank 2/24 and bank 4/108: the flush one ahead ignored, the
       flush term of one group's clock gate inverted, the flush taken only in
       a cycle without an operation
     - contexts that the flush must clear are found again
   * - ``flush``, PARITY
     - bank 1/16, a flush decoded as a lookup by page at stage 6
     - PARITY reads 2, not 1
   * - ``flush``, default position
     - top 4/7, reset value of the core copy of INJECT_BIT in bank 0 set to 2
     - the stored word has bit 2 flipped instead of bit 0
   * - ``ports``, syncs
     - top 1/12, agent 12's bit of the tracker's clear inverted
     - a sync done while agent 12 has not acknowledged
   * - ``ports``, contention
     - top 3/24, bit 1 of bank 5's round-robin pointer stuck at 1
     - bank 5 serves port 0 no time in 200 cycles
   * - ``ports``, order queue
     - top 2/7, reset value of port 3's order count set to 5
     - INFLIGHT reads 7 on port 3, not 8
   * - ``ports``, evictions behind held credits
     - top 4/0, entry 4 of port 0's eviction buffer always taken as free
     - an eviction that names another context than the model's
   * - ``ports``, empty evictions
     - top 4/106, empty flag of port 3's fill slot 8 stuck at 0
     - an eviction message with no targets on port 3
   * - ``poison``
     - bank 1/20, poisoned bit of way 3 in set 19 stuck at 0
     - PARITY reads 1 after the second lookup round, not 0
   * - ``inject_any`` in every bank
     - top 1/9 and top 3/4: one syndrome compare of way 1 in bank 4, tag bit 6
       of bank 1's injection stuck at 0
     - a corrected lookup with a wrong agent, and a stored tag without the
       injected flip

Ring copies and STATUS timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each node copies its core state to the ring domain as one word every third ring
cycle, and a read returns the copy that its node holds at the ring edge at which it
takes byte 2 of the frame. The register map (section Ring copies of core state)
bounds the age of that copy and gives the core edge at which each copied register
changes. The tests ``copies`` and ``status`` check both. They send frames back to
back, one every four ring cycles, and time each read from the edge at which its
node takes byte 2, which the bench derives from the time the frame's first byte
left. They time each change from the edge at which its request passes the ingress
port register. A read taken less than the smallest age after a change must show
the old value, a read taken at least the largest age after it must show the new
value, and a read in between may show either but nothing else. The smallest and
largest ages are 3 and 7 ring cycles at a bank node and 4 and 8 at the top.

``copies`` places every change at its own phase against the ring clock. The phase
moves by the golden ratio of four ring cycles from one change to the next, and
each stream starts in the next of the three ring cycles of the refresh.

.. list-table::
   :header-rows: 1

   * - Step
     - Changes
     - Reads
   * - INJECT, four rounds
     - a write of INJECT (single error) to node 15, then in each bank a fill
       whose edge 8 writes the error and clears the pending bit
     - INJECT of that bank, five frames around its fill
   * - CORRECTED
     - four lookups by page in each bank, five ring cycles apart, each
       correcting one of the errors above at its edge 8
     - CORRECTED of that bank, ten frames
   * - TRACKER, two rounds
     - twelve syncs of port 1 in broadcast mode, each adding an entry at its
       edge 3, while agent 50 holds its acknowledgments, then agent 50's
       acknowledgments released one at a time, each freeing an entry four edges
       after it passes the ingress port register
     - TRACKER, 19 frames for the syncs and 19 for the releases
   * - ring reset, two rounds
     - a ring reset of six or seven ring cycles, during which a lookup in every
       bank corrects an error and agent 50 releases one of two held
       acknowledgments
     - CORRECTED of banks 2 to 0 and TRACKER from three ring cycles after the
       release, then every node three times

After the ring reset every read must show 0, which is the copy before its first
refresh, or the current value. A read of the value from before the reset fails, a
read of 0 after the current value fails, and from 64 ring cycles after the release
every read must show the current value. The first read, of bank 2 at 8.2 ring
cycles after the release, comes while the banks' copies still read 0.

``status`` holds STATUS bit 3 open and flushes at every ring phase:

.. list-table::
   :header-rows: 1

   * - Step
     - Stimulus
     - Expected
   * - epoch closes, nine rounds
     - set 30 of bank 2 filled with four contexts of agent 5, then in each round
       a fill of a new context that evicts. Agent 5 holds its acknowledgment of
       the hub sync for 20 reads in the first round and 6 in the others. It
       releases it so that one read comes 0.5 to 3.5 core cycles less than the
       smallest age after the clear, with that read's frame in each of the three
       ring cycles of the refresh in turn.
     - bit 3 set from edge 11 of the evicting fill and cleared 15 core cycles
       after agent 5's acknowledgment passes the ingress port register: four to
       complete the hub sync and 11 for the banks' answers to the epoch clear
   * - flushes, 24
     - writes of CONTROL with FLUSH 1, each starting in one of the three ring
       cycles of the refresh and followed 0 to 3 ring cycles later by three
       reads of STATUS
     - bit 1 set two core cycles after the write reaches the core (two ring
       cycles and two to three core cycles after the top node takes byte 2) and
       cleared 11 core cycles later

No port can hold bit 1 open, because the register map fixes its window at 11 core
cycles (10.0 ns at 1.1 GHz, 9.2 ns at 1.2 GHz) whatever the traffic. The copy is
taken once in three ring cycles (24 ns), so one read can miss a flush. The map's
figures still make a set of flushes certain to be seen. Because the word is taken
at one core edge every third ring cycle, one unknown phase places every copy of the
test. The bench takes each copy at the first core edge at or after its phase plus a
multiple of three ring cycles, or at the edge after that one, to allow for a
synchronizer. Where only one copy can lie between the largest and the smallest age
before a read, the read must return that copy, and whether the copy lies inside a
window of bit 1 or bit 3 tells what it must show. The bench enumerates every class
of phases between the points at which a copy moves to the next core edge. It fails
when a class has no read that must show bit 1 (which would be a fault of the
flushes' placement), when no read of the 24 flushes shows bit 1, and when no class
agrees with every read of bits 1 and 3 over the test.

Results on the RTL (``build/bench/hub_tb +test=copies +period_ns=0.909``, the same
with ``+test=status`` and with ``+period_ns=0.833``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 GHz
     - 1.2 GHz
     - Register map
   * - ``copy_bank_new_min_rc``, smallest age at which a bank read showed the new value
     - 3.98
     - 3.80
     - at least 3; the design's 3.77 and 3.79
   * - ``copy_bank_old_max_rc``, largest age at which a bank read showed the old value
     - 5.43
     - 5.72
     - less than 7
   * - ``copy_top_new_min_rc``
     - 5.41
     - 4.81
     - at least 4; the design's 4.77 and 4.79
   * - ``copy_top_old_max_rc``
     - 6.76
     - 6.74
     - less than 8
   * - changes checked (banks, top)
     - 64, 48
     - 64, 48
     -
   * - after a ring reset, last read of 0 and first of the current value
     - 8.21, 11.21 ring cycles
     - 8.21, 11.21 ring cycles
     - current from 64 ring cycles
   * - ``status_flushes_seen``, flushes with a read of bit 1
     - 6 of 24
     - 6 of 24
     - at least 1
   * - phase classes, each with at least two reads that must show bit 1
     - 2,400
     - 4,000
     -
   * - phase classes that agree with every read
     - 367
     - 617
     - at least 1

The old value is last seen about one ring cycle below the design's largest age
(6.77 at a bank, 7.77 at the top). A copy reaches its node at a ring edge and is
replaced three ring cycles later, and the reads fall on ring edges too, so the
last read of a copy comes one ring cycle before the copy is replaced.

.. list-table::
   :header-rows: 1

   * - Test
     - Core cycles at 1.1 GHz
     - Ring cycles at 1.1 GHz
     - Core cycles at 1.2 GHz
     - Ring cycles at 1.2 GHz
   * - ``copies``
     - 16,391
     - 1,864
     - 17,768
     - 1,852
   * - ``status``
     - 10,712
     - 1,218
     - 11,629
     - 1,212

Both tests are paced by the ring, so their core cycles grow with the core clock.
Each has a limit in ring cycles (section Watchdogs).

Each check was seen to fail on a copy of the RTL with one mutant of the copy-back
crossing (``cdc_handshake``, every instance) or of the epoch and flush control
(``hub_epoch``), built with assertions off. Both tests pass on the RTL at both
grades, and each mutant gives the same outcome at both.

.. list-table::
   :header-rows: 1

   * - Mutant
     - ``copies``
     - ``status``
   * - arrival taken when the synchronized request equals the acknowledgment
     - fails: a bank's INJECT still reads the armed error 9.9 ring cycles after
       the fill that cleared it
     - fails: bit 3 reads clear 3.8 ring cycles after the close, and bit 1 still
       reads set 10.2 ring cycles after the flush ended
   * - second stage of the request synchronizer inverted
     - fails: INJECT reads 0 while the error is armed, and the cleared value
       1.9 ring cycles after the fill
     - fails: bit 3 reads clear 3.8 ring cycles after the close
   * - settle count shortened (settled at count 1, or the count starting at 2)
     - fails: after each ring reset bank 2 reads its CORRECTED from before the
       reset
     - passes, since it has no ring reset
   * - flush busy flag stuck at 0, so that bit 1 is set only while the flush
       request waits
     - passes
     - fails: no flush seen, and no phase class agrees with the reads
   * - switch answers kept into the clear phase of the epoch close
     - passes
     - fails in rounds 3 and 6: bit 3 reads clear 3.8 and 3.6 ring cycles after
       the clear

Restart rules
~~~~~~~~~~~~~

The ``core_reset`` test ends with one more core reset in broadcast mode, on which
each restart rule of the interface document is tried by its own agent. Ports 0 to 3
hold agents 0 to 13, 14 to 27, 28 to 41 and 42 to 55.

.. list-table::
   :header-rows: 1

   * - Agent
     - Stimulus
     - Expected
   * - 3
     - installs a translation, then receives nothing from the hub until the twelve
       syncs below wait only for it
     - no sync completes before agent 3 has received the restart, and at the first
       sync done after the reset no agent holds or still walks a translation from
       before it
   * - 4
     - reports a fill before any restart reaches it
     - the report is dropped, and the report that the agent repeats after its
       answer is acknowledged
   * - 5
     - its report reaches the hub just before the reset; it sends the report again
       as soon as port 0's restart arrives, while port 1's restart is held
     - that copy is dropped, and the repeat, which passes the port register in
       the cycle after the restart acknowledgment, is acknowledged
   * - 6
     - answers 600 cycles after the others; meanwhile twelve syncs fill the
       tracker, agent 7's sync waits at the head of port 0's request buffer, and
       agent 6 reports a fill behind it, then invalidates by page a translation
       that agent 20 took after the reset
     - the report is dropped, although it leaves the request buffer after agent
       6's restart acknowledgment has passed the port register; the invalidation
       is dropped, and agent 6's sync, which follows the invalidation that it
       repeats after its answer, completes only once agent 20 has dropped the
       translation

Earlier in the run, two core resets follow each other while agent 23's restart
acknowledgment of the first one is held in the mesh. After the second reset that
acknowledgment, a sync acknowledgment and a fill report of agent 23 reach the hub
ahead of its current answer. The hub must drop the report and leave the sync
waiting.

The test ``generations`` follows on the same line. It takes three routes to a
restart that comes right after another one, with a ring reset beside them or
under them. In each route agent 33 answers the first restart, and its answer
stays in the mesh with a sync acknowledgment and a fill report behind it until
after the second restart.

.. list-table::
   :header-rows: 1

   * - Route
     - Resets
   * - A
     - From power-on the core reset is released first. Both resets are then
       asserted together, the core reset is released 4 to 12 core cycles later
       and the ring reset 30 to 60 core cycles after that.
   * - B
     - From power-on, with every answer in, a core reset alone. Both resets are
       then asserted together, the ring reset is released 4 to 12 core cycles
       later and the core reset 30 to 60 core cycles after that.
   * - C
     - With STATUS bit 2 clear, the ring reset is asserted alone and held over
       two core resets.

The gaps are drawn from the run's seed. After the second restart every other
agent answers, and agent 5 sends a sync, which waits for agent 33 in broadcast
mode. The three old messages then reach agent 33's home port in order, the
acknowledgment with the identifier of agent 5's sync. The second restart must
carry another generation than the first, and the reference model expects the
first plus one. Agent 5's sync must complete only after agent 33's new answer
and acknowledgment. The hub must drop the old fill report, so only the report
that agent 33 repeats after its answer is acknowledged.

The test ``reset_writes`` writes SEED_LOW to the top node during a core reset,
10 core cycles after the reset is asserted, and the reset ends 60 core cycles
after the frame has left the ring. This is done once after an odd and once
after an even number of top-node writes since the ring reset, and each time
agent 20 reports a fill right behind its restart acknowledgment. A third core
reset is followed by a write of SEED_LOW whose frame starts in the first ring
cycle after the release, and that write must take effect. The seed that the core
uses is seen at the ports once the hub has left broadcast mode:

- A lookup by page of agent 20's context targets agent 20.
- A lookup of the context whose ASID bits 9:0 differ from it by the written
  value sends nothing.
- Agent 21 fills the context that the expected seed places in bank 6, where a
  double error was injected, and its lookup is a broadcast. A seed with other
  low bits places it in another bank, where the lookup targets agent 21 alone.

Ring writes around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test ``write_window`` measures which ring writes made around the end of a
core reset reach the core. It takes about 10 s at each period, so it is not in
the run list. You run it by hand on a built bench, at each grade's period:

.. code-block:: sh

   build/bench/hub_tb +test=write_window +period_ns=0.909

Each sample asserts the core reset, sends one write frame, and releases the
reset at a chosen offset from the ring edge at which the node takes byte 2 of
the frame. The offset is counted in ring cycles, negative when that edge comes
before ``core_rst_n`` rises. The bench sweeps the offset from -4 to +5 ring
cycles in steps of one, then in 24 steps across the step where the outcome
changed, then in 24 steps across the samples that went either way, widened by
0.1 ring cycles on each side. Each sample falls at its own phase of the core
clock against the ring clock, and the log prints it with the outcome.

- At the top node the write is SEED_LOW = 0x05, seen at the ports as in
  ``reset_writes``. A double error waits in bank 6, and agent 21's context lies
  in bank 6 under seed 0x05 and in bank 3 under seed 0. After the hub has left
  broadcast mode, the lookup of that context is a broadcast when the write took
  effect and targets agent 21 alone when it was lost. The reference model keeps
  seed 0 and takes either outcome of that one lookup. The next sample's core
  reset clears the state on which the model and the hub may differ.
- At bank 0 the write is INJECT with the parity bit. A read of INJECT after the
  reset shows whether the bit waits in the core. A ring reset before each sample
  brings the bank's write crossing to rest, with an even number of writes since
  the ring reset. For the odd series one write of the bank's CONTROL follows
  that ring reset.

The table gives the latest offset at which a write was lost and the earliest
at which one took effect. Where the latest loss comes after the earliest
success, writes between the two went either way, depending on the phase.

.. list-table::
   :header-rows: 1

   * - Node
     - Writes since the ring reset
     - Lost until, taken from, at 909 ps
     - Lost until, taken from, at 833 ps
   * - top
     - even
     - -2.127, -2.198
     - -2.156, -2.176
   * - bank 0
     - even
     - -0.958, -0.958
     - -0.939, -0.969
   * - bank 0
     - odd
     - -0.929, -0.969
     - -0.916, -0.956

At the top node a write whose byte 2 passes the node up to 2.2 ring cycles
before ``core_rst_n`` rises can take effect. The top's write crossing is reset
by the ring reset alone, and the core copies leave their reset two core cycles
after the rise, so a write that crosses in the last core cycles of the reset is
kept. Each top sample makes two top-node writes, so the top was measured with an
even number of writes only. At bank 0 the change from lost to taken lies about
one ring cycle before the rise, with an even or an odd number of writes since
the ring reset, since the bank's write crossing is reset by the ring reset alone
as the top's. Every write whose byte 2 passes its node after the rise took
effect, at both nodes and both periods.

The figures come from the bench of the commit that added ``eviction_rate``,
built without C++ optimization, on the RTL whose bank write crossing is reset by
the ring reset alone.

Evicting fills at full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface document gives four fill reports per cycle when their contexts lie
in different banks, and it makes no exception for fills that evict. The test
``eviction_rate`` measures fills that all evict. The hub does not reach the rate,
which is listed as a miss, so the test reports the figures and fails only on a
regression well below them or on an error that the reference model finds.

The test first fills every way of every bank with a context of one agent. The
two banks of port ``p`` (``2p`` and ``2p + 1``) take their contexts from that
port's agents. Each step then streams fill reports of new contexts, one per
credit, into the streaming port's own two banks, a round over every set of both
banks after another, so that every fill evicts a context with agents:

.. list-table::
   :header-rows: 1

   * - Step
     - Agents of the evicted contexts
     - Figure
     - 1.1 GHz
     - 1.2 GHz
   * - port 0 alone
     - port 0
     - ``evicting_fills_per_cycle_port``
     - 0.622
     - 0.622
   * - all four ports, each into its own two banks
     - each streaming port
     - ``evicting_fills_per_cycle_all``
     - 2.483
     - 2.483
   * - port 0 alone, after the agents of ports 1 to 3 have taken every way of
       banks 0 and 1
     - ports 1 to 3
     - ``evicting_fills_per_cycle_remote``
     - 0.805
     - 0.805

Each figure counts the fill acknowledgments on the streaming ports in a window of
600 cycles, which starts 100 cycles after the stream. A stream holds more fills
than the window takes, and the test fails if one runs dry. The test also fails
unless every fill of a step sent exactly one eviction. The figures are counted
in core cycles, so they are the same at both grades. With all four ports
streaming, the ports took 356, 389, 378 and 367 fills.

The cause was read from the RTL (``hub_evict``, ``hub_steer``, ``hub_egress`` and
``hub_epoch``) and measured with a copy of the bench in the build folder that
samples the top's eviction buffer and steering in every cycle. That copy reaches
inside the design, so it is not part of the bench. It ran on the RTL before each
bank's write crossing was reset by the ring reset alone, where the three figures
were 0.623, 2.487 and 0.803, and the cycle counts in the table below come from
that RTL; they were not taken again.

- Each port owns nine entries of the eviction buffer (``EVICT_DEPTH`` 36 in four
  groups). An evicting fill holds its entry from its issue at edge 2 until its
  eviction leaves the egress stage, 10 cycles in each step (up to 12 with all
  ports streaming, 10.6 on average). The buffer alone would allow 0.9 evicting
  fills per cycle on a port.
- Every eviction puts agents into the open epoch of the eviction shadow, so the
  hub closes an epoch about every 50 cycles. Each close takes every bank for two
  cycles, one for the switch and one for the clear, in which no port request
  issues.
- Each close appends a hub sync to the port's order, and every agent that the
  port evicted since its last sync acknowledges it. Agents of the streaming port
  send those acknowledgments on that port's ingress channel, which the mesh stop
  model gives to acknowledgments first, and the port's request buffer runs empty.

.. list-table::
   :header-rows: 1

   * - Cycles of the window at port 0
     - Port 0 alone
     - All four ports
     - Port 0, agents on other ports
   * - a fill issued
     - 381
     - 352
     - 482
   * - no request at the head of the request buffer
     - 123
     - 138
     - 0
   * - the port's eviction group full
     - 72
     - 88
     - 95
   * - the banks taken by an epoch switch or clear
     - 24
     - 22
     - 23

The test fails below 0.50, 2.00 and 0.64 fills per cycle, about four fifths of
the figures. The figures repeat exactly from run to run and at both grades, so a
drop of a fifth comes only from a change of the hub's eviction path or of the
bench's traffic, not from noise. The bounds do not test the requirement, which
stays a miss.

Core resets with the copy-back in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank holds the ring side of its copy-back crossing in reset for 32 core
cycles after a core reset (``core_settle_count``, bit 5), through a two-stage
synchronizer. The ring side must enter that reset before the core launches its
first word after the reset. Otherwise a request that the core launched just
before the reset is still taken, together with the new word in the held
register. The held-word assertion of ``cdc_handshake`` (``held_word_stable``)
fails then, and in silicon the ring copy could be a mix of two words, which the
register map excludes.

The test ``copy_reset`` applies 12 core resets that last less than one core
cycle. No core edge samples the pin low, and the top's synchronizer and the
register in front of each bank give the banks the shortest reset that they can
see, two core edges. Before each pulse the test writes INJECT (single and double
error) to node 15 and reads it back from one bank, so that every bank copies a
word that the reset clears. Each pulse is placed so that the banks' first reset
edge comes 0.2 to 1.1 ns after a ring edge. The pulses are 60 to 71 ring cycles
apart, one more each time, so that they meet the copy-back handshake in every
step of its cycle of three ring cycles and in both directions of its toggle.
After each pulse INJECT must read 0 and every agent must answer the restart.

In a simulation without delays the ring side takes a request at the second ring
edge after the banks' first reset edge at the latest, and it is in reset from the
third. The core launches its first word ``N + 2`` core cycles after the first
reset edge, where ``N`` is the settle count, so a shortened count shows only when
``N + 2`` core cycles are shorter than two ring cycles (16 ns). That holds for
``N`` up to 17 at 833 ps and up to 15 at 909 ps. The design's count of 32 gives
28.3 ns at 833 ps and 30.9 ns at 909 ps, more than three ring cycles, which
leaves a ring cycle for a synchronizer that resolves late. A simulation without
delays does not model that cycle.

The test passes on the RTL at both grades. On copies of ``bank_registers.v`` in
the build folder, built with the bench's Verilator options but without C++
optimization, it gives the results below. The first two rows were taken on the
RTL of this commit, the other three on the RTL before each bank's write crossing
was reset by the ring reset alone, which leaves the settle counter as it is.

.. list-table::
   :header-rows: 1

   * - Copy
     - Settle count
     - 909 ps
     - 833 ps
   * - count of 16: flag and counter stop at bit 4
     - 16
     - passes
     - fails at pulse 4, 25 core cycles after it: ``held_word_stable`` in
       ``dut.u_bank0.u_registers.u_mirror_crossing``
   * - bit 3 of the counter stuck at 1
     - 16
     - passes
     - fails at pulse 4 in the same way
   * - counter starting at 8
     - 24
     - passes
     - passes
   * - counter starting at 4
     - 28
     - passes
     - passes
   * - flag taken from bit 4, the counter still stopping at bit 5
     - 16, and the flag falls again at 32
     - fails before the first pulse: ``INJECT before a short core reset: node 1
       register 02 reads 00, expected 06``, since the copy-back stops
     - fails in the same way

With the assertions off (``+verilator+noassert``) the two copies with a count
of 16 pass at 833 ps too. The ring side then takes a whole word, the new one,
and is reset one ring cycle later, so no read can tell. The runs ``core_reset``,
``ring_reset,poison`` and ``race,flush`` pass on the count of 16 at both grades.
The mutation check builds the RTL without assertions, so no bench run catches a
mutant that only shortens the settle count (section Coverage and mutants).

Bad inputs of the bench
~~~~~~~~~~~~~~~~~~~~~~~

The checks of the restart rules and of the neighbouring sets were seen to fail on
copies of the RTL or of the bench that were broken on purpose.

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - Outcome
   * - ingress port that takes the requests of agents that have not answered
     - ``core_reset``
     - the reports of agents 4, 5, 6, 23 and 37, the invalidation of agent 6 and
       the sync of agent 2 are answered (10 errors)
   * - ingress port that takes a restart acknowledgment of any generation
     - ``core_reset``
     - agent 23's report behind its old acknowledgment is answered, and a sync
       completes before agent 23 has acknowledged it
   * - ingress port that tests a request when it leaves the request buffer
     - ``core_reset``
     - agent 6's report is answered
   * - ingress port that marks an agent as restarted one cycle late
     - ``core_reset``
     - agent 5's report right behind its answer is dropped, and the run stops on
       the watchdog
   * - bank state in which set 88 of every bank takes the poisoned bits of each
       write to its group of four
     - ``errors``
     - PARITY reads 129 in every bank, not 128
   * - the same for set 90, the set of that group that takes its error last
     - ``errors``
     - lookups of set 90 in every bank are broadcasts where the model expects
       the one agent of the entry
   * - bank state in which set 21 never writes its poisoned bits
     - ``errors``
     - PARITY reads 129 in every bank, not 128, because set 21 counts its error
       again at its second lookup
   * - agents that keep their translations at a restart
     - ``core_reset``
     - the ownership check fails at the first sync done after each reset
   * - agent 6 that does not repeat its invalidation after its answer
     - ``core_reset``
     - the ownership check fails at agent 6's sync done, where agent 20 still
       holds the translation
   * - no lookups in the stream around the flush
     - ``broadcast``
     - the run reports that no lookup reached the hub around the flush
   * - the top's register node of the previous RTL, whose ring reset clears
       the restart generation and whose core reset resets the core side of the
       write crossing
     - ``core_reset,generations,reset_writes``
     - each test starts with generation 0 after the reset of both domains;
       in ``generations`` routes A, B and C repeat generations 0, 1 and 0,
       agent 5's sync completes on agent 33's old acknowledgment, and agent
       33's old fill report is acknowledged (15 errors); in ``reset_writes``
       the write made during the reset after one top-node write reaches the
       core after it, so agent 20's lookup sends nothing and the context of
       bank 6 is looked up as agent 21's alone (7 errors), and the test then
       stops on its watchdog
   * - the same copy
     - ``race,flush``
     - the generation is 0 after the reset of both domains between the two
       tests, not 1, and 1 after the ring reset and the core reset, not 2
       (3 errors)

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
     - ``test=evict,copies,eviction_rate``
     - 1.901
   * - ``copy_bank_new_min_rc``, ``copy_bank_old_max_rc``
     - ``test=evict,copies,eviction_rate``
     - 3.98, 5.43
   * - ``copy_top_new_min_rc``, ``copy_top_old_max_rc``
     - ``test=evict,copies,eviction_rate``
     - 5.41, 6.76
   * - ``evicting_fills_per_cycle_port``, ``evicting_fills_per_cycle_all``,
       ``evicting_fills_per_cycle_remote``
     - ``test=evict,copies,eviction_rate``
     - 0.622, 2.483, 0.805
   * - ``status_flushes_seen``
     - ``test=random,status``
     - 6
   * - ``status_top_new_min_rc``, ``status_top_old_max_rc``
     - ``test=random,status``
     - 5.49, 6.25

Latency counts core clock edges from the edge that loads the ingress port register
to the edge that loads the egress port register. The ages (``_rc``, in ring cycles)
are those of section Ring copies and STATUS timing, at 1.1 GHz; the ``status`` ones
are taken over the changes of bits 1 and 3. Fills per cycle and invalidations
per cycle are measured over a steady-state window of the workload run.

Netlist simulations
-------------------

Two short runs of the four-state simulator check the final netlists of both
levels where the sign-off command does not look: a scan shift through every
chain, and the control outputs after reset. They take the cells from the PDK's
Verilog models, with timing off, and the register file from its own model in
``models/``. Every flop, latch, memory and net starts unknown, but the top's
restart generation. Its eight flops have no reset, so that no combination of
resets repeats a generation, and an unknown start would make every restart
answer and every bitmap behind it unknown. The top's testbench therefore
forces their data pins to 0x5a for one core edge early in the reset, as a
power-on value. ``tb/netlist_prepare.sh`` finds the flops by name in the
netlist, and the level can't run if it does not find all eight.

.. code-block:: sh

   make scan-shift
   make netlist-x

Each target simulates three levels in turn: the bank's final netlist
(``bank``), the bank's netlist as the sign-off command exports it
(``bank-export``), and the top's final netlist linked with the bank's
(``hub``). It prints each step, one verdict per chain or level,
and a closing line ``N passed, M failed``, and it exits non-zero unless every
verdict passes. A level that can't run (a missing netlist, chain file or cell
model, a chain line that is not understood, a compile error or a time-out)
counts as failed. Results and logs go to ``build/netlist-sim/``. You can point
each input elsewhere on the make command line:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``BANK_FINAL_NETLIST``
     - ``build/bank/final/bank.v``
   * - ``HUB_FINAL_NETLIST``
     - ``build/hub/final/hub.v``
   * - ``BANK_EXPORT_NETLIST``
     - ``build/signoff/bank/layout/final.v``
   * - ``BANK_CHAIN_FILE``, ``HUB_CHAIN_FILE``
     - ``build/bank/scan_chains.txt``, ``build/hub/scan_chains.txt``
   * - ``NETLIST_SIM_TIMEOUT``
     - 1800 s for each level

The PDK models only the regular threshold, so the cells are renamed to the
netlists' L and SL flavours in a copy under ``build/``. Each flop and latch
output in that copy has 20 ps of delay, so that no result depends on the order
in which the simulator settles the clock trees, which have no delay.

Scan shift
~~~~~~~~~~

``scripts/scan_chains.tcl`` reads the chain file that the stitch wrote for the
level and derives each chain's length and output polarity. A chain file holds a
header line for each chain (``chain N CLOCK scan_in[N] scan_out[N] LENGTH``) and
then one line per element in shift order: a flop's name, ``lockup NAME`` for a
lockup latch, or ``block INSTANCE CHAIN LENGTH`` for a chain of a bank that the
top's chain passes through. The length is the number of flops, bank flops
included. The output polarity follows from the inversions along the chain:

.. list-table::
   :header-rows: 1

   * - Element
     - Shift cycles
     - Inversions
   * - flop (SDFH, output QN only)
     - 1
     - 1
   * - lockup latch (transparent low)
     - 0
     - 0
   * - bank chain of L flops, with its own output inverter
     - L
     - L + 1
   * - inverter before the chain's own ``scan_out`` gate
     - 0
     - 1

``scan_out`` carries the bit that entered ``scan_in`` a chain length earlier,
inverted when the count of inversions is odd. The script stops the level when a
line is not understood, when the header's length differs from the count of its
elements, when a ``block`` line's length differs from the bank's chain file, or
when an element is not an instance of the level's netlist. The last catches a
chain file that is newer than the netlist.

The testbench (``tb/scan_shift_tb.sv`` with ``tb/scan_shifter.sv``) holds both
resets released and sets ``test_mode`` and ``scan_en``. It runs ``core_clk``
and ``ring_clk`` together at the 10 ns shift period and shifts an independent
pseudo-random stream into every chain at once, for the longest chain's length
plus 1,024 cycles. Every bit that leaves a chain after it has been flushed must
equal the predicted bit, and an unknown bit fails. With ``scan_en`` low again,
each ``scan_out`` must stay low for four cycles.

.. list-table::
   :header-rows: 1

   * - Level and netlist
     - Chain
     - Clock
     - Flops
     - ``scan_out``
     - Verdict
     - Run time
   * - bank, final
     - 0, 1
     - core, ring
     - 2,512, 64
     - inverted, inverted
     - pass
     - 0.6 s
   * - bank, sign-off export
     - 0, 1
     - core, ring
     - 2,512, 64
     - inverted, inverted
     - pass
     - 0.6 s
   * - top, final netlist with the banks' chains joined
     - 0, 1, 2, 3
     - core, core, core, ring
     - 11,235, 11,235, 11,233, 616
     - inverted, inverted, true, inverted
     - pass
     - 6.1 s

The joined chains pass through three, three, two and eight bank chains, with
a lockup latch at each bank's scan input and one between two banks. The last
run was on the final netlists of runs hub-route-4 and bank-signoff-2. Before
the banks' chains were joined, the top's four chains of 4,536, 4,536, 4,535 and
104 flops passed too.

Unknowns after reset
~~~~~~~~~~~~~~~~~~~~

The testbench (``tb/netlist_x_tb.sv``) starts with both resets asserted, as
after power-on, ``scan_en`` and ``test_mode`` low, and the clocks at 1.1 GHz and
125 MHz. It holds the resets for 64 core cycles and releases them. At the top
they are released between clock edges, since the top synchronizes them. At
the bank they are released just after an edge of their own clock, as the top's
synchronizer and its bank stage deliver them. From 16 core cycles before the
release to the end of the run, every control output is sampled in the middle
of each cycle of its clock and must be known. Credit and valid outputs must be
low while their reset is asserted.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs checked
     - Traffic after the release
     - Verdict
     - Run time
   * - bank, final and sign-off export
     - ``rsp_valid``, ``ring_out_valid``, ``scan_out``
     - fills, invalidations by page and by ASID, an epoch switch and clear, a
       flush (8 responses), a ring read of the bank's node
     - pass
     - 0.4 s
   * - top with eight banks
     - ``meshN_req_credit``, ``meshN_ack_credit``, ``meshN_inv_valid``,
       ``meshN_cpl_valid``, ``ring_out_valid``, ``scan_out``
     - on each port the restart, its acknowledgment, a fill report and its
       acknowledgment, invalidations by page and by ASID, credits returned for
       every message; ring reads of the top's node and of bank 0
     - pass
     - 2.5 s

The traffic must also complete, so a netlist that stalls fails the level even
when its outputs stay known.

The RTL of the top now holds the restart generation in flops that no reset
clears. This testbench, run on the RTL in four states (``hub_x_tb`` with
``+level=hub``), fails the top level: the generation starts unknown and stays
unknown, no restart acknowledgment matches it, and no port completes its
traffic. The same run passes with the top's register node of the previous RTL.
The final netlists were not rebuilt from this RTL, and ``make netlist-x`` was
not run. Data outputs are not judged. The bank's
responses carried known kinds throughout, although its register files start
unknown.

Bad inputs
~~~~~~~~~~

Each run was seen to fail on copies of its inputs that were broken on
purpose. The scan runs used the top's placement with the joined chains.

.. list-table::
   :header-rows: 1

   * - Run
     - Bad input
     - Outcome
   * - ``scan-shift``
     - bank netlist with the scan input of the 1,000th flop of chain 0 moved to
       the output of the 998th
     - bank chain 0 fails with 513 of 1,025 bits wrong, and so do top chains 0
       to 2, which pass through that chain in their banks. The ring chains pass.
   * - ``scan-shift``
     - bank chain file with one flop line of chain 0 removed and its header
       lowered to match
     - chain 0 of both bank netlists fails with 513 of 1,025 bits wrong. The
       top can't run, because its ``block`` lines no longer match.
   * - ``scan-shift``
     - bank chain file with a header one flop too long
     - all three levels can't run and fail
   * - ``scan-shift``
     - bank chain file with a line ``blok u_bank0 1 64``
     - all three levels can't run and fail
   * - ``scan-shift``
     - top chain file with one ``block`` line and its header one flop short
     - the top can't run and fails
   * - ``netlist-x``
     - top netlist in which bit 0 of port 0's invalidation credit counter loses
       its reset (its reset gate's input tied high)
     - the top fails with ``mesh0_inv_valid`` unknown from the last cycles of the
       reset on (4,622 unknown samples), and no port completes its traffic
   * - ``netlist-x``
     - the top's synthesized netlist with the restart generation left unknown
       (the forcing task emptied)
     - the top fails with every request credit unknown from the first cycles
       after the release (7,040 unknown samples), and no port completes its
       traffic
   * - ``netlist-x``
     - the bank's netlist given as the top's, so no restart generation flops
       are found
     - the top can't run and fails
   * - both
     - a missing netlist, a missing cell model, a netlist cut short, a time-out
       of 2 s
     - the level can't run and fails

Both runs check function only. They carry no delays, so they say nothing about
setup or hold in shift mode, which the sign-off command's timing checks cover.

Bank testbench
--------------

The top reads only part of the bank's response (section Bank channel of the
design specification), so a second bench (``tb/bank_tb.sv``, top module
``bank_tb``) drives one bank alone and checks every field of ``rsp_data``. It
instantiates ``bank`` as ``dut`` with the register file model
``models/fakeregfile_128x64.v``, ties ``bank_id`` to 5 and holds the scan inputs
and ``test_mode`` low. ``core_clk`` runs at the period that the sign-off command
passes (0.909 ns) and ``ring_clk`` at 8 ns. Both resets are held low at the start,
the ring reset is released first, and the core reset follows.

The bench sends at most one request per cycle on ``req_valid`` and ``req_data``,
in bursts with random gaps, and puts random data on ``req_data`` in every idle
cycle. Most requests use six contexts in each of four sets (0, 127 and one random
set in each half), so that fills hit, miss and evict, and two pairs of contexts in
each set differ in one tag bit. One request in 16 goes to a random set. The agent
is above 55 in one request of eight. Epoch switches, epoch clears of either epoch,
flushes and the unused operation codes 6 and 7 are mixed in. To arm an error,
the bench writes INJECT_BIT and INJECT of node 6 through the ring, checks that
each frame comes back with done set and its data unchanged, and waits eight ring
cycles before the next request.

The reference model (``tb/bank_ref.sv``) was written from the sections Bank
channel and Bank of the design specification and from the register map. It keeps
the valid, poisoned and pseudo-LRU state, the tags, bitmaps and broadcast bits of
128 sets of four ways, both shadow vectors and the open epoch. It also keeps
which register file words hold an injected error and the cycle of each word's
last write, because an error is seen only in a word that was last written four
or more cycles before the read. The model applies each request in the cycle in
which the bank's input register takes it and expects the response four cycles
later.

The bench checks the response port in every core cycle after the reset:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Check
   * - a response is due
     - ``rsp_valid`` is high, and all 96 bits of ``rsp_data`` equal the model's
       response (kind, shadow, epoch, error and hit flags, VMID, ASID, bitmap and
       broadcast)
   * - no response is due
     - ``rsp_valid`` is low, the kind and the shadow flag are 0, and bits 91:0
       equal those of the last response

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``test=random +seed=1``
     - 20,000 requests of random traffic, a core reset, and 20,000 more
   * - ``test=errors +seed=2``
     - a tag parity error that poisons the only way of a context, which a fill
       then installs again in another way; all four ways of a set poisoned, so
       that a fill records nothing and reports an error, until a flush; a
       corrected bitmap; an uncorrectable bitmap met by a lookup by page, by a
       fill that hits it, by a clear by ASID and as the victim of a fill; then
       150 rounds of a random error armed at a random position and 60 random
       requests

The sign-off command takes both runs as ``[[extra_bench]]`` of
``signoff/bank.toml``. Its coverage and mutation checks run them beside the
bench of the top, and its bench check runs only the design's own bench. With
both benches the bank's coverage stays at 99.4% of lines and 97.8% of branches
(``build/so-bankbench``). Each run takes well under a second (0.14 s and
0.08 s), and ``test=errors`` reaches 41 poisoned ways, 32 corrected and 31
uncorrectable bitmap words. A run that names an unknown test fails.

The bank testbench leaves some things to the bench of the top. It reads no
register back, so the counters, the ring copies and the position that
INJECT_BIT gives are not checked here, and no response shows the position. It
applies no ring reset after power-on, and it compares no stored word.

Each check was seen to fail on a copy of the RTL that was broken on purpose
(``build/handmut``):

.. list-table::
   :header-rows: 1

   * - Copy
     - Failing check
   * - hit flag of the response fields at 0
     - ``hit 0 (expected 1)`` in both runs
   * - kind bits 1:0 kept in cycles without a response
     - ``kind 1 with no response due`` in both runs
   * - epoch flag at 0
     - ``epoch 0 (expected 1)`` in both runs
   * - error flag only for lookups, not for fills
     - ``error 0 (expected 1)`` in ``test=errors``
   * - VMID of an eviction taken from the request
     - ``vmid`` in both runs
   * - bank number left out of an eviction's ASID
     - ``asid`` in both runs
   * - bitmap not set to all ones with the broadcast bit
     - ``bitmap`` in ``test=errors``
   * - broadcast bit not set by an error
     - ``bitmap`` and ``broadcast`` in ``test=errors``
   * - shadow flag only in epoch 0
     - ``shadow 0 (expected 1)`` in both runs
   * - ``rsp_valid`` low for a flush, or high in every cycle
     - ``rsp_valid low`` or ``rsp_valid high with no response due`` in both runs
   * - response fields loaded in every cycle
     - ``fields not held between responses`` in both runs
   * - ring node that does not set done
     - ``ring write of 07 returned byte 0 86`` in ``test=errors``
   * - a watchdog of 2 us
     - ``watchdog after 2198 cycles`` in both runs


Coverage and mutants
--------------------

The sign-off command measures coverage and draws mutants. Over all twelve runs
the bench reaches 99.7% of the RTL's lines and 98.6% of its branches,
against 90% for each, in a coverage check of the top that counts the banks' RTL
too (the coverage check of the top's sign-off at 1.1 GHz, run release-1.5).
The bank's own check, which takes the same runs through the eight bank
instances, gives 99.4% and 97.8% in the same run. The merge of a flush two cycles ahead into a
lookup's set state is reached by the flush under a stream of lookups in the
``broadcast`` run. The points left are the saturation of a bank's parity error
counter, the ring node's byte count after a third byte, which only a frame
longer than three bytes reaches, a hub sync that cannot be pushed at once when
an epoch closes, the default arm of the epoch unit's state case, and else arms
of registers that a clock gate loads only when one of their conditions holds.
CI runs the coverage check of both levels on every landing.

On the default draw at the top, the bench catches 29 of 30 mutants over all
modules and all 20 in control logic, against 26 and 14 (the top's sign-off at
1.1 GHz, run release-1.5). The command
proved two mutants to change no output and drew others in their place: the
enable of bank 4's record clock gate stuck at 1, and bank 3's uncorrectable
event stuck at 1 in the load enable of its counters. It set bit 7 of bank 4's
launch data in the steering (``u_steer.g_launch[4].bank_data[7]``) aside as an
unused read and drew another. Since the tests ``copies`` and ``inject_any``,
the draw also catches two mutants that once survived: the second stage of the
request synchronizer of bank 3's copy-back crossing inverted (``copies``), and
bit 1 of the syndrome constant of data bit 27 in the correction of way 3 of
bank 7 (``inject_any``). The one survivor changes nothing that the ports and
the ring show against the interface document and the register map:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - read enable pin of bank 5's tag register file 1 (``u_bank5.u_tag1``)
       stuck at 1
     - the macro's read clock is gated by the same enable, so the pin is
       sampled only when it is high anyway. Only test mode, which forces the
       gate on, would clock the macro in other cycles.

The launch data bit, when the command keeps it, survives too: the bit is
``ASID[0]``. The bank keeps only ``ASID[15:10]`` in its tags and returns the
request's ASID only in a response that is not an eviction, and the top writes a
response's ASID into the eviction buffer only for an eviction.

In the bank's default draw the bench catches 29 of 30 and 18 of 20, against 26
and 14 (the bank's sign-off at 1.1 GHz, run release-1.5). Its survivors are
``ASID`` bit 1 of the bank's stage 5 (mutant 31), which reaches only the ASID
field of a response that is not an eviction; the response valid stuck at 1
(mutant 104), because the top times lookup results by the requests that it sent
and the bank holds its last response, so a held answer can only end the flush
bit of STATUS a few cycles early; and the ring node's first-byte decode while
the ring is idle (mutant 102), whose capture the real first byte overwrites.
The bank testbench's ``test=errors`` catches mutants 31 and 104, so with it the
draw catches 30 of 30 and 19 of 20. CI runs the mutation check of both levels.

Mutants that only the held-word assertion shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A mutant that lets a bank's copy-back launch again before the ring side of the
crossing is in reset reopens the fault that raised the bank's settle count from
16 to 32: the core can change the held word while the ring side still captures
the request that was in flight at the core reset. The held-word assertion of
``cdc_handshake`` fails then, and ``copy_reset`` meets that case (section Core
resets with the copy-back in flight). In a simulation without delays the ring
side takes the whole new word and is reset a ring cycle later, so no read at the
ports or the ring differs. The mutation check reads the RTL without assertions,
so it cannot catch these mutants, and they stay survivors wherever a draw holds
them:

.. list-table::
   :header-rows: 1

   * - Mutant (draw)
     - With the assertion
   * - the source valid of bank 3's copy-back crossing stuck at 1, so that the
       core launches without waiting for its core-running flag (bank, seed 3,
       mutant 108)
     - ``copy_reset`` fails at 909 and 833 ps, and so does ``core_reset``, on a
       copy of ``bank_registers.v`` with this change
   * - bit 3 of a bank's settle counter stuck at 1, so that the count runs 16
       steps instead of 32 (drawn at the top when the count was 16; no draw of
       this RTL holds it)
     - ``copy_reset`` fails at 833 ps, 25 core cycles after its fourth pulse, on
       a copy with this change; it passes at 909 ps, where 18 core cycles reach
       past two ring cycles
   * - the settle count started at 4 or at 8 (drawn at bank seeds 1 and 4 when
       the count was 16; no draw of this RTL holds it)
     - counts of 28 and 24 pass ``copy_reset`` at both periods (copies of the
       earlier RTL of the bank's register node): in a simulation without delays
       a count of 18 or more at 833 ps, and of 16 or more at 909 ps, lets the
       ring side enter its reset before the first launch

Draws at seeds 1 to 4
~~~~~~~~~~~~~~~~~~~~~

Each level was also checked on four more draws (``signoff run
signoff/LEVEL.toml --only mutants --seed N``). The table gives the mutants
caught of 30 over all modules and of 20 in control logic, by the design's own
bench, which is what binds at a release, and for the bank also with the bank
testbench beside it. The bars are 26 and 14. The bank's draws were run with the
bench and RTL of release 1.5 (runs mut-bank-1.5-s1 to s4, in
``build/so-mut-bank-N``), and the top's draws with those of release 1.5 too
(run mut-hub-1.5, in ``build/so-mut-hub-N``).

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - All modules
     - All modules, with the bank testbench
     - Control logic
     - Control logic, with the bank testbench
   * - bank
     - 1
     - 28
     - 29
     - 19
     - 19
   * - bank
     - 2
     - 26
     - 27
     - 20
     - 20
   * - bank
     - 3
     - 30
     - 30
     - 18
     - 18
   * - bank
     - 4
     - 29
     - 29
     - 19
     - 20
   * - top
     - 1
     - 27
     -
     - 20
     -
   * - top
     - 2
     - 29
     -
     - 19
     -
   * - top
     - 3
     - 26
     -
     - 19
     -
   * - top
     - 4
     - 25 (fails the bar)
     -
     - 20
     -

Every draw passes both bars with the design's own bench but the top's draw at
seed 4, which catches 25 of 30 (83.3%) against the sign-off command's 85%.
Each of its five survivors stands in the tables below: the reset value of
a pseudo-LRU group (mutant 5), the reset of port 3's restart register
(mutant 12), the ASID field of a result that is not an eviction (mutant 13),
a bitmap register file's write clock gate always open (mutant 27), and bank
7's ring reset synchronizer stuck released (mutant 2), which differs from the
design only for a write still crossing when the ring reset falls. The miss
stays open, since no test places such a write. The bank testbench's
``test=errors`` catches three of the bank's survivors: the kind's bit 2 kept in
cycles without a response (seed 1, mutant 6), the hit of a lookup or fill
stuck at 0 in the write-back (seed 2, mutant 19) and the hit flag of stage 7
stuck at 1 (seed 4, mutant 91). The settle count mutants that the bank's draws
at seeds 1 and 4 held while the count was 16 are no longer drawn, since the
counter's text changed with its width. Seed 3 holds a mutant that only the
held-word assertion shows (mutant 108, section Mutants that only the held-word
assertion shows).

These survivors of the draws change nothing that any port of the level shows,
in any cycle, in a simulation without delays:

.. list-table::
   :header-rows: 1

   * - Mutant (draws)
     - Why no port shows it
   * - reset value of one set group's pseudo-LRU bits, or their reset lost
       (bank 2, top 3 and 4)
     - a victim is chosen only when all four ways are valid, and each way
       became valid through a fill since the last core reset or flush. Each
       fill writes the root bit and the bit of its own pair, so all three bits
       have been written before any victim is read. A flush clears the valid
       bits and keeps these bits, so the same holds after a flush.
   * - write flag of a ring node taken inverted in every cycle without a first
       byte (bank 1, top 2)
     - the flag is read only at the third byte of a frame, which comes exactly
       two cycles after the first because a gap restarts the byte count. By
       then it has been inverted twice.
   * - the lookup decode of stage 7 that also takes an epoch switch (bank 2)
     - the match against the operation three ahead only selects that
       operation's write-back record, and an epoch switch writes no tag and no
       bitmap, so nothing is forwarded.
   * - test pin of the stage 7 clock gate inverted, so that the gate is always
       open (bank 2)
     - stage 7 then loads stage 6 in every cycle. Stage 6 holds the last valid
       operation between operations, which stage 7 already holds.
   * - read clock gate of a bitmap register file always open, or its read
       enable stuck at 1 (bank 1 and 4), write clock gate always open (top 4)
     - the macro still samples its read or write enable pin, and a read that no
       operation started is not taken by stage 6, whose registers load only
       with a valid operation.
   * - clock of one request buffer entry of port 0 inverted (top 1)
     - the entry is written only while it is free, or while the buffer is empty
       and the port register bypasses it, so taking its data half a cycle early
       takes the same data and nothing reads it in that half cycle. In silicon
       it is a hold hazard, which the timing checks cover.
   * - reset of the register that starts port 3's restart message lost (top 4)
     - the register takes the head's valid bit, which the core reset clears at
       its first edge, so it is 0 from the second cycle of any core reset, and
       the message stage behind it is reset too.
   * - response valid of station 0 stuck at 1 (top 3)
     - the capture then takes bank 0's held answer in every cycle. A held switch,
       clear or flush answer can count only for an operation of the same kind,
       and every bank answers that operation in the same cycle, so the close or
       flush still ends when the real answers arrive.
   * - the epoch close's bank answers cleared in every cycle of the wait for
       the hub syncs but the last, instead of in the last alone (top 3,
       mutant 21)
     - the answers are read only while the banks answer the switch and the
       clear, not during the wait. A hub sync enters its port's order queue
       at least two cycles before it can complete, so the wait lasts at least
       one cycle with a sync outstanding, and the answers are 0 when the clear
       starts either way.
   * - the core side of a bank's write crossing never reset by the ring
       reset (``ring_reset_held_n`` stuck at 1, bank 3, mutant 91; the first
       stage of bank 7's ring reset synchronizer stuck at 1, top 4, mutant 2)
     - a ring reset clears the source side's hold flag with its request, so
       after it the core side only follows the request's return to zero and
       delivers nothing, whether it was reset or not. Only a write that is
       still crossing when the ring reset falls can end otherwise, taken where
       the design drops it, and no test places a write there. The core side's
       own reset also sets its state after power-on, which the simulations
       start from zeros.
   * - the ASID field of a result that is not an eviction (top 1, 3 and 4)
     - the top reads a result's VMID and ASID only for an eviction, whose ASID
       comes from the victim's tag, the set and the bank number.
   * - port 2's sync identifier store also written in a cycle that bypasses it
       (top 3)
     - a sync bypasses the store only when the store is empty, so the write
       goes to the free slot at its write pointer, which the next stored sync
       writes again before any read reaches it.

Neither bench can catch the following survivor, although a port shows it in some
cycle:

.. list-table::
   :header-rows: 1

   * - Mutant (draws)
     - Where it shows, and why no test can expect it
   * - the round-robin pointer of the in-flight read arbiter moved in idle
       cycles (top 1)
     - it changes which port's message leaves first when several ports wait
       after an idle cycle. The interface leaves that order free.

Three more kinds survived the top's draws of release 1.3, while the register map
gave no time for the ring copies: the second stage of the copy-back crossing's
request synchronizer inverted, STATUS bit 1 held only while the flush request
waits (top 1), and an epoch close that keeps its switch answers (top 3). The
map now gives those times, and ``copies`` and ``status`` fail on hand-made copies
of each of them (section Ring copies and STATUS timing). Release 1.5's draws
of the top hold neither of the first two. The drawn mutant of the third (top
3, mutant 21) keeps the switch answers only when no hub sync is outstanding
in the wait, which never happens, so it survives, and the table above gives
the reason.
The bank's draws of release 1.5 catch every mutant of the copy-back crossing
that they hold but mutant 108.

The bench was run in the four-state simulator on the RTL, where it gives the same
results as in Verilator after the crossings were made to treat an unknown reset as
asserted.

The 1.2 GHz grade
-----------------

The 1.2 GHz grade runs the same bench with ``+period_ns=0.833``, which its
design descriptions set, while ``ring_clk`` stays at 8 ns. Every run passes
at both grades with the watchdogs below (section Watchdogs). Until release
1.5 each test had one limit of 60,000 core cycles, or a larger one of its
own, and the run ``errors`` stopped at it at 833 ps (cycle 60,001; it needs
60,438), since its steps are paced by register accesses over the ring and a
ring cycle takes 9.6 core cycles at 833 ps against 8.8 at 909 ps.

Watchdogs
~~~~~~~~~

A test's limit guards against a hung run and checks nothing else. Each test
has one limit, counted from the start of the test: in ring cycles where the
test is paced by ring accesses, in core cycles where it is paced by the core,
so that it holds the same bound at both grades. Each limit is about 1.5 times
the test's longest measured length in its own unit, rounded up. The lengths
were measured on the RTL with the bench of release 1.5, at 909 and 833 ps
(``tb/run_bench.sh`` with ``BENCH_PERIOD_NS``; each run's log prints
``took N core cycles and M ring cycles``), and those of ``generations``,
``reset_writes``, ``write_window``, ``eviction_rate`` and ``copy_reset`` with the bench that added them. The margin column divides the
limit by the larger of the two lengths in the limit's unit.

.. list-table::
   :header-rows: 1

   * - Test
     - Limit
     - Core / ring cycles at 909 ps
     - Core / ring cycles at 833 ps
     - Margin
   * - ``workload``
     - 9,000 core cycles
     - 5,841 / 664
     - 5,942 / 619
     - 1.51
   * - ``latency``
     - 2,000 core cycles
     - 942 / 106
     - 980 / 102
     - 2.04
   * - ``syncs``
     - 15,000 core cycles
     - 9,653 / 1,097
     - 9,808 / 1,022
     - 1.53
   * - ``ports``
     - 26,000 core cycles
     - 16,852 / 1,917
     - 16,988 / 1,771
     - 1.53
   * - ``evict``
     - 14,000 core cycles
     - 8,808 / 1,001
     - 8,909 / 928
     - 1.57
   * - ``race``
     - 11,000 core cycles
     - 6,889 / 783
     - 6,999 / 729
     - 1.57
   * - ``bypass``
     - 10,000 core cycles
     - 5,905 / 671
     - 6,006 / 625
     - 1.67
   * - ``aliases``
     - 8,000 core cycles
     - 4,556 / 519
     - 4,702 / 490
     - 1.70
   * - ``random``
     - 10,000 core cycles
     - 6,267 / 712
     - 6,368 / 663
     - 1.57
   * - ``replacement``
     - 9,000 core cycles
     - 5,814 / 662
     - 5,962 / 622
     - 1.51
   * - ``broadcast``
     - 1,300 ring cycles
     - 7,488 / 851
     - 7,892 / 822
     - 1.53
   * - ``core_reset``
     - 2,400 ring cycles
     - 14,045 / 1,597
     - 14,702 / 1,532
     - 1.50
   * - ``ring_reset``
     - 1,900 ring cycles
     - 10,915 / 1,241
     - 11,786 / 1,228
     - 1.53
   * - ``errors``
     - 9,800 ring cycles
     - 56,884 / 6,470
     - 60,438 / 6,300
     - 1.51
   * - ``registers``
     - 10,300 ring cycles
     - 59,873 / 6,810
     - 65,186 / 6,795
     - 1.51
   * - ``inject_any``
     - 11,300 ring cycles
     - 65,743 / 7,478
     - 69,440 / 7,239
     - 1.51
   * - ``flush``
     - 1,800 ring cycles
     - 10,071 / 1,146
     - 10,627 / 1,108
     - 1.57
   * - ``poison``
     - 13,600 ring cycles
     - 79,364 / 9,028
     - 86,329 / 9,000
     - 1.51
   * - ``copies``
     - 3,000 ring cycles
     - 16,497 / 1,876
     - 17,849 / 1,861
     - 1.60
   * - ``status``
     - 2,000 ring cycles
     - 10,827 / 1,231
     - 11,757 / 1,226
     - 1.62
   * - ``generations``
     - 410 ring cycles
     - 2,388 / 272
     - 2,521 / 263
     - 1.51
   * - ``reset_writes``
     - 770 ring cycles
     - 4,463 / 508
     - 4,798 / 500
     - 1.52
   * - ``eviction_rate``
     - 9,500 core cycles
     - 6,168 / 701
     - 6,263 / 653
     - 1.52
   * - ``copy_reset``
     - 1,400 ring cycles
     - 8,200 / 933
     - 8,935 / 931
     - 1.50
   * - ``write_window``, by hand
     - 20,100 ring cycles
     - 104,920 / 11,934
     - 112,898 / 11,769
     - 1.68

A core-paced test still takes a few more core cycles at 833 ps (up to 3%),
from its register writes over the ring; a ring-paced test takes a few fewer
ring cycles (up to 7%), since its core steps are shorter in ring time.

The watchdog on a hub that stays silent, 4,000 core cycles without a message
while a request waits, stays in core cycles. Every request is answered by
the core clock's pipelines, and the ring only delays an answer where a test
holds it on purpose. The longest such wait measured was 1,496 core cycles
(``syncs``) at both periods; the longest that a ring access paces,
in ``copies``, grew from 1,234 core cycles at 909 ps to 1,347 at 833 ps. The
limit leaves 2.7 times the longest wait at both grades.

The bank bench (``tb/bank_tb.sv``) had one limit of 200 us of simulated
time. It now gives ``random`` a limit of 84,000 core cycles and ``errors``
one of 6,000 ring cycles, and any other test 10,000 core cycles. These
limits are not yet derived from measured lengths at both periods: that
measurement was not run, and stays open.

Three hung runs, each outside the run list (``tests/cases/hangs.txt``,
``make bench-hang``, ``tb/run_hang.sh``), show each kind of watchdog firing
at both periods. A run counts as expected when the named watchdog is its one
error and it ends in BENCH FAIL. CI runs them.

.. list-table::
   :header-rows: 1

   * - Run
     - Hang
     - Watchdog that stops it
   * - ``hang_credits``
     - port 0's mesh stop holds its invalidation channel, so twenty
       invalidations of port 1 wait on a credit that never returns
     - no message from the hub for 4,000 core cycles (cycle 4,918 at 909 ps
       and 4,989 at 833 ps)
   * - ``hang_idle``
     - the test waits for a fill acknowledgment with no fill sent
     - its limit of 10,000 core cycles
   * - ``hang_ring``
     - the test polls CORRECTED of bank 0 for an error that was never
       injected
     - its limit of 2,000 ring cycles (cycle 17,592 at 909 ps and 19,195 at
       833 ps)

A first form of ``hang_idle`` sent random fills while it waited for a sweep
that they never take: it took over 100 s of simulation for 10,000 core cycles
and was replaced by the idle wait before the bench landed.

Changes of the bench since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No check was removed or loosened, and none is behind a plusarg.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Commit
   * - ``cdc_handshake``: assertion ``held_word_stable``, every instance
     - a held word must not change while the ring side captures it; it found
       the two crossing faults of release 1.5
     - 12d2023
   * - tests ``copies`` and ``status``, in the runs ``evict,copies`` and
       ``random,status``
     - the register map's bounds on the age of the ring copies and on STATUS
       bits 1 and 3 (section Ring copies and STATUS timing)
     - 216e9a5
   * - a limit per test in core or ring cycles, in place of 60,000 core cycles
       or a test's own larger limit; the bank bench's limits per test in place
       of 200 us
     - a limit that holds at both grades (section Watchdogs)
     - 216e9a5
   * - hung runs and ``make bench-hang``
     - each watchdog seen to fire
     - 216e9a5
   * - each run prints its length in core and ring cycles and its longest
       wait for a message
     - the figures of section Watchdogs
     - 216e9a5
   * - the reference model expects each restart's generation to be the one
       before plus one, over ring resets and between the tests of a run, and
       takes the first after power-on as it comes; ``flush`` expects the
       generation before its ring reset plus one, where it expected 1
     - the top keeps the generation through both resets, and its flops start
       at any value
     - c32eefa
   * - test ``generations`` in the run ``core_reset,generations,reset_writes``
     - two restarts with a ring reset beside or under them carried one
       generation, so an agent's old answer and acknowledgment counted for the
       second restart and a new sync (section Restart rules)
     - e95121b
   * - test ``reset_writes`` in the same run
     - a top-node write made during a core reset reached the core after it
       when an odd number of top-node writes preceded it (section Restart
       rules)
     - e95121b
   * - test ``write_window``, run by hand
     - which ring writes around the end of a core reset reach the core, at the
       top and at a bank (section Ring writes around a core reset)
     - e95121b
   * - test ``eviction_rate`` in the run ``evict,copies,eviction_rate``
     - the interface document's fill rate when every fill evicts, measured and
       listed as a miss (section Evicting fills at full rate)
     - aa89144
   * - test ``copy_reset`` in the run ``core_reset,generations,reset_writes,copy_reset``,
       with core reset pulses shorter than a core cycle
     - a bank's copy-back must be reset on the ring side before it launches
       again after the shortest core reset (section Core resets with the
       copy-back in flight)
     - aa89144

Tests of INJECT_BIT
-------------------

The bank register INJECT_BIT moves an injected error to any bit of a bitmap word
or of a tag field. Release 1.2 added it, with the tests below, as a patch to a
copy of the sources, and release 1.3 holds both in the RTL and the bench. For
these tests the register file model (``models/fakeregfile_128x64.v``) hands
each write to the bench, and the reference model predicts the stored words.

Stored words
~~~~~~~~~~~~

At the ports an error at one position looks like an error at any other: a single
error is corrected and counted the same wherever it lies. The bench therefore
compares the words that the register files store with the words that the
reference model predicts.

The register file model hands out each write through the package
``fakeregfile_record_pkg`` while its bit ``recording`` is set: the instance path
from ``%m``, the address, the data and mask, the word that the write leaves, and
the time. The model's function is unchanged. The bench takes the bank from
``u_bankN`` in the path and the memory from ``u_tag0``, ``u_tag1`` or
``u_bitmap0`` to ``u_bitmap3``. The same names stand in the escaped flat names
of a netlist (``\u_bitmap2.u_macro``) and in the copy that the sign-off
command's gate-level simulation writes, so the bench does not reach inside the
design.

While recording is on, the reference model predicts every register file write,
with the error that the core copies of INJECT and INJECT_BIT put into it. It
encodes a bitmap word with the code of the specification (section Memories)
and flips the injected bits. A tag write gives the installed way's 23-bit field,
with position 0 and the positions above 22 on the parity bit and position ``n``
from 1 to 22 on tag bit ``n - 1``.

.. list-table::
   :header-rows: 1

   * - Write
     - Checked against the prediction
   * - bitmap word
     - all 64 bits, with the mask all ones
   * - tag word
     - the mask, which covers the installed way's field and bits 63:46; bits
       63:46 zero; the installed way's field; the other way's field as the last
       recorded write to that word left it

Every predicted write must appear, in order for each word, and any other write of
a register file fails the run. A failure prints the bits that differ from the
clean word beside the bits that should.

Runs and tests
~~~~~~~~~~~~~~

The sign-off command allows twelve runs, and release 1.1 has twelve, so one run
can hold a list of tests. ``+test=latency,inject_any`` runs ``latency`` from
power-on, then asserts both resets, starts fresh models and runs
``inject_any``. The watchdog counts from the start of each test, and a name that
the bench does not know fails the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Tests
   * - ``test=latency,inject_any``
     - ``latency`` as in release 1.1, then ``inject_any``
   * - ``test=registers``
     - ``registers`` as in release 1.1, with the INJECT_BIT cases below at its end
   * - the ten other runs
     - the test of the same name, as in release 1.1, five of them followed by
       one of the tests of section Tests of the table and the port limits

The new tests run in processes of their own, because the compiler takes many
minutes over the main process, which holds every other test.

Any-bit injection
~~~~~~~~~~~~~~~~~

``inject_any`` works in filtering mode, with four contexts in sets 5 and 9 of
every bank, one in each way. For each position ``N`` from 0 to 63 and each way
``w`` it writes INJECT with all three kinds to node 15, and INJECT_BIT to node 15
when ``w`` is 0. Every bank takes part in all 256 rounds and sees, from the port
of its number modulo 4:

.. list-table::
   :header-rows: 1

   * - Request
     - Stored word
     - At the ports
   * - fill that hits way ``w`` of set 5
     - bitmap with bit ``N`` flipped
     - none
   * - fill that hits way ``w`` of set 9
     - bitmap with bits ``N`` and ``(N + 1) mod 64`` flipped
     - none
   * - fill of a new context in set ``64 + N``, which takes way ``w``
     - tag field with position ``N`` flipped, and a clean bitmap
     - none
   * - by page in set 5
     - the corrected word
     - exactly the entry's agents
   * - by page in set 9
     - the broadcast bit alone, encoded
     - all agents
   * - by page in set ``64 + N``
     - none
     - all agents, the way poisoned

After every 16 positions CORRECTED, UNCORRECTABLE and PARITY of every bank must
each read the number of rounds since the last check (64), and a write to node 15
clears them. Then, at positions 37 (single) and
50 (double), bank 0 takes two fills of one context two cycles apart: the first
word holds the error, the second is clean, and the lookup after them counts
nothing. At the end each way of set 9 in every bank is evicted, each victim
holding the broadcast bit, and the model expects each eviction to go to all 56
agents. The run checks 12,487 stored words, 6,146 of them with an injected error.

INJECT_BIT in the registers test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every read-back of the bank registers in ``registers`` now reads address 0x07 as
well. The released checks stay as they were, the write of 0xFF to the unused
address 0x06 included. At its end the test adds these cases:

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Expected
   * - INJECT_BIT written in every bank with its own value and bits 7:6 set, then
       0x95 to node 15
     - each bank reads its value without bits 7:6, then 0x15; the top reads 0 at
       0x07
   * - bank 4: INJECT_BIT 40, INJECT parity and single, INJECT_BIT 13, a fill
     - INJECT still reads both bits; tag bit 12 and bitmap bit 13 flipped
   * - bank 2: INJECT_BIT written as 0xD3, a ring reset alone, INJECT single, a
       fill, a lookup
     - INJECT_BIT reads 0 in every bank; bitmap bit 19 flipped; corrected and
       counted once
   * - bank 1: INJECT_BIT 45, a core reset alone, INJECT single, a fill, a lookup
     - INJECT_BIT reads 45 before and after; bitmap bit 0 flipped; corrected and
       counted once

Results
~~~~~~~

All twelve runs passed on the RTL and bench of release 1.2:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time (``run_bench.sh``)
   * - ``test=workload``
     - pass
     - 2.0 s
   * - ``test=latency,inject_any``
     - pass
     - 3.5 s
   * - ``test=syncs``
     - pass
     - 0.8 s
   * - ``test=evict``
     - pass
     - 1.1 s
   * - ``test=broadcast``
     - pass
     - 0.4 s
   * - ``test=core_reset``
     - pass
     - 1.0 s
   * - ``test=ring_reset``
     - pass
     - 1.2 s
   * - ``test=errors``
     - pass
     - 4.7 s
   * - ``test=race``
     - pass
     - 0.4 s
   * - ``test=bypass``
     - pass
     - 0.3 s
   * - ``test=random``
     - pass
     - 0.8 s
   * - ``test=registers``
     - pass
     - 3.2 s

The script's runs took 19.4 s on a loaded machine. The sign-off command's own
build of the bench ran them in 16 to 19 s in the bank's check, against its 40 s.
The figures of the present run list are in sections Runs and Coverage and
mutants.
The figures of the ``workload``, ``latency`` and ``evict`` runs are those of
release 1.1. Building the bench with ``run_bench.sh`` took 16 minutes, against
10 for release 1.1.

In release 1.2 the sign-off command's checks of the ECO levels ran the bench on
the patched RTL, on the patched bank's synthesis and on the ECO layout's final
netlist, and measured coverage and mutants:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Bar
   * - lines, bank
     - 99.4%
     - 90%
   * - branches, bank
     - 97.8%
     - 90%
   * - lines, top with the banks
     - 99.7%
     - 90%
   * - branches, top with the banks
     - 98.6%
     - 90%
   * - bank mutants caught, all modules
     - 29 of 30
     - 26 of 30
   * - bank mutants caught, control logic
     - 18 of 20
     - 14 of 20

The draw holds one mutant of the new decoder, bit 20 of the position's one-hot
select stuck at 1 where it takes back the parity flip. It is caught, since a tag
injection at position 0 then gives no parity error. The survivors are those of
release 1.1.

At the top (run hub-eco, with the patched bank's RTL) the bench catches 27 of
30 mutants over all modules and 20 of 20 in control logic. The mutant of the
correction's syndrome constant for data bit 27 in way 3 of bank 7, which
survived release 1.1 because no port could place an error on that bit, is
caught by ``test=latency,inject_any``. The three survivors are those of release
1.1 argued above: the read enable pin of bank 5's tag register file 1, bit 3 of
the settle counter, and the second stage of the copy-back crossing's request
synchronizer. The launch data mutant of bank 4 is set aside again.

Two more draws (``--seed 2`` and ``--seed 3``) were run for review. They held
four more mutants of the new logic, and each was caught: bit 49 of the double
error forced on (``inject_any``), the ring copy's write enable stuck at 0
(``registers``), the INJECT_BIT address decode of the write launch stuck at 0
(``inject_any``) and bit 18 of the tag field stuck at 0 (``evict``). The third
draw caught 29 of 30 and 18 of 20. The second caught only 23 of 30 and 19 of 20,
with seven survivors in logic of release 1.1 that no run of release 1.1 catches
either: a VMID
bit above those that the bench's contexts use, stuck at 0 in the tag compare;
the reset value of one set group's pseudo-LRU state; a flush one cycle ahead;
the test pin of a clock gate; the hit flag in a response's fields; a constant of
the lookup decode; and the flush term of one set group's clock gate enable.

The gate-level simulation of the bank's ECO sign-off runs every run with the
patched bank's synthesis and with the ECO layout's final netlist in place of
bank 0, from three random starts and from all ones, and all pass. Before the
layout existed, the two runs that hold the new tests were also run with the
patched synthesis in place of every bank, with the same 4,423 and 8 stored
words checked as on the RTL.

Bad inputs
~~~~~~~~~~

The new checks were seen to fail on copies of the patched RTL that were broken
on purpose:

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - Outcome
   * - tag bit ``n`` instead of ``n - 1`` flipped for position ``n``
     - ``test=latency,inject_any``
     - at position 0 in way 0 of banks 0 and 4 the stored tag field differs in
       bits 0x400001 instead of 0x400000, and later lookups have other targets
       than the model's (26 errors)
   * - double error without the wrap from bit 63 to bit 0
     - ``test=latency,inject_any``
     - at position 63 the stored words differ in bit 63 alone, and the lookups
       correct them where the model expects uncorrectable words (30 errors)
   * - core copy of INJECT_BIT not cleared by a core reset
     - ``test=registers``
     - after the core reset the error lands at bit 45 instead of bit 0

What is not checked
~~~~~~~~~~~~~~~~~~~

- Stored words are compared only in ``inject_any``, in the INJECT_BIT part of
  ``registers`` and for the two single errors of ``flush``. The other runs check
  the ports and the ring.
- INJECT_BIT is always written at least 24 core cycles before the write that
  takes the error. A write that crosses in the cycle of that write, where either
  position is allowed, is not tried.
- The rewrite within three cycles is tried only at positions 37 and 50 in bank 0.
- An eviction of an uncorrectable way is checked only in set 9, once per way and
  bank, at the end of the run.
- The four-state simulator was not run on the bench of release 1.2 or 1.3.
