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

Counters and status are core state. Their ring copies are refreshed continuously,
every few ring cycles. After a reset of either domain a copy reads 0 until its first
refresh, which comes at most 64 ring cycles after both resets have ended.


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
     - Bit 0: a parity error in the next tag word written. Bit 1: a single-bit error in the next bitmap word written. Bit 2: a double-bit error in the next bitmap word written. Each bit clears itself once its error has been written; a read shows the bits still waiting.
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

Counters are core state: they are cleared by a core reset, not by a ring reset.
