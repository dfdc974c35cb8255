Design specification of the TLB invalidation hub
================================================

The hub is built as eight copies of one hardened bank partition (``bank``) under a
top level (``hub``), in ASAP7 at 1.1 GHz, and in a second speed grade at 1.2 GHz
with the same RTL, cycle counts, floorplan and pins. Each bank holds one eighth of the context
table in six 128 x 64 SRAMs and performs one lookup per cycle. The top receives the
mesh traffic on the west edge, steers each context operation to its bank, merges the
results back into each port's order, tracks syncs and runs the register ring. What
the hub does at its ports is specified in the interface document; this document
describes how it is built.


Pipeline
--------

A context operation passes these register edges. Every bank has the same count.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 0
     - ingress port register
     - top, west edge
   * - 1
     - decode, hash, class split
     - top, west logic
   * - 2
     - bank arbitration, resource allocation, request launch
     - top, west logic
   * - 3
     - request station
     - top, spine channel
   * - 4
     - bank input register, set and context matches against older operations
     - bank, spine edge
   * - 5
     - SRAM read, six macros in parallel
     - bank
   * - 6
     - tag compare and parity, ECC syndrome
     - bank
   * - 7
     - correction, bypass, merge, replacement (the decision loop)
     - bank
   * - 8
     - SRAM write-back and bank output register
     - bank
   * - 9
     - response station
     - top, spine channel
   * - 10
     - response capture
     - top, west logic
   * - 11
     - merge, message assembly, egress port register
     - top, west edge

The bound is 13 cycles from the ingress register to the egress register. The
pipeline uses 11 and leaves two cycles of margin. Near banks have their stations
too, so the count does not depend on the bank.


Bank channel
------------

The top sends each bank at most one request per cycle, and the bank answers each
request with exactly one response four cycles after the request is taken into its
input register. There is no flow control. The top reserves the place for every
result before it sends the request.

Bank request, 48 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:45
     - operation
     - 0 fill, 1 invalidate by page, 2 invalidate by ASID, 3 epoch switch, 4 epoch clear, 5 flush, 6 and 7 unused
   * - 44:39
     - agent
     - the reporting agent of a fill; bit 39 names the epoch of an epoch clear
   * - 38:23
     - VMID
     -
   * - 22:7
     - ASID
     -
   * - 6:0
     - set
     - ``index[9:3]``

Bank response, 96 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:93
     - kind
     - 1 fill done, 2 fill done with eviction, 3 targets, 4 switch done, 5 clear done, 6 flush done
   * - 92
     - shadow
     - the operation added agents to the shadow vector of its epoch (eviction, or invalidation by ASID of a non-empty entry)
   * - 91
     - epoch
     - the open epoch when the operation took its decision
   * - 90
     - error
     - a parity error, a poisoned way or an uncorrectable bitmap made the operation a broadcast
   * - 89
     - hit
     - the context was found
   * - 88:73
     - VMID
     - the request's; the victim's for an eviction
   * - 72:57
     - ASID
     - the request's; for an eviction, the victim's ``ASID[15:10]`` and the index ``{set, bank_id}`` in bits 9:0
   * - 56:1
     - bitmap
     - targets of a lookup, or the victim's agents
   * - 0
     - broadcast
     - the targets are all 56 agents

An unused operation code gives no response. The top rebuilds the victim's full ASID
from the index, since ``ASID[9:0] = index ^ VMID[9:0] ^ {4'b0, VMID[15:10]} ^ seed``.

In a cycle without a response the kind and the shadow flag are 0, and the other
fields hold the last response. The top takes a response by its kind. It reads neither the error flag
nor the hit flag, and it reads VMID and ASID only in a response of kind 2, where
they name the victim. The bank still drives them because they belong to the bank
channel's format, which was fixed with the plan before the top was designed, and
they cost the bank only its output registers. At the bank's own port they show
whether an operation hit and why it became a broadcast, for a test of the bank
alone and for a top that counts hits or errors. The stations and the capture
carry them with the rest of the word, and nothing behind the capture uses them.


Bank
----

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Word layout
   * - tag 0 and tag 1 (``u_tag0``, ``u_tag1``)
     - ways 0 and 1 (tag 0) or 2 and 3 (tag 1); the even way in bits 22:0, the odd way in bits 45:23, bits 63:46 zero; each way is 22 tag bits (``{VMID, ASID[15:10]}``) and an even parity bit above them; a write is masked to the installed way and bits 63:46
   * - bitmap 0 to 3 (``u_bitmap0`` to ``u_bitmap3``)
     - one way each; bits 55:0 agents, bit 56 broadcast, bits 63:57 the check bits of an extended Hamming (64,57) code
   * - flops
     - valid and poisoned, 4 bits each per set; pseudo-LRU, 3 bits per set; the two shadow vectors of 57 bits and the open epoch

The SRAM read of edge ``n`` returns data written at edge ``n - 1`` or earlier. A
write-back at edge 8 is therefore invisible to the reads of the three operations
behind it.

The bitmap words use an extended Hamming code. Data bit ``i`` (0 to 56) takes the
``i``-th Hamming position from 3 to 63 that is not a power of two (3, 5, 6, 7, 9 and
so on). Check bit ``k`` (0 to 5) is word bit ``57 + k``, the XOR of the data bits
whose position has bit ``k`` set. Word bit 63 makes the parity of all 64 bits even,
so the all-zero word is a codeword. On a read, an odd overall parity is a single
error, corrected by the syndrome (a syndrome of 0 or a power of two names a check
bit, and the data stand). An even overall parity with a syndrome other than 0 is
uncorrectable.

.. list-table::
   :header-rows: 1

   * - Check bit
     - Mask over data bits 56:0
   * - 0
     - 0x155555556AAAD5B
   * - 1
     - 0x19999999B33366D
   * - 2
     - 0x1E1E1E1E3C3C78E
   * - 3
     - 0x1FE01FE03FC07F0
   * - 4
     - 0x1FFFE0003FFF800
   * - 5
     - 0x1FFFFFFFC000000

Decision loop and bypass
~~~~~~~~~~~~~~~~~~~~~~~~

Every operation is a lookup followed by a write-back. The write-back of one
operation feeds the lookup of the next operation to the same set, in the next
cycle. Pipelining cannot remove that loop, so it is closed in one cycle at edge 7.

At edge 4 each operation compares its set and its context with each of the three
older operations that are still before their write-back. These matches travel with
the operation. At edge 8 each operation leaves a record of its write-back (set,
the way whose tag it installed, the way whose bitmap it wrote, the new tag and
bitmap), kept for three cycles. For every way of its set, the operation takes the
newest of these sources:

1. the write-back record of the operation one ahead, if it is in the same set and
   wrote that way (merged at edge 7, inside the loop),
2. the same of the operation two ahead, then three ahead (merged at edge 6),
3. the SRAM word, with its syndrome computed at edge 6 and corrected at edge 7.

Tags and bitmaps are forwarded per way, whatever their context. A tag write is
masked to the installed way, so the neighbouring way in the same tag word is never
written back from a stale read. The forwarded data feed the decision, the
write-back and the eviction payload alike. Hit and way match for a forwarded way
come from the precomputed context match of the operation that wrote it, so the loop
holds only multiplexers, the bitmap merge and the replacement update.

Valid, poisoned and pseudo-LRU state are flops. They are read at edge 6, and the
updates of the operations two ahead (at edge 6) and one ahead (at edge 7) are
merged in, a flush at either distance included. The shadow vectors are read in the
cycle before edge 8 and need no bypass. Injected errors reach the SRAM copy only,
never the forwarded record, so a word rewritten within three cycles of the
corrupting write loses its injected error.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Operation
     - Decision at edge 7
     - Write-back at edge 8
   * - fill
     - hit way, else lowest free way, else pseudo-LRU victim among ways not poisoned
     - bitmap word of that way; tag word of that way's pair on a miss; valid; pseudo-LRU; shadow on an eviction
   * - invalidate by page
     - targets are the entry's agents, both shadow vectors, or all on an error
     - the bitmap word, only when it was corrected or found uncorrectable
   * - invalidate by ASID
     - as by page
     - bitmap word cleared; old agents into the open shadow vector
   * - epoch switch
     - the open epoch changes
     - none
   * - epoch clear
     - the named epoch's vector is cleared
     - none
   * - flush
     - every valid and poisoned bit is cleared
     - none

A tag parity error in a valid way read from the SRAM, not installed by one of the
three operations ahead and not yet poisoned, sets that way's poisoned bit and counts
once in PARITY. Bad parity in an invalid way is ignored. Any poisoned way in the
set, old or new, makes an invalidation a broadcast with the error flag. A fill sets
the error flag only when all four ways are poisoned (it is then not recorded) or
when its victim's bitmap is uncorrectable. CORRECTED and UNCORRECTABLE count only
the way that the operation uses (the hit way or the victim), and only when its word
came from the SRAM. A fill that hits an uncorrectable way writes back the broadcast
bit and its agent's bit. A by-ASID clear of an uncorrectable way writes the cleared
word and puts the broadcast bit into the shadow.

When the broadcast bit of a response is set, its bitmap field is all ones. A fill
without an eviction returns a bitmap of zero. Kind 2 is returned for every valid
victim, even one with an empty bitmap, and the shadow flag only for a victim with
agents or its broadcast bit. The epoch field of a switch response names the epoch
that closed. A fill from an agent above 55 sets no bitmap bit.

INJECT bit 0 flips one bit of the next installed tag. Bit 1 flips one bit of the
next bitmap word written, and bit 2 flips two neighbouring bits of it. If bits 1
and 2 are both pending, the single error goes to the next bitmap write and the
double error to the one after. A write of INJECT replaces the pending bits.

The bank register INJECT_BIT holds the position N
(0 to 63) of the flipped bit. In a bitmap word N is the stored word bit, so a
single error flips bit N and a double error flips bits N and N + 1. The double
error wraps at the top of the word, and N = 63 flips bits 63 and 0. In a tag the
positions count the installed way's field in an order that differs from its
stored layout. Position 0 is the parity bit (field bit 22), and position n from 1
to 22 is tag bit n - 1 (field bit n - 1), so position 1 is ``ASID[10]`` and
position 22 is ``VMID[15]``. A position from 23 to 63 flips the parity bit, as position 0
does, so a tag injection always makes a parity error. The bank takes N from the
core copy of INJECT_BIT in the cycle in which it writes the word to the SRAM, at
edge 8. A write of INJECT_BIT that reaches the core after a write of INJECT, but
before the word that takes the error is written, therefore moves the error to the
new position. With INJECT_BIT at 0 the errors fall on bitmap bit 0, bitmap bits
0 and 1, and the tag's parity bit.

A core reset clears valid, poisoned and pseudo-LRU state, both shadow vectors, the
open epoch (to 0), the counters and the core copies of INJECT, INJECT_BIT and
CONTROL. A flush keeps the pseudo-LRU state. The bank takes requests from the
second edge after its reset input rises.

Ring node
~~~~~~~~~

Each bank has a ring node with the registers of the register map, and takes its node
address, ``1 + bank_id``, from the strap. The node's registers are in the ring
domain. Ring writes cross to the core as events through a toggle handshake behind
synchronizer wrappers, one transfer per write, so a ring reset alone never changes
the core copies. The counters and the pending INJECT bits cross back continuously as
held values with a toggle handshake, so a read never waits. A reset of the source
domain alone delivers no transfer. Both sides of the write crossing are reset by
the ring reset, the core side through a synchronizer of its own, and a core reset
resets neither. A write made during a core reset therefore crosses at once, and the
reset of the core copies discards it. The ring side drops a write that finds the
handshake busy, which does not happen in normal operation, because frames to one
node are four ring cycles apart and the handshake returns in three. The interface
document gives the window for writes near the end of a core reset (section Core
reset).

INJECT_BIT is held like CONTROL. Its ring copy is ring state, which a ring reset
sets to 0 and a read returns. Each write crosses to the core as one event through
the same handshake, with address bits 2:0 (7) carried with the data, and a core
reset clears the core copy alone. After a core reset alone a read still shows the
last value written while the core uses position 0. After a ring reset alone a
read shows 0 while the core keeps the old position. In both cases the copies
agree again after the next write.


Top
---

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ingress (4)
     - port register, request buffer of 4 entries (the decode register is one of them), acknowledgment buffer of 4 entries, credit returns
   * - steering
     - hash, per-bank round-robin arbitration over the ports, priority for the hub's own bank operations
   * - request and response stations
     - one register each way per bank in the spine channel
   * - in-flight store
     - ``INFLIGHT_DEPTH`` entries (9): operation, context, page, and targets once known, for every invalidation request until its message is taken into the egress stage
   * - fill slots
     - 10 per port: agent and tag of each fill until its acknowledgment leaves
   * - eviction buffer
     - ``EVICT_DEPTH`` entries (36) of victim context and agents, in four groups of nine, one per port; every fill in flight reserves one entry of its port's group
   * - order queues (4)
     - 24 tickets per port in arrival order: invalidation, fill, sync, hub sync or restart
   * - egress (4)
     - message assembly, credit counters, egress port registers, accumulated targets ``T[p]``
   * - sync tracker
     - 16 entries with a 56-bit pending bitmap each, per-port completion order, restart bitmap
   * - epoch control
     - switch, hub syncs and clear of the eviction shadow
   * - ring node and configuration
     - top registers, core copies, flush

Sizing
~~~~~~

A request takes its resources at edge 2. An in-flight entry is read for its message
when the message is taken into its port's egress stage at edge 10, and is free
again from then on, so one invalidation per cycle needs at least nine entries. A
message enters its port's egress stage only with a credit for its channel and leaves
it in the next cycle. Until then it stays in the in-flight store, its fill slot or
its eviction entry, and INFLIGHT counts an invalidation that waits there. A
fill slot is held until its acknowledgment is taken into the egress stage, and ten
slots per port sustain one fill per cycle on a port; the acknowledgment itself is
loaded into the egress register one cycle later than an invalidation. An
eviction reservation is given back when the bank's response is captured at edge 10
without an eviction, and the steering counts it free in that same cycle, so nine
entries sustain one fill per cycle on a port. A reservation that takes an eviction
is held until the eviction leaves the egress stage, 10 to 12 cycles after the
fill's issue, so fills that all evict run below one per cycle on a port (the
interface document, section Latency and throughput, gives the measured rates).

The eviction buffer is split by port because each port's responses are captured
and each port's egress reads in the same cycle. One shared buffer would need four
write ports and four read ports. The split costs nothing in size, because a shared
buffer must also hold 32 reservations to keep four fills per cycle in flight: a
buffer sized from the occupancy of stored evictions alone would cap the fill rate
at its size divided by the eight cycles of a fill's round trip.

The depth of the in-flight store moves the top's size most. The plan put it at 16,
with 8 to 32 accepted; it is set to 9, the smallest depth at which the sustained
workload still measures one invalidation per cycle (at 8 the rate falls to 0.89),
because the top stands far above its cell estimate. A depth of 9 also bounds the
invalidations in flight hub-wide to 9, plus at most one passing each port's egress
stage.

At most one invalidation request and one sync request issue per cycle across the
four ports, which matches the required rate of one invalidation per cycle. The
hub's own bank operations (epoch switch, epoch clear, flush) go to all eight banks
in one cycle, and no port request goes to a bank in that cycle. A hub sync takes
priority over its port's next request until its order queue has room.

The message of an operation is chosen at edge 10 and loaded into the egress
register at edge 11. An invalidation, eviction or sync takes an invalidation credit
when it is chosen. If its targets turn out empty, nothing is sent and the credit is
given back two cycles after the choice; the refund comes from registered flags, so
no reduction of the 56 target bits lies in the credit path.

The answers to the hub's own bank operations are registered once more before the
epoch control, so an epoch close and a flush take one cycle more than a lookup's
round trip.


Size
----

Both levels were counted at synthesis with the slow-corner libraries at 1.1 GHz,
registers kept, module borders kept. Synthesis moves some logic across borders, so
the counts per unit are approximate.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized cells
     - Largest units
   * - bank
     - 22,000
     - 10,646 (2,581 registers, 54 clock gates)
     - valid, poisoned and pseudo-LRU state 4,797; compare, parity and syndrome 2,163; decision loop 1,388; write-back and shadow 765 (counted before the clock gates)
   * - top, in-flight depth 9
     - 16,000
     - 39,349 (13,721 registers, 247 clock gates)
     - sync tracker 6,222; ingress units 5,580; eviction groups 5,151; egress units 4,731; order queues 3,744; fill slots 2,596; response capture 2,476; in-flight store 1,687; steering 1,257; stations 1,082

The bank is half its estimate: its state is mostly in the six register files, and
the state in flops (128 sets of valid, poisoned and pseudo-LRU bits) is small. The
top is two and a half times its estimate, and its storage alone explains it: the
ingress buffers (four ports of four 86-bit entries and a port register), the
eviction groups (36 entries of 89 bits), the tracker (16 pending bitmaps of 56
bits), the order queues, the fill slots and the eight stations each way hold about
14,000 registers, before any multiplexer. Nothing was added or removed to move
either count. Eight banks and the top together come to about 125,000 cells at
synthesis, against about 192,000 in the plan. The clock gates took the
enables of the gated groups out of their multiplexers, so the top lost about
700 cells and each bank gained about 170. As placed, with scan, the clock
trees, repair and hold buffers, a bank holds 12,245 cells, of which 447 are
hold buffers, and the top 49,144, of which 1,799 are hold buffers (run
release-1.1), 147,104 in all against the plan's 192,000. Release 1.0 placed
182,327, a third of the top's cells hold buffers (run hold-split-1).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - ``core_clk``
     - 0.909 ns (1.1 GHz), or 0.833 ns in the 1.2 GHz grade
     - southeast corner, from the die's spine
     - every flop of the top and the banks, every SRAM
   * - ``ring_clk``
     - 8 ns (125 MHz), asynchronous to ``core_clk``
     - south edge
     - the ring nodes and the ring registers
   * - both, scan shift
     - 10 ns
     -
     - every scan flop

The clocks are asynchronous. Every value that crosses between them passes a
two-stage synchronizer or is held data qualified by one (section Ring node).

``core_clk`` enters at the southeast corner, the corner farthest from the west logic
and the sync tracker. Insertion is limited to 595 ps at SS to every flop and
macro, and skew to 100 ps across the whole design. The budget gives 300 ps to a
top trunk on M6 and M7, at double width and spacing, from the corner to each bank's
clock pin and to the west logic, and 150 ps to the top's local trees and to each
bank's own tree. Every sink then sees about 450 ps, which leaves about 145 ps of
margin under the cap. The bank's insertion is written into its timing views, and the
top's trunk is balanced against it. A buffer just outside each bank, before its
clock pin, makes up for the delay that the routed wires add to the top's own
leaves, which the tree builder does not see.

Both resets are asserted asynchronously and released through a two-stage reset
synchronizer in the top. The ring node, the crossings and the synchronizers treat an
unknown reset level as asserted. The restart generation (an 8-bit count in the top)
is held in flops without a reset, so it takes an arbitrary value at power-on. It
advances by one when a core reset ends, and nothing else changes it, so no two
successive restarts carry the same generation, whatever the resets. The ring reset
reaches the core domain through a synchronizer only at the write crossings of the
ring nodes, the top's and each bank's, which the ring reset alone resets on both
sides. A ring write made during a core reset therefore crosses at once and is
discarded by the reset of the core copies. A core reset can be shorter than one ring cycle, so a flag in the core
domain stays low for 32 core cycles after it, in the top and in each bank. The flag
holds the ring side of the copy-back crossing in reset through a synchronizer, and
the core side launches no word until it rises. The count must cover the ring side's
capture of the copy-back request that was in flight at the reset, which can take
three ring cycles (24 ns), and 32 core cycles are 29.1 ns at 1.1 GHz and 26.7 ns at
1.2 GHz. The ring copies of core state read 0 until their first refresh. Every other
reset is synchronous, because the ASAP7 scan flops have no asynchronous reset. The
synchronized core reset reaches each bank through one register in the top and one
in the bank, so the banks see a synchronous reset two cycles after the top. The top does not send a bank
request during that time, because its credits have not been returned yet.

Clock gating
~~~~~~~~~~~~

A register group that loads on an enable and holds otherwise takes its clock through
a clock gate, whose enable is that load enable. The gate changes no value that a
port or memory sees while its valid is high. The bank response's fields other than
the kind and the shadow flag, and the data of the completion channels, hold the last
transfer while their valid is low. The data of an invalidation channel are loaded
for every operation that passes its port's egress stage, also for one that sends
nothing, so they can change while the channel's valid is low. After a fill report
without an eviction they read all zero, and after an invalidation, eviction or sync
with an empty target bitmap they hold that message with targets 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Enable
   * - bank
     - each register file's read and write clock
     - its read enable (stage 4's valid lookup), its write enable (the decision register of edge 7)
   * - bank
     - valid, poisoned and pseudo-LRU state, 32 groups of four sets
     - a reset, a flush or a write to the group
   * - bank
     - stage registers of edges 5 to 8, the response data, the error counters
     - the stage's valid, the write of the tag or bitmap word, an error event
   * - top
     - ingress port register, buffer entries, decode register, acknowledgment fields
     - the port's valid, a write to the entry, a buffered or arriving request
   * - top
     - tracker bitmaps and order stores, order queue slots, fill slots, in-flight write stage
     - a send, an acknowledgment or a write to that entry
   * - top
     - capture data and record stages, station data, steering's launch data, egress data
     - the bank's response valid, the previous stage's valid, a request to that bank, a send

Single flops, valid bits and the decision loop's control stay ungated. On the
sustained workload the gated registers see 15% (bank) and 21% (top) of the
clock edges that they saw ungated, and the register files' read clocks run in
18% of the cycles.

Test
~~~~

Every flop is on a scan chain, apart from the synchronizers' first stages. The
chains are separate per clock: three on ``core_clk`` and one on ``ring_clk``.
Each bank's two chains are joined to the top's chains of the same clock, with a
lockup latch where a chain enters a bank and between two banks. Clock gates are
ASAP7 ICG cells behind a wrapper, and ``test_mode`` forces them on. In test
mode the reset synchronizers pass the reset pins through. That select is built
of kit cells in the wrapper, so that the reset pin reaches nothing but the two
stages while ``test_mode`` is low. Scan outputs, and the scan inputs of the
banks, are gated by ``scan_en``. In functional mode ``scan_en`` and
``test_mode`` are low.


Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - top outline
     - 405.4 x 222.8 um (90,310 um2, 1.82:1, long east-west), fixed at RTL freeze
       from the placed bank, the top's netlist and the aspect ratio
   * - banks
     - 4 columns x 2 rows east of the west logic; bank ``k`` in column ``k % 4``
       (column 0 next to the west logic) and row ``k / 4`` (row 0 north); north row
       R0, south row MX, so that every bank's spine edge faces the spine channel
   * - bank outline
     - 71.4 x 104.2 um at 52% utilization of the placed area, taller than wide
   * - channels
     - 10 um between bank columns and between the strip and column 0; a 12 um
       spine channel between the rows holds the stations; the banks stand on
       the core's north and south edges
   * - west logic
     - a strip 78.6 um wide along the west edge, over the core's full height:
       ingress, steering, in-flight store, order queues and egress, sync
       tracker, ring node
   * - bank macros
     - two columns of three register files on the bank's east and west edges,
       pin edges facing the logic between them; each column holds two bitmap
       ways with the tag word of those ways between them
   * - bank pins
     - every signal pin on the spine edge on M5, between the two columns
   * - bank grid
     - M5 straps every 5.4 um over the whole core, two pairs over each column,
       joined to every M4 supply bar of the register files; a ring on M4 and M5
       in the core margin joins the straps of the columns and of the logic; the
       rows within 2 um above and below a register file are cut, so the gaps
       between stacked register files hold no row
   * - top pins
     - mesh ports on the west edge in port order, port 0 north; ring and test pins
       on the south edge; ``core_clk`` at the southeast corner
   * - layers
     - bank M1 to M5 with power pins on M5; top signals M1 to M7, M6 and M7 over the
       banks; M8 and M9 for power

The outline is derived in this order. The bank's core is one column of three
register files (3 x 33.6 um) with two gaps of 0.54 um, rounded up to whole rows
(102.06 um), and the die adds margins of 1.08 um: 104.22 um. Its width then
follows from the placed area at 52% utilization: 71.44 um, of which about 44 um
lie between the columns for the logic and the pins. The top's height is two
bank rows, the spine and edges of 1.08 um, 2 x (104.22 + 1.08) + 12 =
222.60 um, rounded up to whole rows: 222.75 um. The width is 1.82 times the
height, 405.43 um, so the die is 90,310 um2, inside the specification's area of
91,000 um2 and its ratio of 1.8 to 2.2. The four bank columns and their
channels take 326.85 um, and the west strip takes the remaining 78.57 um. The
top's cells, grown by 1.45 for scan, trees and repair, need 73 um of strip at
60% utilization, so the strip has a small reserve.

The banks are taller than wide because a bank row of six register files made
the bank 98.3 um wide and 75.3 um tall, and four such columns gave an outline of
3.1:1. With the register files in two columns the bank's height is set by the
memories and its width by the logic, so four narrow columns and the strip fit
an outline of about 2:1.

Bus plan
~~~~~~~~

Each bank has one 48-bit request bus and one 96-bit response bus. Both run between
the west logic and the bank's spine edge on M6 over the nearer banks, with one
station register each way in the spine channel. A station stands at its bank's
pins, but no further than 200 um from the spine's mouth (10 um east of the
first column's edge, x = 98.6 um), so the buses of column 3, whose pins lie
246 to 294 um east of the mouth, are cut into a segment of about 220 um from
the strip to the station and one of 46 to 94 um from the station to the bank. No bus passes through a bank,
so no feedthrough is needed in any copy.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - period less setup uncertainty
     - 909 - 27 = 882 ps (833 - 27 = 806 ps in the 1.2 GHz grade)
   * - longest bus segment at SS (clock to output, 230 um of repeated M6, setup, skew)
     - about 350 ps, which leaves about 530 ps
   * - SRAM clock to output (typical view, 10% derate)
     - about 240 ps, which leaves about 600 ps for the compare stage
   * - static IR drop, each rail, 3 mW per SRAM
     - bank 1.0%, top 2.0%; the top lands on the bank's M5 straps at a pitch of 8 um or less
   * - Vt
     - LVT first, SLVT on at most 25% of cells

The bank's port budgets are derived in the budgets document.
