Register map
============

The register ring reaches nine nodes: the top (node 0) and banks 0 to 7 (nodes 1
to 8). The frame format is given in the interface document, section Register ring.
Every register is 8 bits wide. A field that is not listed reads as 0 and ignores
writes. Defaults are the values after a ring reset.

Each register lives in the ring domain, and the core uses a copy of it. A ring write
updates the register at once and its core copy a few core cycles later. A ring reset
returns the registers to their defaults and leaves the core copies as they are. A
core reset returns the core copies to their defaults and leaves the registers as
they are, so the two can differ until the next write.

Counters and status are core state, and a read returns a ring copy of them (section
Ring copies of core state).

Ring copies of core state
-------------------------

Each node copies all of its core state (the top's CONTROL copy, STATUS, INFLIGHT
and TRACKER, or a bank's INJECT, CORRECTED, UNCORRECTABLE and PARITY) to the ring
domain as one word. The word is taken at one core clock edge and held unchanged
until the ring side has stored it, so a copy is never a mix of two words. The
handshake repeats every third ring cycle.

A read returns the copy at the rising edge of ``ring_clk`` at which its node takes
byte 2 of the frame. The top node takes a byte at the first edge at which
``ring_in_*`` carries it, and node ``n`` takes it ``n`` ring cycles later. A change
of core state made at a core clock edge shows in every read taken at least the
largest age after that edge, and in no read taken less than the smallest age after
it. Between the two, a read returns either value. The top node registers its copy
once more, so its ages are one ring cycle longer.

.. list-table::
   :header-rows: 1

   * - Node
     - Smallest age
     - Largest age
     - Range at 1.1 GHz
     - Range at 1.2 GHz
   * - banks (nodes 1 to 8)
     - 3 ring cycles
     - 7 ring cycles
     - 3.77 to 6.77 ring cycles
     - 3.79 to 6.79 ring cycles
   * - top (node 0)
     - 4 ring cycles
     - 8 ring cycles
     - 4.77 to 7.77 ring cycles
     - 4.79 to 7.79 ring cycles

The ranges are those of the design, four (top five) and seven (top eight) ring
cycles less two core cycles. The limits in the second and third columns hold at
both speed grades.

After a reset of either domain a copy reads 0 until its first refresh, which comes
at most 64 ring cycles after both resets have ended. From the first refresh on, the
ages hold for every change, including a change made while the ring was in reset, so
no read returns a copy taken before the reset ended.

Core state changes at these edges, counted from the edge at which the request
passes the ingress port register (edge 0, as in the specification's pipeline):

.. list-table::
   :header-rows: 1

   * - Register
     - Changes
   * - bank CORRECTED, UNCORRECTABLE, PARITY
     - at edge 8 of the lookup that finds the error
   * - bank INJECT
     - a pending bit clears at edge 8 of the operation that writes its error
   * - top INFLIGHT
     - rises at edge 3 of an invalidation and falls at the edge at which its
       message enters the egress port register (edge 11 without contention). A
       message that waits for an invalidation credit stays counted.
   * - top TRACKER
     - rises at edge 3 of a sync and falls four edges after its last
       acknowledgment passes the ingress port register, at the edge at which the
       sync's completion enters the egress port register
   * - top STATUS
     - as listed below

The bits of STATUS change at these events:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set
     - Cleared
   * - 0, broadcast mode
     - by a core reset, and when a write of CONTROL with FILTER 0 or FLUSH 1
       reaches the core
     - when a write of CONTROL with FILTER 1 and FLUSH 0 reaches the core
   * - 1, flush in progress
     - when the write of CONTROL with FLUSH 1 reaches the core
     - when the last bank has answered the flush, 11 core cycles later
   * - 2, restart not answered
     - at the end of a core reset
     - when the last agent's restart acknowledgment has been taken
   * - 3, epoch being closed
     - at edge 11 of the first operation of the epoch that moves agents into the
       shadow: a fill that evicts a context with agents or its broadcast bit, or an
       invalidation by ASID of such an entry. An eviction of a context without
       either does not set it.
     - when the last bank has answered the epoch clear, which the hub sends when
       the epoch's last hub sync has completed, 11 core cycles later

A write of CONTROL reaches the core two ring cycles and two to three core cycles
after the top node takes its byte 2, when bit 0 changes, and a flush sets bit 1
two core cycles later. A copy taken at any core edge from the set to the
clear shows the bit set. Bit 1 stays set for 11 core cycles (10.0 ns at 1.1 GHz,
9.2 ns at 1.2 GHz), shorter than the three ring cycles (24 ns) between two copies,
so a read may miss a flush altogether. Bit 3 stays set while the agents
acknowledge the hub syncs, so a close whose acknowledgments take longer than the
largest age is seen by a read.


Top node (node 0)
-----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Default
     - Fields
   * - 0x00
     - ID
     - read
     - 0x48
     - Identifies the top node
   * - 0x01
     - CONTROL
     - read, write
     - 0x00
     - Bit 0 FILTER: 1 sends invalidations only to recorded agents, 0 is broadcast mode; it reads as the core's mode, which a core reset and a flush return to 0. Bit 1 FLUSH: writing 1 sends a flush through every bank and returns the core to broadcast mode, also when bit 0 is written as 1 in the same write; it reads as 0.
   * - 0x02
     - SEED_LOW
     - read, write
     - 0x00
     - Hash seed, bits 7:0
   * - 0x03
     - SEED_HIGH
     - read, write
     - 0x00
     - Hash seed, bits 9:8 in bits 1:0
   * - 0x04
     - STATUS
     - read
     - core state
     - Bit 0: the core is in broadcast mode. Bit 1: a flush is in progress. Bit 2: some agent has not answered the restart since the last core reset. Bit 3: an epoch is being closed.
   * - 0x05
     - INFLIGHT
     - read
     - core state
     - Entries of the in-flight store in use
   * - 0x06
     - TRACKER
     - read
     - core state
     - Entries of the sync tracker in use, hub entries included

The core copy of FILTER is 0 after a core reset and after a flush, whatever was written last. A read of CONTROL shows that copy, so it may lag a write by a few ring cycles.


Bank nodes (nodes 1 to 8)
-------------------------

Node ``1 + k`` is bank ``k``. A write to node 15 reaches every bank node, and not the top node.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Default
     - Fields
   * - 0x00
     - ID
     - read
     - 0x10 + k
     - Identifies bank ``k``
   * - 0x01
     - CONTROL
     - read, write
     - 0x01
     - Bit 0 COUNT: 1 lets the error counters count
   * - 0x02
     - INJECT
     - read, write
     - 0x00
     - Bit 0: a parity error in the next tag word written, made by flipping the installed way's bit at INJECT_BIT's position. Bit 1: a single-bit error in the next bitmap word written, at INJECT_BIT's position. Bit 2: a double-bit error in the next bitmap word written, at INJECT_BIT's position and the one above it. Each bit clears itself once its error has been written; a read shows the bits still waiting. A write replaces the bits still waiting.
   * - 0x03
     - CORRECTED
     - read, write
     - 0x00
     - Single-bit bitmap errors corrected, saturating at 255. A write of any value clears it.
   * - 0x04
     - UNCORRECTABLE
     - read, write
     - 0x00
     - Uncorrectable bitmap errors, saturating. A write clears it.
   * - 0x05
     - PARITY
     - read, write
     - 0x00
     - Tag parity errors, saturating. A write clears it.
   * - 0x07
     - INJECT_BIT
     - read, write
     - 0x00
     - Bits 5:0 N: the position of the bit that INJECT flips, taken when the word is written to the SRAM. In a bitmap word N is the stored bit, and a double error flips bits N and N + 1, with N = 63 flipping bits 63 and 0. In a tag, position 0 is the parity bit, position n from 1 to 22 is tag bit n - 1 of ``{VMID, ASID[15:10]}``, and positions 23 to 63 flip the parity bit.

Counters are core state: they are cleared by a core reset, not by a ring reset.
INJECT_BIT follows the rule for registers and their core copies, so a read
returns the ring copy, not the position that the core uses.

Address 0x06 of a bank is unused and reads as 0.


Bench coverage
--------------

The bench run ``test=registers`` writes every register of every node through the
ring, the read-only registers and a few unused addresses included, and reads
every register back. It checks the defaults after power-on and after a ring
reset, the value of each write, the fields that ignore writes, and that each
write reaches the core where this map says it does: FILTER and FLUSH, the seed,
COUNT and INJECT in every bank, and the clearing write of each counter. The
tests ``copies`` and ``status`` check when the ring copies follow the core
(section Ring copies of core state): INJECT and CORRECTED of every bank and
TRACKER against the edges at which they change, every node after a ring reset,
and bits 1 and 3 of STATUS against their windows. The other runs reach the
registers as their own tests need. A bank register is
reached in all eight banks unless the table names banks, and node 15 marks a
write to every bank node at once.

.. list-table::
   :header-rows: 1

   * - Node
     - Register
     - Written by
     - Read by
   * - top
     - ID
     - ``registers``
     - ``registers``, ``ring_reset``
   * - top
     - CONTROL
     - every run (24 flushes in ``status``)
     - every run
   * - top
     - SEED_LOW
     - ``registers``, ``broadcast``, ``core_reset``, ``ring_reset``
     - ``registers``, ``broadcast``, ``core_reset``, ``ring_reset``
   * - top
     - SEED_HIGH
     - ``registers``, ``broadcast``, ``core_reset``, ``ring_reset``
     - ``registers``, ``broadcast``, ``ring_reset``
   * - top
     - STATUS
     - ``registers``
     - every run; bits 1 and 3 timed in ``status``
   * - top
     - INFLIGHT
     - ``registers``
     - ``registers``, ``syncs``
   * - top
     - TRACKER
     - ``registers``
     - ``registers``, ``syncs``, ``copies`` (timed, and after a ring reset)
   * - bank
     - ID
     - ``registers``, ``ring_reset`` (bank 1), ``errors`` (bank 7)
     - ``registers``, ``ring_reset``
   * - bank
     - CONTROL
     - ``registers`` (also node 15), ``errors`` (banks 5 and 7), ``ring_reset`` (bank 2)
     - ``registers``, ``ring_reset`` (banks 0 to 2)
   * - bank
     - INJECT
     - ``registers``, ``errors`` (banks 4 to 7, node 15), ``core_reset`` (banks 3 and 5, node 15), ``ring_reset`` (banks 2 to 4), ``broadcast`` (bank 6), ``copies`` (node 15)
     - ``registers``, ``errors`` (banks 4 to 7), ``core_reset`` (banks 3 and 5), ``ring_reset`` (banks 2 to 4), ``broadcast`` (bank 6), ``copies`` (timed)
   * - bank
     - CORRECTED
     - ``registers``, ``errors`` (banks 5 and 7, node 15), ``ring_reset`` (node 15)
     - ``registers``, ``errors``, ``core_reset``, ``ring_reset`` (banks 2 to 4), ``broadcast`` (bank 6), ``copies`` (timed, and after a ring reset)
   * - bank
     - UNCORRECTABLE
     - ``registers``, ``errors`` (bank 7)
     - ``registers``, ``errors`` (banks 6 and 7)
   * - bank
     - PARITY
     - ``registers``, ``errors`` (banks 4 and 7)
     - ``registers``, ``errors``
   * - bank
     - INJECT_BIT
     - ``registers`` (also node 15), ``inject_any`` (node 15)
     - ``registers``

The test ``inject_any`` runs with ``latency`` as run ``test=latency,inject_any``.

No register is left untouched. Without ``test=registers``, no run would read
UNCORRECTABLE in banks 0 to 5, CONTROL in banks 3 to 7 or INJECT in banks 0
and 1, and none would write a read-only register of the top. The unused
addresses that the runs reach are 0x07 and 0xFF of the top and 0x06 and 0xFF of
each bank (``registers``), 0x3C of the top (``ring_reset``) and 0x0B to 0x0D of
bank 7 (``errors``).
