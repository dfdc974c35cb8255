Protocol models
===============

The hub's protocol is checked by two Murphi models before its RTL is
written. The message model follows the messages between the hub and the
agents, and the bank pipeline model follows one bank cycle by cycle. Both are
explicit-state models, run with Rumur, and both must pass before a protocol
change lands in the specification.

Running the models
------------------

You run both models from the top of the repository::

    make model

``make model-message`` and ``make model-pipeline`` run one model each.
Rumur generates a C verifier in ``build/model/``, which is compiled with
``cc -O2 -mcx16`` and run on 4 threads. A model fails when the verifier
reports an error, exits with an error status, or runs past 300 s. Its log is
``build/model/message.log`` or ``build/model/pipeline.log``, and a failure
ends with the trace of states that leads to it.

``make model-faults`` turns off each protocol rule that the models found
necessary, one at a time, and passes only if every such model fails. It
shows that the checks can fail and reproduces the cases in
``model/counterexamples.rst``.

The models are not part of CI.

Message model
-------------

The message model (``model/message.m``) contains the hub, two agents and two
hub ports. Agent 0 has home port 0 and agent 1 has home port 1. The table is
one set of one way, so a fill of the second context evicts the first. Each
context is alone in its VMID.

The bank is atomic per operation. Its responses pass through a two-entry
queue to the top, which sends them on the port's egress, so the top sees a
response some time after the bank updated its table. The epoch switch and
clear operations go through the same queue. Each hub port has one FIFO
channel to each agent that carries both the invalidation and the completion
channel, and each agent has one request buffer and one acknowledgment
buffer of depth 1 at its home port. Nothing orders two hub ports.

An agent holds, per context, one of these states: idle, reported (fill
unacknowledged), walking, walking for one use after EVICT, and holding. As a
requester it sends one invalidation (by page, ASID, VMID or all) and then a
SYNC, and waits for SYNC_DONE. The tracker has one requester entry and one
reserved hub-sync entry per port.

The hub starts settled and filtering. Each run allows three starting events
in total, each a fill report, an invalidation with its sync, or a core reset,
of which there are at most two. Everything that follows from them
(evictions, epoch switches, hub syncs, restarts, repeated requests) is
explored without a bound. A core reset advances the restart generation,
clears the hub's state and its ingress buffers and, for each port, either
drops the messages still in the hub or keeps them in the mesh. The hub then
sends RESTART with the new generation on each port, runs in broadcast mode
and leaves it after an INV_ALL and its SYNC have completed. A second reset can
come before the agents have answered the first, so restarts and answers of
two generations meet.

The hub and the agents follow the restart rule of the interface: the
invalidate-all at every RESTART, the generation in RESTART and RESTART_ACK,
the drop of requests at the ingress port register until the answer, and the
repeat of unanswered requests after it.

The message model checks the following:

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - ownership
     - When a requester accepts SYNC_DONE, no agent still holds, or walks
       for, a context that its invalidation covered and whose walk started
       before that invalidation was sent (ghost state per requester).
   * - order
     - A sync completes only after every invalidation, EVICT and RESTART
       sent before it on its port has arrived. An epoch is cleared only
       after every message and bank response of that epoch has arrived.
   * - restart
     - When a requester accepts a SYNC_DONE sent after a core reset, no
       agent holds, or walks for, a context whose fill the hub recorded
       before that reset (ghost generation per walk).
   * - unexpected messages
     - A FILL_ACK, SYNC_DONE, SYNC, RESTART or acknowledgment that the
       receiving state does not expect is an error. Agents use no tags, so
       a completion that answers a request dropped or repeated across a
       reset is unexpected, and so is a second RESTART_ACK of one
       generation.
   * - deadlock
     - No state is stuck. The only state with nothing left to do is a
       settled one, which the model marks with an idle rule.
   * - no livelock of walks
     - A fill is reported again only after a requester's invalidation has
       cancelled it or after a restart, so EVICT never restarts a walk.

Bank pipeline model
-------------------

The pipeline model (``model/pipeline.m``) contains one bank with two sets of
four ways, two tag words per set (two ways each), one bitmap word per way,
the valid, poison and pseudo-LRU flops, the two epoch vectors and the open
epoch. Contexts C0 and C1 map to set 0 and C2 to set 1, and the bitmap has
two agents. Set 0 starts either clean or with ways 1 to 3 poisoned, so that
its two contexts evict each other through way 0.

Each cycle is one rule. It takes a new operation into the edge 4 register,
or a bubble, and moves the others one stage: SRAM read at edge 5, tag compare
at edge 6, the decision with the bypass at edge 7 and the write-back and
response at edge 8. The operations are FILL, INV_PAGE, INV_ASID,
EPOCH_SWITCH, EPOCH_CLEAR and FLUSH, five per run, so every pair of them
meets at distances 1 to 4. EPOCH_SWITCH and EPOCH_CLEAR follow the top's
order (clear only after the switch response returned, switch only when no
epoch is closing). The bank has no stall.

A reference table, updated at issue in program order, gives the expected
result of every operation. The model checks the following:

* Every response equals the reference's (hit, broadcast, recorded, targets,
  eviction victim and its bitmap, epoch tag).
* No context is valid in two unpoisoned ways of the view that edge 7 decides
  on.
* Whenever the pipeline is empty, the SRAM words, valid, poison, replacement
  state, epoch vectors and open epoch equal the reference.
* No recorded agent is lost. An agent recorded for a context is in that
  context's bitmap or in an epoch vector, and an agent moved into epoch e
  stays in epoch e's vector until EPOCH_CLEAR of e. Two overlapping
  evictions that share an agent across epochs are covered by this check.

Results
-------

Both models pass. The figures were measured with 4 threads on a shared
machine.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - message
     - 5,626,062
     - 20,907,531
     - 28 s
   * - pipeline
     - 12,883,991
     - 32,362,667
     - 215 s

An AG EF property (every state can reach a settled state) was also checked
on the message model, by adding ``liveness "settles" settled();`` to a copy of
it. It passed on the model as it stands, in 245 s, and on a version without
core resets and with channels of three messages, with 5,342,958 states in
219 s. Rumur's proof takes most of that time, so it is not part of ``make
model``.

Decisions in the models
-----------------------

These choices were made to write the models. The specification states each
rule that the hub or an agent must follow.

* The invalidation and completion channels of one hub port reach one agent
  in a single order. RESTART relies on this to separate old completions from
  new ones.
* An agent keeps at most one unacknowledged fill report per context. A
  covering invalidation that arrives while the report is unacknowledged
  marks it, and the FILL_ACK then triggers a new report instead of a walk.
* Agents use no tags. The hub's drop rule leaves no completion of an old
  request after the home port's RESTART, so every FILL_ACK and SYNC_DONE
  that an agent takes must match a request that it still waits for.
* EVICT that arrives while a fill is unacknowledged makes the coming walk a
  use-once walk, and every SYNC received after that EVICT is acknowledged
  only when that walk has finished or a covering invalidation has cancelled
  the fill.
* At the first RESTART of a new generation, an agent discards every
  SYNC_ACK it has not yet sent. Until its RESTART_ACK, it discards every
  SYNC from a port whose RESTART of that generation has not arrived, and
  holds the acknowledgment of a SYNC from a port whose RESTART has arrived.
* An agent can tell that a completion comes before its home port's RESTART
  only when another port's RESTART of a newer generation has already
  arrived. It then drops the FILL_ACK or SYNC_DONE. Otherwise it takes the
  completion, and the RESTART that follows cancels the walk.
* An agent keeps one pending answer. If a RESTART of a newer generation
  arrives before the answer is sent, the agent still sends it, and the hub
  discards it. The agent answers the newer generation when the latest
  RESTART from every port carries it. The model compares generations as
  numbers, because two resets cannot wrap the 8-bit count.
* Every request that an agent sent before its RESTART_ACK and that is still
  unanswered then is repeated after it, because the hub may have dropped it.
  An agent may send requests between a RESTART and its answer, and the hub
  drops them.
* The hub takes a RESTART_ACK as it passes the ingress port register, where
  it marks the agent for the requests behind it. The answer waits until the
  agent's earlier SYNC_ACK has left the acknowledgment buffer, so that SYNC_ACK
  is still discarded.
* A request that fails the drop test is dropped at the port register and
  never occupies the request buffer.
* RESTART counts as a multicast to all agents, so after a reset the first
  sync of each port waits for every agent. In this the model differs from
  the hub, which adds no restart to a port's accumulated targets, so that
  the hub's first sync of a port after a reset waits for every agent only
  while the hub is in broadcast mode.
* A core reset loses the requests in the ingress buffers and the messages
  still inside the hub, and keeps those already in the mesh.
* In broadcast mode every sync, the hub's own included, goes to and waits
  for both agents.
* A response records its port in an epoch only when it moved a non-empty
  bitmap into that epoch's vector. The top switches only when the open
  epoch has a recorded port and the other epoch is free.
* A hub sync takes and clears the port's accumulated targets, as a requester
  sync does, and syncs of one port complete in order. A requester sync that
  took an agent away from a later hub sync relies on this.
* In broadcast mode EVICT still goes to the victim's bitmap only, because
  the INV_ALL that ends broadcast mode removes translations held before the
  reset.
* A way written by an operation at distance 1 to 3 takes its way match from
  that operation's context match only if that operation installed or hit
  that way. A neighbour way that it rewrote unchanged keeps the match from
  the older operation or from the SRAM compare.
* A FILL writes the tag word and the bitmap word of its way. INV_ASID writes
  the bitmap word only when it clears a non-empty bitmap. INV_PAGE writes
  nothing.
* Valid, poison, pseudo-LRU, the epoch vectors and the open epoch are
  updated at edge 7, so the next decision sees them.
* A poisoned way never hits. The pseudo-LRU victim is found by the tree
  walk that turns to the other half when the chosen half has no unpoisoned
  way, and then takes the chosen way unless it is poisoned.
* EPOCH_CLEAR carries the number of the epoch to clear.

Limits of the models
--------------------

The message model leaves out the following: more than two agents and
ports, more than one bank and set, bank errors and poison, flush and seed
change, requester syncs with no invalidation before them, ring resets, more
than two core resets, and runs with more than three starting events (a core
reset counts as one). A run with four starting events did not finish in
15 minutes, and one in which the resets were not counted did not finish in
10. Its channels hold two messages and its bank response queue two entries,
so the hub stalls when a channel is full. The ack class is drained by a rule rather than every cycle.

The pipeline model leaves out parity and ECC errors (poison is only set at
the start), the response bus and the top, the register ring, and runs of
more than five operations. Set 0 holds only two contexts, so it evicts only
when it starts with three poisoned ways.

Counterexamples
---------------

The models found the cases below. Each is written as testbench steps in
``model/counterexamples.rst``.

.. list-table::
   :header-rows: 1

   * - case
     - model
     - fault
     - fix
   * - Eviction before the fill acknowledgment
     - message
     - A walk started after EVICT but before FILL_ACK was not covered by the
       hub sync, and a later SYNC completed while it ran.
     - The agent holds SYNC acknowledgments until that use-once walk
       finishes.
   * - Epoch closed before its last eviction returned
     - message
     - Hub syncs sent at the switch decision missed an eviction still in
       the pipeline.
     - Hub syncs only after every switch response returned (already
       specified).
   * - Invalidation dropped before the restart answer
     - message
     - An invalidation sent between the reset and the requester's answer was
       dropped, and only the SYNC was repeated.
     - The requester repeats every invalidation not covered by a SYNC_DONE.
   * - Old sync acknowledged after a reset
     - message
     - A SYNC sent before the reset was acknowledged after RESTART_ACK.
     - The agent discards a SYNC from a port whose RESTART has not arrived.
   * - Eviction that cancels a walk
     - message
     - Two contexts in one way evict each other's walks forever.
     - EVICT never cancels a walk (already specified).
   * - Translation kept across a core reset
     - message
     - The first SYNC_DONE after a reset arrived while an agent still walked
       a context recorded before it.
     - A restart acts as an invalidate-all (already specified).
   * - Fill report answered before the restart answer
     - message
     - A report sent just after the reset was answered, and its FILL_ACK
       arrived when the agent owed a repeat.
     - The hub drops requests until the restart acknowledgment (already
       specified).
   * - Request tested after the restart acknowledgment
     - message
     - A report waiting in the request buffer passed the test after the
       answer behind it.
     - The test is made at the ingress port register (already specified).
   * - Restart acknowledgment of an earlier generation
     - message
     - An answer to the first of two resets was taken as the answer to the
       second.
     - The hub discards answers of another generation (already specified).
   * - Report repeated before the answer
     - message
     - A report repeated at the home port's RESTART was dropped and never
       sent again, and the model deadlocked.
     - Agents repeat after answering (already specified).
   * - Two fills of one new context
     - pipeline
     - Two fills one cycle apart took two ways.
     - Way match from the precomputed context match (already specified).
   * - Stale neighbour in a tag word
     - pipeline
     - Words forwarded only from the same context left a stale tag in the
       neighbour way.
     - Forward the newest words of the set whatever the context (already
       specified).
