Interface of the TLB invalidation hub
=====================================

The hub filters TLB invalidations for a die of 56 agents: 48 cores (agents 0 to 47)
and 8 system MMUs (agents 48 to 55). For each translation context, a VMID and an
ASID, it records which agents have reported a fill, and it sends each invalidation
only to those agents as a multicast bitmap. This document specifies everything that
you can see at the hub's ports and registers. It is written so that you can verify
the hub from it alone. The internal structure is described in the design
specification; the ring registers are listed in the register map.

Agent ``a`` has the home mesh port ``a / 14`` (integer division). Its requests
arrive on its home port and its completions leave on it. The mesh delivers the
messages of one hub port to one agent in order, and the messages of one agent to its
home port in order, except that a sync acknowledgment may pass its agent's requests
while they wait for a request credit. It gives no order between hub ports.


Ports
-----

Every mesh input and output is registered at the port. ``N`` is 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.1 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously, released through a synchronizer
   * - ``meshN_req_valid``, ``meshN_req_data``
     - in
     - 1, 96
     - core
     - Ingress message from the mesh stop of port ``N``
   * - ``meshN_req_credit``
     - out
     - 1
     - core
     - Returns one credit of the request class
   * - ``meshN_ack_credit``
     - out
     - 1
     - core
     - Returns one credit of the acknowledgment class
   * - ``meshN_inv_valid``, ``meshN_inv_data``
     - out
     - 1, 128
     - core
     - Invalidation channel: multicast message to the agents in its target bitmap
   * - ``meshN_inv_credit``
     - in
     - 1
     - core
     - Returns one credit of the invalidation channel
   * - ``meshN_cpl_valid``, ``meshN_cpl_data``
     - out
     - 1, 16
     - core
     - Completion channel: message to one agent
   * - ``meshN_cpl_credit``
     - in
     - 1
     - core
     - Returns one credit of the completion channel
   * - ``ring_clk``
     - in
     - 1
     -
     - Register ring clock, 125 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low, asserted asynchronously, released through a synchronizer
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring
     - Register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring
     - Register ring output
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - core
     - Scan shift enable; test mode forces every clock gate on and bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - core, ring
     - Scan chains 0 to 2 on ``core_clk``, chain 3 on ``ring_clk``; ``scan_out`` is low while ``scan_en`` is low

Hold ``scan_en`` and ``test_mode`` low in functional mode.


Flow control
------------

Every mesh channel is a valid signal with data, and a credit return in the opposite
direction. Data is defined only in a cycle with valid high. Between transfers
``meshN_cpl_data`` holds the last completion sent, but ``meshN_inv_data`` can change
while ``meshN_inv_valid`` is low. A pulse of one cycle on a credit output returns
one credit. On ``meshN_inv_credit`` and ``meshN_cpl_credit``, every cycle with the
input high returns one credit. A sender holds one credit for each entry of the
receiver's buffer and sends only while it holds a credit. A message sent without a
credit is a protocol violation and its outcome is undefined.

.. list-table::
   :header-rows: 1

   * - Channel
     - Receiver
     - Credits after reset
     - Credit returned when
   * - Ingress, request class
     - hub
     - 4 per port
     - the request leaves the port's request buffer. A request that is dropped or
       carries a reserved code never enters the buffer, and its credit is returned
       without waiting for the requests ahead of it (at most one credit pulse per
       cycle).
   * - Ingress, acknowledgment class
     - hub
     - 4 per port
     - the acknowledgment is processed. An acknowledgment on ``meshN_req_valid`` in
       the cycle ending at edge ``t`` gives ``meshN_ack_credit`` high in the cycle
       after edge ``t + 2``.
   * - Invalidation
     - mesh stop
     - set by the mesh stop
     - set by the mesh stop
   * - Completion
     - mesh stop
     - set by the mesh stop
     - set by the mesh stop

After ``core_rst_n`` rises, the hub's first credit pulse is in the cycle after the
third ``core_clk`` edge, and from that cycle on the hub takes credits on
``meshN_inv_credit`` and ``meshN_cpl_credit``. The hub returns its initial credits
one per cycle on each credit output. It holds no credits for its own outputs until
the mesh stop returns them. The hub accepts up to 15 credits on each output channel.
Acknowledgments are drained every cycle, so they never wait for requests to make
progress.


Message formats
---------------

Fields are listed from the most significant bit.

Ingress message, 96 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:92
     - operation
     - see the table of ingress operations
   * - 91:86
     - agent
     - the agent that sent the message, 0 to 55
   * - 85:70
     - VMID
     -
   * - 69:54
     - ASID
     -
   * - 53:18
     - page
     - virtual page number (48-bit address, 4 KB pages)
   * - 17:10
     - tag
     - requester's tag. In a sync acknowledgment, the sync identifier in bits 13:10,
       and bits 17:14 are ignored. In a restart acknowledgment, the restart
       generation.
   * - 9:0
     - spare
     - ignored

Invalidation message, 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:124
     - operation
     - see the table of invalidation operations
   * - 123:108
     - VMID
     -
   * - 107:92
     - ASID
     -
   * - 91:56
     - page
     - page number; for a sync, the sync identifier in bits 59:56 and zero above
   * - 55:0
     - targets
     - bit ``a`` set sends the message to agent ``a``

Completion message, 16 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:14
     - kind
     - 0 fill acknowledgment, 1 sync done, 2 and 3 not used
   * - 13:8
     - agent
     - the agent that receives it
   * - 7:0
     - tag
     - the tag of the request that it answers


Ingress operations
------------------

Bit 3 of the operation selects the credit class: 0 for the request class, 1 for
the acknowledgment class.

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
     - What the hub does
   * - 0x1
     - fill report
     - Records the agent in the context's entry, then sends a fill acknowledgment to the agent. The acknowledgment leaves only after the write-back of the entry.
   * - 0x2
     - invalidate by page
     - Looks up the context and sends an invalidation by page to the recorded agents.
   * - 0x3
     - invalidate by ASID
     - Looks up the context, sends an invalidation by ASID to the recorded agents, and clears the entry's bitmap.
   * - 0x4
     - invalidate by VMID
     - Sends the invalidation to all 56 agents without a lookup.
   * - 0x5
     - invalidate all
     - Sends the invalidation to all 56 agents without a lookup.
   * - 0x6
     - sync
     - Sends a sync to the port's accumulated targets, and a sync done to the requester when they have all acknowledged.
   * - 0x8
     - sync acknowledgment
     - Clears the agent's bit in the sync that the identifier names.
   * - 0x9
     - restart acknowledgment
     - Marks the agent as restarted, see section Core reset.
   * - others
     - reserved
     - The message never enters the buffer. Its credit is returned, and nothing else happens.

A request-class message is dropped in the same way (credit returned, nothing else)
when its agent is above 55, when it arrives on a port other than its agent's
home port, or when its agent's restart acknowledgment of the current generation has
not arrived since the last core reset (section Core reset). The last test is made as
the message passes the ingress port register, in the agent's own order, so a
request right behind the restart acknowledgment is taken.

Invalidation operations:

.. list-table::
   :header-rows: 1

   * - Code
     - Operation
     - Fields
   * - 0x2, 0x3, 0x4, 0x5
     - invalidation by page, ASID, VMID, all
     - VMID, ASID and page as received
   * - 0x6
     - sync
     - VMID and ASID zero, sync identifier in the page field
   * - 0x7
     - eviction
     - VMID and ASID of the replaced context, page zero
   * - 0xA
     - restart
     - VMID and ASID zero, the restart generation in the low eight bits of the page field (message bits 63:56), all 56 targets set


Contexts and the table
----------------------

A context maps to one of 1024 table indexes:

``index[9:0] = ASID[9:0] ^ VMID[9:0] ^ {4'b0, VMID[15:10]} ^ seed[9:0]``

``index[2:0]`` selects one of eight banks and ``index[9:3]`` one of 128 sets in that
bank. Each set has four ways. The seed is a ring register, 0 after a ring reset.
Each way holds one context, with a valid bit, a poisoned bit, a 56-bit agent bitmap
and a broadcast bit. Valid and poisoned bits are cleared by a core reset and by a
flush.

The targets of an operation are its agents in the table, with every agent set when
its broadcast bit is set or an error forces a broadcast. An invalidation by page or
by ASID also targets every agent in its bank's eviction shadow (section Eviction
shadow).

A fill report of agent ``a`` for context ``C``:

1. If ``C`` is in a way of its set, bit ``a`` of that way's bitmap is set.
2. Else, if the set has a way that is neither valid nor poisoned, the lowest such
   way takes ``C`` with only bit ``a`` set.
3. Else, the pseudo-LRU victim among the ways that are not poisoned takes ``C``
   with only bit ``a`` set. The victim's context is evicted: the hub sends an
   eviction message for it to the victim's agents on the fill's port, and the
   victim's agents enter the eviction shadow.
4. Else (all four ways poisoned), nothing is recorded.

The fill is acknowledged in every case. A pseudo-LRU tree of three bits per set is
updated by every fill that records its context, and by nothing else.

An invalidation by page targets the entry's agents and leaves the entry as it is.
An invalidation by ASID targets the entry's agents, clears the entry's bitmap and
broadcast bit, and adds the old agents to the eviction shadow. Replacement is the
only way that an entry leaves the table.


Order
-----

Every operation of a port, requests and acknowledgments apart, takes its place in
that port's order when it leaves the port's request buffer. Requests leave the
buffer in arrival order. Every message that the hub sends because of an operation
leaves on the port that the operation arrived on, after every message that
earlier operations of that port cause:

- the invalidation of an invalidation request,
- the eviction of a fill report, which leaves on the invalidation channel, and the
  fill acknowledgment, which leaves on the completion channel,
- the sync of a sync request.

Sync dones apart, a port's messages leave in one order over both channels, so a
message that waits for a credit on one channel holds back the other. A sync done is
sent as soon as its sync completes (section Syncs).

An invalidation, eviction or sync whose target bitmap is empty is not sent; it
keeps its place in order and leaves nothing. It still waits at the head of its
port's order until the hub holds an invalidation credit, but it uses none. Operations of different ports are in no fixed order
against each other, and neither are their messages.

Operations that meet on one resource have these outcomes:

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two operations of one port on one context or one set
     - Take effect in arrival order.
   * - Operations of different ports on one bank in one cycle
     - The bank takes one per cycle, chosen round-robin over the ports; the order is free.
   * - Operations on one set, in any order at the bank
     - Each one sees the effect of every earlier operation at that bank, with no gap.
   * - Fill report and invalidation of one context from different ports
     - The order is free. If the fill is taken first, the invalidation targets the agent. If not, the invalidation does not target it (unless the entry or the shadow lists it already), which is safe because the agent walks only after the fill acknowledgment.
   * - Two fills of one new context
     - The first takes a way, the second finds it; a context never occupies two ways that are not poisoned.
   * - Sync and invalidations of the same port
     - The sync covers every invalidation and eviction sent before it on that port.
   * - Acknowledgments of one sync from several ports in one cycle
     - All are taken in that cycle.
   * - A request when its resource is full
     - It waits in the port's request buffer, and every later request of that port waits behind it. Other ports go on.

Resources that make a request wait: the in-flight store (shared by every
invalidation request, see the design specification for its depth), the sync
tracker (12 entries for requesters), the fill acknowledgment slots (10 per port),
the eviction buffer (9 entries per port, one reserved by every fill in flight), and
the per-port order queue (24 entries). At most one invalidation request and one
sync request are taken per cycle across the four ports.


Syncs
-----

The hub keeps a 56-bit accumulated target bitmap ``T[p]`` for each port ``p``. Every
invalidation and eviction sent on port ``p`` ORs its targets into ``T[p]``, in the
order of sending. A restart does not enter ``T[p]``. When a sync reaches the head of
its port's order, the hub sends it on port ``p`` with targets ``T[p]``, takes
``T[p]`` as the sync's pending bitmap, and clears ``T[p]``. In broadcast mode the
sync is sent to all 56 agents, and all 56 are its pending bitmap: a sync's pending
bitmap is always its target bitmap. Each sync acknowledgment clears its agent's bit.
A sync completes when its pending bitmap is empty and every earlier sync of its port
has completed. Syncs of one port therefore complete in order, so a sync can wait for
agents that other requesters of its port targeted since the previous sync. The sync
done carries the requester's agent and tag.

A sync with an empty pending bitmap is not sent. It completes once it has passed the
head of its port's order, which waits for an invalidation credit, and the earlier
syncs of its port have completed.

The tracker has 16 entries. Entries 0 to 11 serve requesters; the sync identifier
is the entry number. Entries 12 to 15 serve the hub's own syncs, one per port
(entry ``12 + p``). An acknowledgment whose identifier names a free entry, or an
entry whose pending bit for that agent is already clear, is discarded. So is an
acknowledgment of either kind that names an agent above 55 or arrives on a port
other than its agent's home port.


Eviction shadow
---------------

An eviction or an invalidation by ASID is still on its way in the mesh when the
table no longer lists its agents. A later invalidation of the same context from
another port would miss them. To close that race, each bank keeps two shadow
vectors, one per epoch, each of 56 agent bits and a broadcast bit. One epoch is
open. An eviction or an invalidation by ASID ORs its old agents into the open
vector of its bank, and every invalidation by page or by ASID in that bank targets
both vectors as well as its entry.

The hub closes the open epoch when its vector is not empty and the other epoch is
free:

1. It sends an epoch switch through each of the eight banks, in order with their
   lookups.
2. When all eight banks have answered, every eviction and invalidation by ASID of
   the closed epoch has reached its port's order. The hub then appends one hub sync
   to the order of each port that carries one of them.
3. When every one of those hub syncs has completed (at once, if there were none),
   the hub sends an epoch clear through each bank, which empties the closed
   vector. The epoch is then free.

A hub sync is sent like any sync but has no requester and sends no sync done.


Broadcast mode, flush and seed
------------------------------

The hub leaves a core reset in broadcast mode. In broadcast mode every
invalidation and sync targets all 56 agents; fills are recorded and acknowledged,
and the table, the shadow and the replacement state are updated as in filtering
mode. Evictions target the victim's agents in both modes.

Because the table is empty after a core reset, software leaves broadcast mode only
after an invalidate-all and its sync have completed, by setting FILTER in the top's
CONTROL register. A seed change follows the same procedure: write FLUSH, write the
new seed, send an invalidate-all and a sync, and set FILTER once the sync is done. A
flush clears every valid and poisoned bit in every bank, and returns the hub to
broadcast mode, because the table no longer lists the agents that hold
translations. It is sent through the banks in order with their lookups. A seed
change while the hub filters has no defined outcome.

CONTROL bit 0 reads the core's mode, not the last value written, so a
read-modify-write of CONTROL after a core reset or a flush keeps broadcast mode.


Errors
------

Each way's tag has a parity bit, and each bitmap word a SEC-DED code. A tag parity
error in a valid way marks that way poisoned, and an invalidation by page or by ASID
in a set that has a poisoned way is a broadcast. A fill in a set with a poisoned way
is recorded as usual, and its eviction targets the victim's agents. Replacement
skips poisoned ways until a flush. A single-bit error in the bitmap of the way that
an operation uses is corrected, written back and counted. An uncorrectable bitmap
error makes the operation a broadcast, and the word is written back with the
broadcast bit set and the bitmap cleared. An eviction of such a way targets all 56
agents.

Errors are injected through the bank's INJECT register. The selected error is
applied to the next tag or bitmap word that the bank writes to its SRAM. Operations
that follow within three cycles of that write in the same set see the word as it was
meant to be written; later ones see the error. If one of those three operations
rewrites the word, the injected error is gone.

The bank's INJECT_BIT register selects the
position N of the bit that the error flips, so you can place an error at any bit
of a bitmap word or of a tag. The register map gives the numbering. The outcomes at the ports are the same
at every position:

- A single-bit bitmap error is corrected on the next lookup that uses that way,
  counted once in CORRECTED, and written back corrected.
- A double-bit bitmap error at positions N and N + 1 (63 and 0 for N = 63) makes
  the next lookup that uses that way a broadcast with the error flag, and counts
  once in UNCORRECTABLE. The word is written back with the broadcast bit set and
  the bitmap cleared, so an eviction of that way targets all 56 agents.
- A tag error makes the way poisoned on the next lookup of its set while the way
  is valid, and counts once in PARITY.

The bank takes the position when it writes the word, not when you write INJECT.
If you write INJECT_BIT between a write of INJECT and the word write that takes
the error, the error goes to the new position. A read of INJECT_BIT returns the
ring copy. A ring reset sets the ring copy to 0 and a core reset sets the core's
copy to 0, and each leaves the other copy as it is. After a core reset alone a
read still shows the last value written while the core uses position 0. After a
ring reset alone a read shows 0 while the core keeps the old position. The two
copies agree again after your next write of INJECT_BIT. With INJECT_BIT at 0 a
single error flips bitmap bit 0, a double error bitmap bits 0 and 1, and a tag
error the parity bit.

A poisoned way never hits. A fill of a context whose only copy is in a poisoned way
installs it again in another way, so a context can occupy a poisoned way and one
other way. Every invalidation by page or by ASID in that set is a broadcast in any
case. The pseudo-LRU tree of a set has a root bit (1 points at ways 2 and 3) and one
bit for each half (1 points at the odd way). A fill that records its context in way
``w`` points the root at the other half and that half's bit at the other way. The
victim is found from the root down; at each node the walk takes the half or way that
the bit points at, unless every way there is poisoned.


Agent contract
--------------

The hub's function relies on these rules of the agents and their mesh stops.

- An agent starts a page walk for a context only after the fill acknowledgment of
  its fill report.
- An invalidation by page, ASID, VMID or all that covers a context, arriving while
  the agent's fill report for that context is unacknowledged or its walk runs,
  cancels the install. The agent reports the fill again before it walks again.
- An eviction does not cancel a walk. An eviction that arrives while the walk runs
  lets the agent finish the walk and use the result once without installing it.
  An eviction that arrives while the fill report is unacknowledged marks that
  report, so that the walk after the acknowledgment is used once and not installed.
  In both cases the agent drops any installed translation of the context.
- An agent acknowledges a sync after it has applied every earlier message of that
  hub port and finished every walk that an earlier eviction let run. It does not
  wait for a fill acknowledgment to do so.
- After a core reset, see section Core reset.

Core reset
----------

``core_rst_n`` resets the hub and its four mesh stops together. The hub's flops are
reset synchronously, so from the first ``core_clk`` edge after ``core_rst_n`` falls
until the synchronizer releases the reset, no port accepts a transfer and the credit
and valid outputs are low. The reset clears the table, the shadow, the tracker, the
order queues and all credits, sets broadcast mode, and resets the error counters.
The ring registers keep their values, but the core's copies of them return to their
defaults until the first ring write of each register after the reset ends. A ring
write whose frame passes its node more than three ring cycles before ``core_rst_n``
rises is lost, one that passes it after ``core_rst_n`` rises takes effect, and one in
between may do either.

Some messages of the agents are lost in the reset, and others are still in the mesh.
An invalidation that a requester sent before the reset may be lost, so a restart
acts as an invalidate-all at every agent. After the reset the hub sends a restart
message on each of the four ports, each as that port's first message, with the hub's
restart generation in the low eight bits of the page field (message bits 63:56). The
generation advances by one at the end of every core reset, and nothing else changes
it, so no two successive restarts carry the same generation, whatever the resets.
After power-on it holds an arbitrary value, for either release order of the two
resets. Agents only echo it.

An agent that receives a restart drops every translation and cancels every install
and walk, as for an invalidate-all. It drops every acknowledgment that it has not
yet sent for a sync received before that port's restart, and every completion that
arrives on a port before that port's restart. The hub drops every request of an agent
until its restart acknowledgment arrives, so fill reports and syncs from before the
reset, still in the mesh, are never answered. Once it has received the
restart of one generation from all four ports, it answers with a restart
acknowledgment carrying that generation in its tag field (message bits 17:10). Until then it
sends no sync acknowledgment. The hub discards every sync acknowledgment from an
agent whose restart acknowledgment of the current generation has not arrived, and
every restart acknowledgment of another generation. After answering, the agent
repeats every invalidation that no sync done has covered, then every fill report
and sync that the hub did not answer. A request that an agent sends between the
reset and its answer is dropped by the hub, and is repeated by this rule.

Because every agent has dropped its translations before it can acknowledge a sync
after the reset, the first sync done after a core reset implies that no agent holds
a translation from before the reset.


Ring reset
----------

``ring_rst_n`` resets the register ring alone. From the first ``ring_clk`` edge
after ``ring_rst_n`` falls until the synchronizer releases the reset, the ring
neither takes nor sends bytes, and ``ring_out_valid`` is low. The ring takes bytes
again from the third ``ring_clk`` edge after ``ring_rst_n`` rises. The ring
registers return to their defaults, and the core's copies keep their values until
the next ring write. Core traffic, the restart generation and the agents' restart
acknowledgments are not affected, so you may assert ``ring_rst_n`` alone at any
time.


Latency and throughput
----------------------

An invalidation by page or by ASID without contention is loaded into the egress port
register 11 core cycles after the ingress port register took the request, for every
bank. If the request is on ``meshN_req_valid`` in the cycle ending at edge ``t``,
``meshN_inv_valid`` is high in the cycle after edge ``t + 11``. The requirement is
13 cycles at most. A fill acknowledgment without contention leaves one cycle later,
12 cycles after the ingress register took the fill report. An eviction leaves in the
same cycle as its fill's acknowledgment. Invalidations by VMID and all contexts and
syncs need no bank, and leave as soon as their port's order allows.

Each bank takes one lookup per cycle. The four ports together sustain four fill
reports per cycle when their contexts lie in different banks, and one invalidation
per cycle, given the credits of the ingress and invalidation channels. These rates
assume that a mesh stop can send a message in the cycle after a credit pulse, so
that four credits cover the loop. An invalidation by ASID that clears an entry with
agents adds them to the shadow, so a stream of such invalidations closes an epoch as
soon as the other epoch is free, and each close takes two bank cycles and one
message slot on each port concerned. With agents that acknowledge a sync 1 to 4
core cycles after it arrives, such a stream ran at 0.85 to 0.88 invalidations per
cycle on eight seeds (run asid-stream-1). The testbench's workload run reaches 0.94
because most of its invalidations by ASID find an entry that an earlier one has
already cleared. A fill that evicts sends an eviction on its port's invalidation
channel, which it shares with invalidations.

Fills that evict do not reach the requirement's one fill per cycle on each port.
A port's nine eviction entries are each held from the fill's issue until its
eviction leaves, and every eviction of a context with agents enters the shadow,
whose epoch closes take two bank cycles each and send hub syncs, whose
acknowledgments share the port's ingress channel. In the testbench's
``eviction_rate`` run, where every fill evicts a context with agents, a port
sustains 0.622 fills per cycle alone and the four ports 2.483 together, against
1 and 4. When the evicted contexts belong to agents of the other three ports in
turn, a port sustains 0.805.


Register ring
-------------

The ring is a daisy chain of byte-wide stages on ``ring_clk``. It runs from
``ring_in_*`` through the top's node and the nodes of banks 0 to 7 to ``ring_out_*``.
Each node delays the bytes by one ``ring_clk`` cycle, so a frame leaves nine cycles
after it entered.

A frame is three consecutive bytes with ``ring_in_valid`` high, followed by at least
one cycle with it low:

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Meaning
   * - 0
     - 7
     - 1 write, 0 read
   * - 0
     - 6
     - done; 0 when sent, set by every node that the frame addresses
   * - 0
     - 5:4
     - zero
   * - 0
     - 3:0
     - node: 0 top, 1 to 8 banks 0 to 7, 15 every bank node (write only; the top node ignores it)
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data, or read data on return

A node that the frame addresses performs the write, or replaces byte 2 with the
register's value on a read, and sets done. Other nodes pass the frame unchanged. A
read of an unused address returns 0 with done set; a write to it or to a read-only
register changes nothing but sets done. A read addressed to node 15 is answered by no
node. Done is set as byte 0 passes, so a frame shorter than three bytes leaves its
node with done set but has no effect. Bytes after the third pass unchanged. The
register map lists the registers of each node.

A write takes effect in the core domain a few core cycles after the frame passes
the node. A read returns a copy of core state that is
between 3 and 7 ring cycles old at a bank node, and between 4 and 8 at the top
node, at both speed grades. The register map gives the exact rule, section Ring
copies of core state, and the core edges at which each register changes.
