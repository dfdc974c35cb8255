Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked only from the requirements and the plan. They worked concrete cases through
it and reported faults that they could show. A second review of the plan added the
cases S1 to S5. The changes that followed were reviewed again from the requirements
and the specification alone, which gave the cases V1 to V19. The floorplan
that put the bank's register files in two columns, at the second freeze, was
reviewed from the requirements and the changed specification alone, which gave
the cases F1 to F7. Each row gives the failing case, its severity, the fix in the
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
     - message model; run ``test=race``
   * - R2
     - A bypass that matched only the set used a stale way match: two fills of a
       new context one cycle apart took two ways.
     - high
     - Set and context matches against the three older operations are computed at
       edge 4 and override the SRAM way match at edge 7.
     - pipeline model; run ``test=bypass``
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
     - runs ``test=workload`` and ``test=evict``
   * - R5
     - A single shadow vector could neither release one eviction nor stay bounded.
     - high
     - Two epoch vectors per bank. An epoch's vector is cleared only after every
       hub sync that closed it has completed.
     - pipeline model; run ``test=evict``
   * - R6
     - During eviction bursts the shadow sends by-page invalidations to most agents.
     - medium
     - Accepted as conservative. The epoch scheme keeps the window short, and the
       interface document states the cost.
     - run ``test=evict`` reports mean targets per invalidation
   * - R7
     - A fill acknowledgment arriving after the eviction that removed the record
       lets the agent install an untracked translation.
     - high
     - Agent contract: an invalidation covering a context that arrives while the
       fill is unacknowledged or the walk runs cancels the install.
     - message model; run ``test=race``
   * - R8
     - A core reset alone lost records and left the mesh stops with stale credits.
     - high
     - ``core_rst_n`` resets the hub and its mesh stops together. The hub leaves
       reset in broadcast mode until an invalidate-all and its sync complete.
     - run ``test=core_reset``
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
     - The top lands on the bank's M5 straps every 8 um or less, and the bank's
       own drop analysis is fed at those points. Fed at the earlier 10 um
       points, the bank dropped 1.80% at its register files, and its straps
       were widened to 0.312 um.
     - bank sign-off drop check at the 10 um landing points (runs bank-ir-1
       and bank-signoff-4); the top's at its modeled bumps (run
       release-1.1)
   * - R12
     - Per-port eviction queues reserved at issue pushed the top past its estimate.
     - medium
     - Small per-port fill slots. The shared eviction buffer of the plan could not
       keep four fills per cycle: every fill in flight must reserve an entry, so 32
       entries are needed whatever the occupancy. The buffer has 36 entries in four
       per-port groups, which saves the write and read ports of a shared one. The
       top's cell count stands far above the estimate, with its counts per unit in
       the design specification.
     - synthesis cell count per unit; run ``test=workload``
   * - S1
     - Two fills one cycle apart in ways 0 and 1 share a tag word. The second
       writes back the first way's stale tag, and the first context is lost.
     - high
     - The newest tag and bitmap words of the set are forwarded by set and way,
       whatever their context, into the decision, the write-back and the eviction
       payload.
     - pipeline model; run ``test=bypass``
   * - S2
     - Evictions cancel walks, so contexts that share a full set can evict each
       other for ever.
     - high
     - Evictions have their own operation code. An agent finishes the walk, uses
       the result once without installing it, and acknowledges later syncs only
       after that.
     - message model; run ``test=evict``
   * - S3
     - After a core reset an old acknowledgment completes a new sync, and lost fill
       reports leave agents waiting.
     - high
     - The hub sends a restart on every port and discards an agent's
       acknowledgments until it answers. Agents repeat unanswered reports and
       syncs.
     - message model; run ``test=core_reset``
   * - S4
     - An epoch is cleared while one of its evictions is still on its way to the
       top.
     - high
     - An epoch switch passes through every bank in order with its lookups. Hub
       syncs are appended only after all eight banks have answered.
     - message model; run ``test=evict``
   * - S5
     - Agents are never removed from a live entry, so the filter drifts towards
       broadcast.
     - medium
     - An invalidation by ASID clears the bitmap and adds the old agents to the
       open shadow epoch.
     - run ``test=race``
   * - V1
     - An eviction reaches an agent while its fill report for that context is unacknowledged; the agent later walks and installs a translation that no entry lists.
     - high
     - Agent contract: such an eviction marks the report, and the walk after the acknowledgment is used once and not installed.
     - run ``test=evict`` with completions held back
   * - V2
     - An invalidation lost in a core reset is followed by its requester's sync, which completes after the reset.
     - high
     - A restart acts as an invalidate-all at every agent, and no sync can complete before every agent has answered the restart.
     - message model; run ``test=core_reset``
   * - V3
     - An acknowledgment held by an agent across the restart, or a restart acknowledgment from an earlier reset, clears a bit of a new sync that reuses the entry.
     - high
     - Restart generation in the restart and its acknowledgment; agents drop unsent acknowledgments of syncs received before the restart.
     - message model; run ``test=core_reset``
   * - V4
     - A reset of one side of a ring-to-core crossing delivers the held transfer, for example turning filtering on after a core reset.
     - high
     - The crossing ignores the old request level after a reset of either side and delivers nothing on a source reset (already in the RTL).
     - run ``test=core_reset``, run ``test=ring_reset``
   * - V5
     - A write to node 15 also reaches the top node, whose registers share the banks' addresses, so clearing counters changes the seed.
     - high
     - Node 15 addresses the bank nodes only.
     - run ``test=ring_reset``
   * - V6
     - In broadcast mode a sync goes to all 56 agents but waits only for the port's accumulated targets; the extra acknowledgments complete a later sync in the same entry.
     - high
     - A sync's pending bitmap is always its target bitmap.
     - run ``test=broadcast``
   * - V7
     - A flush while filtering drops every record and the hub keeps filtering.
     - high
     - A flush returns the hub to broadcast mode.
     - run ``test=errors``
   * - V8
     - Fill reports and fill acknowledgments from before a core reset are answered or taken after it.
     - high
     - The hub drops an agent's requests until its restart acknowledgment; the agent drops completions of a port until that port's restart.
     - message model; run ``test=core_reset``
   * - V9
     - After a core reset CONTROL still reads FILTER as set, so a read-modify-write turns filtering on before the invalidate-all.
     - medium
     - CONTROL bit 0 reads the core's mode.
     - run ``test=core_reset``
   * - V10
     - The two documents gave the fill acknowledgment different latencies, and at the longer one ten slots per port fall short of one fill per cycle.
     - medium
     - One statement of the latency; the sustained workload measures the rate.
     - run ``test=workload``
   * - V11
     - An unsent message with empty targets was said to keep an invalidation credit, which would stop the port.
     - medium
     - It waits for a credit to be present and uses none.
     - run ``test=random``
   * - V12
     - Four request credits cover the credit loop only if the mesh stop sends in the cycle after a credit pulse.
     - medium
     - The interface states this assumption of the rates.
     - none: an assumption about the mesh stop
   * - V13
     - The longest bus segment is about 400 um, not 200 um, so the stated slack was too large.
     - low
     - The specification gives the length and a budget of about 510 ps.
     - bus plan segment tables from flat timing (run release-1.1)
   * - V14
     - The interface did not say that a rewrite within three cycles removes an injected error.
     - low
     - Stated.
     - run ``test=errors``
   * - V15
     - Whether a poisoned way can hit, and which victim replacement picks with poisoned ways, was not stated.
     - low
     - A poisoned way never hits; the tree encoding and walk are stated.
     - run ``test=errors``
   * - V16
     - Each epoch close takes two bank cycles and a message slot per port, so a stream of by-ASID invalidations runs below one per cycle.
     - low
     - Accepted; the interface states the cost.
     - run ``test=workload`` (0.94 invalidations by ASID per cycle)
   * - V17
     - The outcome of a fill and an invalidation of one context from different ports was wrong when the invalidation goes first.
     - low
     - Corrected: the agent is not targeted, which is safe because it walks only after its acknowledgment.
     - run ``test=race``
   * - V18
     - Requests from an agent above 55 or on a port other than its home port had no stated outcome.
     - low
     - Dropped like reserved codes.
     - run ``test=race``
   * - V19
     - The documents gave two rules for freeing an in-flight entry.
     - low
     - One rule: freed when its message is taken into the egress stage.
     - run ``test=syncs``
   * - F1
     - With M5 straps only at the top's landing pitch of 10 um, a register file
       column 8.36 um wide can fall between two strap pairs and get no supply.
     - high
     - The bank's own M5 straps run every 5.4 um over the whole core, so each
       column has two pairs over it, joined to every M4 supply bar; the
       specification states the grid.
     - sign-off grid and ir checks, run bank-signoff-4
   * - F2
     - The columns' straps meet no rail, so the bank's supply is three grids
       joined only through the top's M8, and the bank's own drop can't be
       shown alone.
     - medium
     - A ring of 0.12 um on M4 and M5 in the core margin joins every strap at
       both ends; the bank's drop is fed only at the top's landing points.
     - sign-off grid check, drop 0.44% (north row) and 0.44% (south row),
       run bank-signoff-4
   * - F3
     - Stacked 0.54 um apart, the second and third register file's pins lie
       0.012 and 0.024 um off the M4 tracks.
     - medium
     - None. The router reached all of their pins with no violation; a gap of
       0.576 um would put them on the tracks at the same bank height.
     - sign-off routing and drc checks, run bank-signoff-4
   * - F4
     - A row in a gap between stacked register files is 8.36 um long and gets
       no tap cell.
     - medium
     - The rows within 2 um above and below a register file are cut
       (``MACRO_ROWS_HALO_Y``), so the gaps hold no row.
     - CI floorplan check (keep-outs clear), sign-off placement check
   * - F5
     - The segment from the strip to the column 3 stations has about 20 um
       left for detours within the 230 um of the budget.
     - medium
     - None in the plan; each segment is timed with extracted wires of both
       levels.
     - ``make segment-table`` (bus plan)
   * - F6
     - The outline's figures in the specification did not add up (222.6
       against 222.8 um, 90,323 against 90,310 um2, 45 to 95 against 46 to
       94 um).
     - low
     - Corrected: the height is rounded up to whole rows, and the mouth lies
       10 um east of the first column.
     - ``make check-outline-hub``
   * - F7
     - Scan, reset and strap pins had no stated side and could face a full
       column on the bank's east or west edge.
     - low
     - Every signal pin of the bank stands on the spine edge.
     - CI floorplan check (pins on the south edge)


Review of the release 1.2 ECO plan
----------------------------------

The release 1.2 ECO adds the bank register INJECT_BIT to the released layouts.
Its plan was reviewed in the same way, from the requirements, the released
documents and the plan of the ECO, with a search for faults at limits, resets,
mode changes, the mechanics of the ECO and the targets. That gave the cases E1
to E5. The ECO starts from the release 1.1 database, called the start below. The
runs named in the last column are sign-off runs of the ECO and runs of the
release 1.2 testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - No bound on every path of the start can hold. Injection at any position
       puts a gate in front of every write-data pin of the six register files,
       on the paths that carry the register files' extra hold, and the new flops
       load clock nets that already exist.
     - high
     - The write-data paths into the register files and the clock nets that the
       ECO touches are changed paths and are repaired to the flow's margins.
       Every other path keeps its sign-off margin, and its movement is
       reported.
     - ECO bank sign-off (runs bank-eco and release-1.2); the worst moved
       paths of the start in run record eco-1
   * - E2
     - The ports can't tell one error position from another. A single error
       gives the same corrected bitmap and the same count at every position, so
       an INJECT_BIT that is ignored or numbered wrongly passes every check at
       the ports, and mutants of the position decode survive.
     - high
     - After each injection the testbench compares the word stored in its model
       of the register file with the word as it was meant, on the RTL and on the
       netlist.
     - runs ``test=latency,inject_any`` and ``test=registers`` of the release 1.2
       testbench; the bank's mutants
   * - E3
     - Editing the RTL in place breaks the rule for ECOs. With the RTL changed,
       make can no longer rebuild release 1.1, and its stage dependencies lay
       the bank out again.
     - high
     - The RTL and testbench changes are patches in ``eco/`` that make applies
       to a copy. The frozen design rebuilds the start, and the ECO has
       sign-off configurations of its own.
     - rebuild of the start, checked against the digests recorded from release
       1.1; the release run from an empty build folder
   * - E4
     - Falling back to a new layout of the bank contradicts the frozen top. A
       bank laid out again changes its clock insertion and port timing, which
       the frozen top can't balance again (flat skew is 84.9 of 100 ps).
     - medium
     - After three failed attempts the best figure stands as a pending row. The
       bank is not laid out again.
     - run records of the ECO attempts
   * - E5
     - Nothing checked that the top stays as released. A top whose routing runs
       again on the new bank views passes a keep list that names no layers.
     - medium
     - The top keeps its base layers and every metal and via layer, carried
       forward from the start.
     - frozen check of the top's ECO sign-off

Release 1.3 holds INJECT_BIT in the RTL and the bench and lays both levels out
again from them, so the patches of E3 and the start's digests are gone. The
ECO's scripts, its sign-off configurations and their ``[frozen]`` tables stay as
the block's ECO stage (``make functional-eco``), which works on the current
release's routed bank. Release 1.3 changes no part of the architecture, so it
had no review round of its own.


Review of the 1.2 GHz grade plan
--------------------------------

The 1.2 GHz grade runs the same RTL, floorplan and pins as the released block
with a core period of 833 ps (see the budgets document, section Core clock at
the bank, 1.2 GHz grade). Its plan was reviewed before the grade's work in the
same way, from the requirements, the released documents and the plan, with
cases worked at the shorter period. That gave the cases G1 to G5. The runs
named in the last column are runs of the grade's layout flow, measurements and
sign-off at the levels bank-1200 and hub-1200.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The period is a variable of the sign-off modes and never reaches the
       layout. The constraints set a core period of 909 ps and a bank bus
       budget of 700 ps in every mode but shift, the layout flow reads them
       without a mode, and the design descriptions carry 0.909. Placement, the
       clock tree and repair then size the bank for 909 ps while sign-off
       judges 833 ps, and the bank's write data goes from +32.5 to -43.5 ps.
     - high
     - One make variable, ``GRADE``, sets the period and the bank's budget for
       synthesis, the layout flow, the timing views, the design descriptions
       and the sign-off modes. The constraints read both in every mode.
     - the grade's flow log and the SDC that the flow writes, both at 833 ps
       (run speed-1); the grade's sign-off
   * - G2
     - The compare stage after the register file read was not computed again.
       The register file's 218 ps clock to output with its 10% derate, 50 ps
       of setup and 27 ps of uncertainty take a fixed 317 ps of the cycle. At
       833 ps the stage's logic has 516 ps instead of 592 ps, so any path
       of the stage with less than 76 ps of slack at 909 ps must get faster
       logic, and a Vt swap can't shorten the fixed part.
     - high
     - The release's measured slack on the paths from the read to stage 6
       decides at the grade's first placement whether the stage must change
       inside.
     - the grade's first placement, its path report by class (run speed-1)
   * - G3
     - A port path was counted as internal, and the reset kept its 700 ps
       budget. The bank's worst path at 1.1 GHz, +25.1 ps, is a request bit
       through the port buffer and a hold cell. ``core_rst_n`` shares the
       request entry, and at 700 ps outside it would get 106 ps inside against
       the 157 ps that it uses.
     - high
     - The whole entry (``req_*``, ``core_rst_n``, ``rsp_*``) is derived
       again, to 620 ps outside and 186 ps inside.
     - the port budgets of the bank-1200 sign-off; the 1.2 GHz budget table
       of the budgets document
   * - G4
     - The hold buffers have little room under their 5% cap once the cones
       into the register files get faster. The top has 2,195 of 49,711 placed
       cells (4.42%), and SLVT on the write-data cone also shortens the short
       paths into pins that need 108 ps of hold.
     - medium
     - SLVT only past the point where the short paths branch off, a budget of
       hold cells for each level, and hold split by stage and endpoint on the
       grade's first layout.
     - ``make hold-split`` on the grade's first layout; the hold-buffer
       measurement of each grade
   * - G5
     - The top's drop was estimated too low. Its worst node is the clock root
       on the ungated SLVT tree, whose 1.7711% grows with the clock rate to
       1.7711% x 1.091 = 1.93% of the top's 2.0% share.
     - medium
     - The plan takes 1.93%. If the drop passes the share, the grid near the
       clock root is strengthened first.
     - the drop check of hub-1200

The review found that the rest of the plan holds at 833 ps. The worst bus
segment keeps about +79 ps, and the top's own register and port paths keep
about +4.5 ps. The bank's split of 620 ps outside and 186 ps inside fits both
sides, and the mesh ports keep 396 ps inside the hub. The borrow of the lockup
latches, the clock insertion and skew, and the SLVT share stay within their
limits.
