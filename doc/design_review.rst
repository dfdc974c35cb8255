Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked only from the requirements and the plan. They worked concrete cases through
it and reported faults that they could show. A second review of the plan added the
cases S1 to S5. Each row gives the failing case, its severity, the fix in the
design, and the test or run that covers it. A run named in the last column is a
run of the top-level testbench (see the verification document); "open" means that
the covering test or run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An invalidation by ASID that removes the entry lets a later by-page
       invalidation of the same context from another port miss an agent whose
       by-ASID message is still in the mesh.
     - high
     - Only replacement removes an entry. By-ASID clears the bitmap and adds the
       old agents to the eviction shadow (see S5).
     - message model; run ``test=review``
   * - R2
     - A bypass that matched only the set used a stale way match: two fills of a
       new context one cycle apart took two ways.
     - high
     - Set and context matches against the three older operations are computed at
       edge 4 and override the SRAM way match at edge 7.
     - pipeline model; run ``test=pipeline``
   * - R3
     - Sync acknowledgments that shared the request credits deadlocked behind a
       sync waiting for a full tracker.
     - high
     - Acknowledgments have their own credit class and buffer, drained every
       cycle. Hub syncs use four reserved tracker entries.
     - message model; run ``test=syncs``
   * - R4
     - One hub sync per eviction halved the fill rate and filled the tracker.
     - high
     - Evictions are confirmed per epoch, one hub sync per port and epoch. The fill
       rate of four per cycle is stated for fills that hit or take a free way.
     - runs ``test=workload`` and ``test=evictions``
   * - R5
     - A single shadow vector could neither release one eviction nor stay bounded.
     - high
     - Two epoch vectors per bank. An epoch's vector is cleared only after every
       hub sync that closed it has completed.
     - pipeline model; run ``test=evictions``
   * - R6
     - During eviction bursts the shadow sends by-page invalidations to most agents.
     - medium
     - Accepted as conservative. The epoch scheme keeps the window short, and the
       interface document states the cost.
     - run ``test=evictions`` reports mean targets per invalidation
   * - R7
     - A fill acknowledgment arriving after the eviction that removed the record
       lets the agent install an untracked translation.
     - high
     - Agent contract: an invalidation covering a context that arrives while the
       fill is unacknowledged or the walk runs cancels the install.
     - message model; run ``test=review``
   * - R8
     - A core reset alone lost records and left the mesh stops with stale credits.
     - high
     - ``core_rst_n`` resets the hub and its mesh stops together. The hub leaves
       reset in broadcast mode until an invalidate-all and its sync complete.
     - run ``test=resets``
   * - R9
     - Credited bank channels allowed one request in six cycles.
     - high
     - Bank channels have no flow control. The top reserves every result's place at
       issue.
     - run ``test=latency`` (back-to-back fills to the nearest and farthest bank)
   * - R10
     - A bank outline sized at synthesis left no room for placement growth.
     - high
     - The bank is sized at 52% from the placed area, and the top outline is
       derived from it at RTL freeze.
     - floorplan check in CI
   * - R11
     - A bank fed over its whole M5 pins hid the drop along its straps.
     - medium
     - The top lands on the bank's M5 straps every 10 um or less, and the bank's
       own drop analysis is fed at those points.
     - open: static IR at both levels
   * - R12
     - Per-port eviction queues reserved at issue pushed the top past its estimate.
     - medium
     - Small per-port fill slots and one shared eviction buffer, sized in the
       design specification.
     - synthesis cell count per unit
   * - S1
     - Two fills one cycle apart in ways 0 and 1 share a tag word. The second
       writes back the first way's stale tag, and the first context is lost.
     - high
     - The newest tag and bitmap words of the set are forwarded by set and way,
       whatever their context, into the decision, the write-back and the eviction
       payload.
     - pipeline model; run ``test=pipeline``
   * - S2
     - Evictions cancel walks, so contexts that share a full set can evict each
       other for ever.
     - high
     - Evictions have their own operation code. An agent finishes the walk, uses
       the result once without installing it, and acknowledges later syncs only
       after that.
     - message model; run ``test=evictions``
   * - S3
     - After a core reset an old acknowledgment completes a new sync, and lost fill
       reports leave agents waiting.
     - high
     - The hub sends a restart on every port and discards an agent's
       acknowledgments until it answers. Agents repeat unanswered reports and
       syncs.
     - message model; run ``test=resets``
   * - S4
     - An epoch is cleared while one of its evictions is still on its way to the
       top.
     - high
     - An epoch switch passes through every bank in order with its lookups. Hub
       syncs are appended only after all eight banks have answered.
     - message model; run ``test=evictions``
   * - S5
     - Agents are never removed from a live entry, so the filter drifts towards
       broadcast.
     - medium
     - An invalidation by ASID clears the bitmap and adds the old agents to the
       open shadow epoch.
     - run ``test=review``
