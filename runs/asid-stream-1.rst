Run asid-stream-1: invalidations by ASID that each clear an entry with agents
=============================================================================

The interface document, section Latency and throughput, gave the testbench's
workload run (0.94 invalidations by ASID per cycle) as the rate of any stream
of invalidations by ASID of entries with agents. That run picks its contexts
at random, with repeats, from those filled earlier, so most of its
invalidations find an entry that an earlier one has already cleared. Such an
invalidation adds no agent to the shadow and closes no epoch. This run
measures a stream in which every invalidation clears an entry that lists one
agent, so each one adds that agent to the shadow of its bank.

How it was run
--------------

A copy of the testbench of commit a9c306d in the build folder holds one more
test, ``asid_stream``, and is otherwise unchanged. The RTL, the reference
model, the mesh stops (15 credits on both output channels, drained every
cycle) and the agents (a sync acknowledged 1 to 4 core cycles after it
arrives) are the committed ones. The hub leaves broadcast mode, 1200 contexts
are filled (context ``i`` in bank ``i mod 8`` and set ``(i / 8) mod 128``,
each by one agent drawn from all 56), and every epoch is closed. Then the
four ports send invalidations by ASID of those contexts in order, port
``i mod 4`` taking context ``i``, at one per request credit. The run counts
the invalidations that leave on the four invalidation channels in 1000 core
cycles after 100 cycles of warm-up. The test added to the copy::

    task automatic test_asid_stream();
      bit [31:0] contexts [$];
      longint start_dispatched;
      longint start_invalidations;
      start_hub();
      leave_broadcast(0);
      $display("cycle %0d: 1200 contexts, one random agent each", cycle);
      for (int i = 0; i < 1200; i++) begin
        bit [31:0] c;
        c = context_of(i % 8, (i / 8) % 128, random_tag());
        contexts.push_back(c);
        plan(OP_FILL, random_range(0, 55), c, 0);
      end
      send_planned("fills");
      wait_quiet(20, 8000);
      settle_shadow();
      for (int i = 0; i < 1200; i++) begin
        plan(OP_INV_ASID, 14 * (i % 4) + (i / 4) % 14, contexts[i], 0);
      end
      traffic_kind = TRAFFIC_PLANNED;
      wait_cycles(100);
      start_dispatched = model.dispatched_total;
      start_invalidations = mesh.invalidations;
      wait_cycles(1000);
      $display("FIGURE asid_stream_dispatched %0d", model.dispatched_total - start_dispatched);
      $display("FIGURE asid_stream_invalidations %0d", mesh.invalidations - start_invalidations);
      for (int p = 0; p < PORTS; p++) begin
        if (planned[p].size() == 0) fail("ran dry");
        planned[p].delete();
      end
      traffic_kind = TRAFFIC_NONE;
      wait_quiet(20, 8000);
    endtask

with ``"asid_stream": test_asid_stream();`` in ``run_test`` and a limit of
40,000 core cycles in ``start_limits``. Each seed ran at 909 and at 833 ps
(``+test=asid_stream +seed=N +period_ns=P``), and every run ended in
BENCH PASS, so the reference model agreed with every message.

Results
-------

Invalidations that left in the 1000-cycle window, the same at both periods
since the stream is counted in core cycles:

.. list-table::
   :header-rows: 1

   * - Seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Invalidations
     - 867
     - 858
     - 859
     - 854
     - 880
     - 856
     - 855
     - 860

From the log of seed 4 at 909 ps::

    FIGURE asid_stream_dispatched 852
    FIGURE asid_stream_invalidations 854
    cycle 3232: asid_stream done, 2169 requests, 2254 messages
    BENCH PASS

The interface document now gives 0.85 to 0.88 per cycle for a stream in which
every invalidation by ASID clears an entry with agents, and 0.94 for the
workload run with the reason for the difference. The stream was not run with
other acknowledgment delays, and the copy's test is not part of the committed
bench, so no run of ``make`` repeats it.
