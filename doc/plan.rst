Sumbawa-DTF plan
================

Sumbawa-DTF is the data-trace value filter of a multicore automotive SoC. It
watches the stores of eight application cores, keeps the last value of every
watched word in a 1,024-word table, and sends only the words that changed to
the trace encoder, as timestamped 128-bit messages in global time order. The
block is one flat ASAP7 level with 24 SRAM macros, full scan and memory BIST,
closed at 941 ps (1.0625 GHz) at SS.

This note is the specification. The ports, registers and the outcome of every
collision are tabulated in the interface note. Numbers that the testbench and
the reference model need are given here once.

Overview
--------

Each store port feeds its own front end: capture flops at the pins, a watch
match against ``NUM_RANGES`` shared ranges, and a 4-entry port queue. An 8x8
crossbar moves queue heads into eight banks, one round robin per bank. A bank
reads the last value of the word, merges the new bytes, XORs, drops a zero
delta, writes the table and packs the message into its survivor queue. The
ordered arbiter at the inner corner of the L emits the oldest queue head by
timestamp, then core ID, then bank number.

Configuration arrives over a daisy-chained register ring in the ``ring_clk``
domain. A commit moves the programming registers into the core's active set
with a four-phase handshake, and status comes back by a snapshot handshake.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top module, sign-off level
     - ``dtf``
   * - clocks
     - ``clk`` (core, 941 ps), ``ring_clk`` (ring, 5 ns)
   * - resets
     - ``rst_n`` (core), ``ring_rst_n`` (ring), both active low
   * - timing modes
     - ``func``, ``shift`` (clk at 10 ns), ``bist`` (clk at 941 ps)
   * - sizing parameter
     - ``NUM_RANGES`` (4 to 12)
   * - ring node ID
     - parameter ``NODE_ID``, default 8'h01

Time base
---------

The timestamp ``now`` is a 40-bit counter in the core domain that counts
every ``clk`` cycle and wraps. Core reset loads 0. If ``rst_n`` is first
sampled high at clock edge e, the internal reset ends after edge e+1, so
``now`` is k in the cycle that ends with edge e+2+k. Cycle numbers below
count edges relative to a store: edge 0 is the edge that captures the store
at the pins.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - work
   * - 0
     - ``dtf_port_in``
     - capture valid, address bits 39:3, data, byte enables and core ID
   * - 1
     - ``dtf_watch``
     - match every active range, lowest range wins, select its offset; unwatched stores are dropped
   * - 2
     - ``dtf_port_queue``
     - add the table index, enter the 4-entry port queue; a store that meets a full queue is dropped and counted
   * - 3
     - ``dtf_xbar``
     - per-bank round robin over the port heads, 8:1 mux into the bank entry register, stamp with ``now``
   * - 4
     - ``dtf_bank``
     - table read address sampled; forward compares registered
   * - 5
     - ``dtf_bank``
     - forward select, byte merge, XOR, zero test; delta register
   * - 6
     - ``dtf_bank``
     - table write of the merged word; pack; message register
   * - 7
     - ``dtf_bank``
     - survivor-queue write (edge 8 for the update behind a marker)

A store that meets no contention therefore reaches its survivor queue 7
cycles after the pins (8 behind a marker), against the limit of 8. Every wait
happens ahead of the stamp, in the port queue. From the stamp on, a bank never
stalls, so the stamp-to-queue latency is exactly 4 cycles (5 behind a marker)
for every entry. A store presented in the cycle in which ``now`` is t and
granted at once carries the stamp t+3.

Watch match and table index
---------------------------

Range r has a 40-bit base, a 40-bit mask (1 means compared), a 10-bit offset
and an enable bit. Address bits 2:0 never take part. A store matches range r
when the range is enabled, matching is on (see Commit), and
``(addr[39:3] & mask[39:3]) == (base[39:3] & mask[39:3])``. The lowest
matching range wins. The word index is

``index = (offset + (addr[12:3] & ~mask[12:3])) mod 1024``

so a range of more than 1,024 words aliases onto the table. The range
compare and the offset select fill edge 1, so the 10-bit add is done at edge
2 ahead of the queue write. The bank is
``index[2:0]`` and the word inside the bank ``index[9:3]``, so consecutive
words fall in different banks. A store with no matching range is dropped at
edge 1 and counted nowhere. A store with all byte enables low is watched and
queued like any other, and its update is suppressed because its delta is zero.

Port queue
----------

Each port has a 4-entry FIFO whose oldest entry sits in a head register that
drives the crossbar. An entry written at edge 2 into an empty queue is the
head during the following cycle. At each edge, with n entries before the edge:

- The head leaves when the crossbar grants it.
- A watched store from the watch stage enters if n is below 4 or the head
  leaves at the same edge. Otherwise it is dropped: the port's pending lost
  count increments (saturating at 0xFFFF) and the port's lost total
  increments (saturating at 0xFFFF, read over the ring).
- An entering store takes the pending lost count into its count field, and
  the pending count returns to zero.
- If no watched store arrives, a count is pending and the queue is empty
  after this edge's departure, a marker-only entry enters instead. It goes to
  bank p (the port number), skips the table and carries the core ID of the
  last dropped store.

For every port, accepted stores plus marker counts equal the watched stores
presented, while no count saturates. A marker lies between the stores before
and after the loss. A count of 0xFFFF means 65,535 or more.

Crossbar
--------

For each bank b, the requesters in a cycle are the ports whose head is valid
and maps to bank b. If bank b is ready, the first requester at or after the
round-robin pointer of bank b (port numbers ascending, wrapping) is granted,
its head leaves the queue, and the pointer moves to the port after it. The
pointer does not move in a cycle without a grant. Core reset sets every
pointer to port 0. A BIST run or a commit leaves them as they are. Request,
round robin, grant and pop form one loop that stays inside one cycle, because
a port that learns of a grant a cycle late can offer only every second cycle.

Bank b is ready in a cycle when both hold:

- The credit count of bank b is at most 62 (see Credits).
- The entry register of bank b does not hold a store that carries a count,
  since such an entry writes two messages and needs the next write slot.

Credits
-------

Each bank keeps a credit count of the messages that it may still produce or
hold, so that its survivor queue (64 entries) can never overflow. It updates
at every edge:

- plus 1 for an entry that enters the bank (store, marker-only or restart),
  plus 2 for a store that carries a count;
- minus 1 at edge 6 of a store whose update is suppressed (zero delta);
- minus 1 at the edge after a message of this bank leaves on ``tr``.

Messages waiting in the head registers and the output stage still count, so
the survivor-queue macro never holds more than 64 messages.

Bank
----

Every bank runs one entry per cycle through the stages above and never
stalls. The table is one 1R1W 128x64 macro (``u_bank<b>/u_lvt``).

Same-word updates. A store reads the table at its edge 4 and writes it at its
edge 6. A read sampled on the same edge as a write returns the old word, so
the stores that entered the bank one and two cycles earlier may not be in the
table yet. At edge 4 the word of the new entry is compared with the words of
the two stores ahead, and the results are registered. During the next cycle
the old word is the newest of the merged word in the delta register (store one
cycle ahead), the merged word held in the pack stage (two cycles ahead) and
the table data. A store three or more cycles ahead has reached the table.
Two ports that hit one word in one cycle are ordered by the round robin, and
the second sees the first. Marker-only and restart entries never take part.

Merge and delta. For byte i, the merged byte is the store's byte where its
enable is set and the old byte elsewhere. The delta is merged XOR old. A zero
delta suppresses the update. The merged word is written to the table at edge
6 in every case.

Pack. The byte mask has bit i set where delta byte i is nonzero. The nonzero
delta bytes are packed from bit 0 upward in ascending byte order, and the
rest of the payload is zero.

Markers. A store that carries a count makes two messages with the same stamp:
the marker at edge 7 and its update (unless suppressed) at edge 8. The
crossbar gives the bank no grant in the cycle after such an entry, which frees
that second write slot. A marker-only entry makes one message at edge 7.

Message format
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - update (kind 0)
     - marker (kind 1)
     - restart (kind 2)
   * - 127:88
     - timestamp
     - stamp at bank entry
     - stamp at bank entry
     - stamp at bank entry
   * - 87:84
     - core ID
     - store's core ID
     - core ID of the entry
     - 0
   * - 83:74
     - table index
     - word index
     - port number
     - 0
   * - 73:72
     - kind
     - 0
     - 1
     - 2
   * - 71:64
     - byte mask
     - nonzero delta bytes
     - 0
     - 0
   * - 63:0
     - payload
     - packed delta bytes
     - lost count in bits 15:0
     - 0

The core ID of a marker is that of the store it rides on, or, for a
marker-only entry, that of the last dropped store.

Ordered arbiter and output
--------------------------

Every bank has a two-entry head FIFO (head and next) at the notch corner,
refilled in the cycle it pops. Survivor-queue write data goes straight into it
when the queue behind it is empty. The release window W is the fixed
stamp-to-head latency, sized for the update behind a marker:

- W = 6. A message with stamp s is first eligible in the cycle in which
  ``now`` is s+6.

The arbiter keeps an age matrix over the eight heads ordered by timestamp
(modular 40-bit compare), then core ID, then bank number. A loading head is
compared with the next-state value of every other head, so heads that load on
one edge are ordered too. In each cycle the oldest head is released when
``now - stamp >= W``, unless some bank holds messages (in its survivor queue
or on the way into its head) while its head register is empty. Any message
still in flight was stamped later, so the output is sorted by timestamp, core
ID and bank, and messages of one bank keep their queue order.

The output is a registered valid/ready stage with a skid register, so
``tr_ready`` reaches only a few flops. A message that has left the arbiter
stays on ``tr_data`` until it is taken (``tr_valid`` and ``tr_ready`` high at
an edge). One message per cycle is sustained while eligible heads exist, from
one bank or several. A message released in the cycle in which ``now`` is t is
on the output in the cycle in which ``now`` is t+1 when the output is empty.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - wrapper, instance
     - BIST index
   * - last-value table, 128 words per bank
     - fakeregfile_128x64 (1R1W)
     - 8
     - 8.36 x 33.6
     - ``dtf_sram_lvt``, ``u_bank<b>/u_lvt``
     - 3b
   * - survivor queue, message bits 63:0
     - fakeregfile_64x64 (1R1W)
     - 8
     - 8.36 x 28.0
     - ``dtf_sram_sq``, ``u_bank<b>/u_sq_lo``
     - 3b+1
   * - survivor queue, message bits 127:64
     - fakeregfile_64x64 (1R1W)
     - 8
     - 8.36 x 28.0
     - ``dtf_sram_sq``, ``u_bank<b>/u_sq_hi``
     - 3b+2

Both macros have a synchronous read: the address is sampled at the edge and
the data is valid 218 ps later until the next read. A read sampled on the edge
of a write to the same word returns the old word. The write mask is active
high and always all ones here. Both macros have one timing view (typical), so
sign-off derates them by 10%, and every figure that rests on them is an
estimate. The kit's simulation models have the wrong ports, so the project
has its own (``tb/fakeregfile_128x64.v``, ``tb/fakeregfile_64x64.v``), which
carry a fault switch for the BIST test.

Wrappers put the BIST muxes on the address and write pins only. The BIST
compare taps the read data, so no mux stands on the functional read path.

Macro contents are not reset. The table is cleared (every word written to
zero, 128 cycles) after every core reset, at the end of every BIST run and
inside every commit. Each clear is followed by one restart message (kind 2),
which enters bank 0 at the first edge at which bank 0 is ready after the
clear, so a decoder empties its copy of the table and the first store to
every word emits its full value.

Commit
------

The programming registers live in the ring domain. A write of COMMIT starts a
four-phase request to the core. The core then:

1. turns matching off at once. A store whose watch stage is at the edge that
   ends the commit's arrival cycle is still matched under the old set, and
   every later one is dropped as unwatched;
2. waits until the port queues, pending counts and bank pipelines are empty
   (messages in the survivor queues may stay);
3. clears the table (128 cycles);
4. at one edge enters the restart entry into bank 0, copies every range into
   the active set and turns matching on;
5. raises the acknowledge at the next edge and drops it at the edge that
   ends the first cycle in which its synchronizer shows the request low.

If the restart entry enters bank 0 in the cycle in which ``now`` is s (its
stamp), every store presented in that cycle or later is matched against the
new set, and every store presented earlier and after step 1 is dropped. So a
store uses exactly one configuration, every message of the old set comes out
ahead of the restart, and no old message can be decoded against new ranges.

A commit that arrives while a clear (after a core reset or a BIST run) is
under way needs no clear of its own: matching is already off and the
pipelines are empty, so it joins that clear, and its copy falls on that
clear's restart edge. One that arrives during a BIST run waits for the run and
joins its closing clear in the same way.

The commit arrives when the core first sees its request. The node raises the
request at the ring edge after the one that samples the last byte of the
COMMIT write, and the core's two-flop synchronizer shows it in the cycle after
the second core edge that follows. A commit that arrives in a cycle before the
restart stamp of a clear under way joins that clear. The core takes no command
in the restart cycle, so a commit that arrives in that cycle or later runs as
a commit of its own, with its own clear and restart.

From the COMMIT write until the synchronized acknowledge has fallen, the ring
node refuses writes to the range registers and to COMMAND, and sets
WRITE_REFUSED in STATUS. After a core reset the active set is all disabled.

Register ring
-------------

A frame is 7 bytes with ``ring_in_frame`` high: node ID, command, register
address, then 4 data bytes, low byte first. Command 8'h00 reads and 8'h01
writes; a frame with another command, another node ID or fewer than 7 bytes is
forwarded unchanged and does nothing here. Bytes past the seventh are
forwarded unchanged. A read frame for this node that ends early has its data
bytes replaced as far as it goes, because each byte leaves one cycle after it
arrives.

The node forwards every byte one ring cycle later: the byte sampled at ring
edge k is on ``ring_out_data`` from edge k to edge k+1, with its strobe. A
read frame for this node leaves with its 4 data bytes replaced by the
register's value just before the edge that samples the first data byte. A
write frame for this node writes at the edge that samples the last data byte
and is forwarded unchanged. Reads are answered from ring-domain registers only, so a frame
never waits for the core.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 8r+0
     - RANGE_BASE_LO
     - rw
     - base bits 31:0 of range r
   * - 8r+1
     - RANGE_BASE_HI
     - rw
     - base bits 39:32 in bits 7:0
   * - 8r+2
     - RANGE_MASK_LO
     - rw
     - mask bits 31:0
   * - 8r+3
     - RANGE_MASK_HI
     - rw
     - mask bits 39:32 in bits 7:0
   * - 8r+4
     - RANGE_CONFIG
     - rw
     - offset in bits 9:0, enable in bit 16
   * - 0x80
     - COMMAND
     - w
     - bit 0 COMMIT, else bit 1 BIST_START; reads 0
   * - 0x81
     - STATUS
     - r, w1c
     - see below
   * - 0x82
     - BIST_FAIL
     - r
     - sticky fail bit of macro m in bit m (m = 0 to 23)
   * - 0x84 + q
     - LOST
     - r
     - lost total of port 2q in bits 15:0, port 2q+1 in bits 31:16 (q = 0 to 3)
   * - 0x8F
     - INFO
     - r
     - 16'hD7F0 in bits 31:16, ``NUM_RANGES`` in bits 7:0

Ranges r of ``NUM_RANGES`` and above, unused fields and other addresses read
0 and ignore writes. Base and mask bits 2:0 take no part in the match, so they
are not stored and read 0. Range registers reset to 0.

.. list-table::
   :header-rows: 1

   * - STATUS bit
     - name
     - meaning
   * - 0
     - BUSY
     - a command is in flight (from the COMMAND write until the synchronized acknowledge has fallen)
   * - 1
     - COMMIT_DONE
     - sticky: a commit was acknowledged
   * - 2
     - WRITE_REFUSED
     - sticky: a write to a range register or COMMAND came while BUSY
   * - 3
     - CANCELLED
     - sticky: a core reset cancelled a command
   * - 4
     - CORE_IN_RESET
     - the core domain is in reset (synchronized)
   * - 8
     - BIST_RUNNING
     - snapshot: the BIST run or its clear is under way
   * - 9
     - BIST_DONE
     - snapshot: the last BIST run has ended
   * - 10
     - BIST_PASS
     - snapshot: the last BIST run ended with no fail bit set
   * - 11
     - BIST_REFUSED
     - snapshot: the last BIST_START was refused

A write to STATUS clears each sticky bit (1 to 3) whose data bit is 1.
Every BIST_START write clears BIST_DONE, BIST_PASS and BIST_REFUSED in the
ring's copy at once and keeps BIST_RUNNING, and a refused one then sets
BIST_REFUSED. The BIST bits are not copied while that command is BUSY, so once
BUSY has fallen STATUS never shows BIST_DONE, BIST_PASS or BIST_REFUSED from
before the command, and BIST_RUNNING keeps its value from before the write
until the first snapshot after that.

Status snapshot
---------------

BIST state, the 24 fail bits and the eight lost totals cross to the ring by a
free-running snapshot handshake. The ring raises its request whenever the
acknowledge is low. In the cycle in which the core's request synchronizer
fires, the core loads all status into its own snapshot register, holds it
until the request falls, and raises the acknowledge one cycle later. The ring
copies only that held register, when its acknowledge synchronizer fires, so a
changing counter cannot tear. A value read over the ring is at most about
100 ns old. A ring reset clears the ring's copies, so LOST, BIST_FAIL and the
BIST bits read 0 until the first snapshot after it, about 100 ns later.
While the core is in reset, LOST, BIST_FAIL and the BIST bits read either
their values from before it or 0, until the first snapshot after it.

Memory BIST
-----------

BIST_START is accepted only when every active range is disabled, the port
queues, bank pipelines, survivor queues, heads and output are empty, and no
BIST run, clear or commit is under way. Otherwise BIST_REFUSED is set,
BIST_DONE and BIST_PASS of a run that has ended are cleared, and nothing else
changes. A BIST_START that the core takes within three cycles of the last
handshake on ``tr`` may be accepted or refused. Once a start is accepted,
``dtf_mbist`` runs March C- on all 24 macros in parallel, one operation per
cycle, so every write completes before the next address is read:

``w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up r0``

A 128-word macro takes 10 x 128 = 1,280 operation cycles. The 64-word
survivor-queue macros follow the same sequence and are idle while the address
is 64 or above. The controller broadcasts each operation with one register
stage per bank. Each wrapper compares its own read data with the expected
word and keeps a sticky fail bit, cleared at BIST_START. The run ends with the
table clear and a restart message, and leaves the block as after a core
reset: survivor queues empty, active ranges disabled until the next commit.
The whole run, clear included, stays under 1,500 cycles against the limit of
2,000.

Clocks, resets and crossings
----------------------------

- ``clk`` clocks everything except the ring node and the programming
  registers, which run on ``ring_clk``. In test mode a clock mux
  (``dtf_clock_mux``) puts the ring domain on ``clk``, so every flop shifts on
  one clock.
- Resets are synchronous inside. Each reset port enters a two-flop
  synchronizer (``dtf_sync``) of plain scan flops, so full scan needs no
  asynchronous flop.
- Ring to core: the COMMIT and BIST_START request and its command bit cross
  by ``dtf_sync``. The active set is a qualified crossing whose enable comes
  from the request synchronizer, and the ring holds the registers still until
  the acknowledge has fallen.
- Core to ring: the acknowledge, the snapshot acknowledge and the core's
  reset state cross by ``dtf_sync``. The snapshot copy is a qualified crossing
  whose enable comes from the snapshot acknowledge synchronizer.

Resets
------

Core reset alone clears the pipelines, queues, credits, pending lost counts,
lost totals, active set (all disabled), arbiter and output, then clears the
table and emits a restart. The ring sees the core in reset through a
synchronizer, which cancels a command in flight (CANCELLED). CORE_IN_RESET
rises at the second ring edge after the third ``clk`` edge after ``rst_n``
falls, and a command in flight is cancelled at the next ring edge. It falls at
the second ring edge after the second ``clk`` edge that follows the first one
that samples ``rst_n`` high. Stores are ignored from the second ``clk`` edge
after ``rst_n`` falls, and ``tr_valid`` is low from the third.

Ring reset alone clears the node, the request and then, two ring cycles
later, every programming register. The core keeps filtering with its active
set. The node drops the request at the second ring edge after the first one
that samples ``ring_rst_n`` low, and the core's synchronizer shows the request
low in the cycle after the second core edge that follows. A commit whose
request the core sees low in its restart cycle or earlier is abandoned: the
core finishes its clear and restart, keeps its old active set, turns matching
on again and does not acknowledge. One whose request is still seen high in
the restart cycle copies the ranges there and completes normally. The node,
having been reset, sets neither COMMIT_DONE nor CANCELLED for it, so software
commits again after a ring reset. Because the core copies only while its
request synchronizer is high, and that falls within three core cycles of the
request, the copy never sees registers that are being cleared. ``ring_out_frame`` is low from the third ring edge after
``ring_rst_n`` falls until the node leaves reset.

When the node leaves reset it drops, and does not forward, a frame already
under way, and keeps ``ring_out_frame`` low until ``ring_in_frame`` has been
sampled low once. With edge 1 the first ring edge that samples ``ring_rst_n``
high, a frame whose first byte is sampled at edge 4 or later is accepted and
forwarded, and a frame with any byte sampled at edge 3 or earlier is dropped
whole.

Minimum reset lengths:

- ``rst_n``: 32 core cycles (30 ns). The core's own synchronizer needs 2,
  and the ring must see the core in reset and drop its request (2 ring
  synchronizer cycles and 1 register, 15 ns) before the core leaves reset, so
  that no stale request is taken as new.
- ``ring_rst_n``: 6 ring cycles (30 ns). The synchronizer needs 2, and the
  programming registers clear 2 cycles after the request.

Both resets may be asserted together in any order. The first store accepted
after a core reset is one presented after the following commit.

DFT
---

- Full scan with 16 chains balanced within 10%. Flops are swapped to SDFH
  before placement and stitched by location after global placement by our
  own odb script (scripts/scan_stitch.tcl). SDFH has only QN, so chains
  invert. No chain ends on the first stage of a synchronizer or on a ring
  flop.
- Where a chain passes between a core flop and a ring flop, a lockup latch
  (DLLx1, LVT like the scan flops) stands on the hop. It is open while the
  launching flop's clock is low and shares that flop's clock net, so the bit
  moves on only when that clock falls, and the next flop may be clocked up
  to half a shift period (5 ns) apart from the launching one. The ring
  flops reach ``clk`` through the ring clock mux at another depth of the
  tree, and without the latches their hops from core flops missed shift
  hold by 70.3 ps at sign-off of route 3. The ring flops of a chain form
  one run between two core flops, so a chain crosses between the groups
  twice at most, and each chain that holds ring flops carries two latches.
  The floorplan check follows the latches from D to Q and fails a hop
  between the groups that does not pass exactly one low-transparent latch
  of the launching group's clock.
- Clock gates through ``dtf_clock_gate`` (ICG cell, test enable from
  ``scan_en``) on the wide enabled registers: queue entries, bank stage
  registers, head registers and the active range set.
- Scan ports stand in the RTL with ``scan_out`` tied low until stitched.
  ``test_mode`` selects the ring domain's clock in scan.
- The test input of the ring clock mux is fed from the ungated part of the
  ``clk`` tree at the depth that brings the ring flops in with the core's
  flops in scan shift. Hung as a leaf of the tree, it put the ring flops
  about 440 ps late, and shift hold repair then loaded the ring's scan hops
  with delay that function mode's crossing budgets cannot carry.
- The register files' clock pins are taken off the tree before it is built
  and join it after. Each register file gets a BUFx24 beside its two clock
  pins, fed by a BUFx4 on the register tree above its nearest ungated flop,
  at the level that clocks it about 65 ps ahead of the ungated flops at SS.
  Their inputs want 50 ps of hold, and have over 120 ps of setup slack to
  give.
- The clock gates of one module (a port queue, a bank, a head queue) share
  one of their feeds, the one that keeps the module's registers nearest
  their mean arrival, so that the scan and data paths between its gated
  registers share their clock path. A gate joins a shared feed only where
  its enable keeps 20 ps of setup slack after the move. Each move is tried
  on the placement estimate and kept only where the module, and every
  module moved before it, stays within 20 ps of its mean arrival, since
  the gates' own load can slow the shared feed.
- A leaf whose flop clock pins see more than 40 ps of slew at SS on the
  placement estimate is split in two, since gated nets under 200 registers
  get no sink clustering.
- Hold repair after the tree leaves 20 ps of setup slack on every path it
  delays, and each hold buffer then moves beside its loads, so that the
  stronger driver keeps the long wire.
- Shift hold is repaired after the tree with scan enable held at the scan
  flops' SE pins alone. OpenSTA passes no rising edge through an ICG whose
  SE is held at 1, so with ``scan_en`` held at its port every register
  behind a clock gate would be left untimed in shift. The flow's shift
  reports hold it the same way.
- A scan shift simulation (scripts/scan_shift_sim.tcl, Verilator on the
  final netlist) shifts a pattern through all 16 chains and fails on any
  chain that does not shift.

Size
----

The first synthesis of the full RTL at ``NUM_RANGES`` = 8 gave 87,013
standard cells, 70,506 of them logic (without buffers and ties) and 16,486
flops, against the plan's estimate of 44,000 cells before scan, tree and
repair. Each range costs about 1,700 cells, so ``NUM_RANGES`` moves the
total by 2% each, and even the smallest accepted value stays far above
50,000:

.. list-table::
   :header-rows: 1

   * - ``NUM_RANGES``
     - 4
     - 5
     - 6
     - 8
     - 10
     - 12
   * - cells
     - 85,765
     - 86,421
     - 88,937
     - 91,894
     - 94,712
     - 99,185
   * - logic cells
     - 69,695
     - 70,613
     - 72,574
     - 74,796
     - 77,009
     - 80,471

We therefore set ``NUM_RANGES`` to 4, the value nearest the planned size,
and correct the planned size to about 86,000 cells instead of padding or
cutting function. Throughput is the same at every value. The count differs
from the estimate for these reasons:

- The ordered arbiter takes about 22,700 cells and 4,200 flops against the
  planned 6,000 and 2,300. Its 56 pairwise age compares on 44-bit keys, 16
  release-window compares and a third register per head queue (a prefetch,
  without which one bank cannot send one message per cycle from its survivor
  queue) make most of it.
- A range compare with its offset select costs about 1,700 cells, not 500.
- Synthesis for speed leaves about 15,000 buffers in the netlist.

The lock's ceiling of 100,000 cells holds. The README reports the count
against the planned 50,000.

Floorplan
---------

The outline is an L. It was sized from the synthesized netlist (scan flops
included) at 52% utilization over the L-shaped core, and has been fixed
since RTL freeze, so the floorplan script now takes it as given. The die is
a polygon, so rows, pins, placement and the grid all follow the L. The core
stands 1.08 um inside the die on every edge.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - bounding box
     - 236.034 x 182.250 um (1.30:1), 43,017.2 um2
   * - notch
     - x above 157.356 um, y above 109.350 um, so 78.678 x 72.900 um
       (a third of the width, 40% of the height)
   * - core L
     - 36,382.7 um2
   * - cells and macros
     - 18,830.3 um2, 51.8% of the L

The figures are from the floor plan of route 2 in runs/ at ``NUM_RANGES`` =
4, which sized the outline. Later netlists change the cell area a little,
and the floorplan check holds it within 5 points of 52%.

- Store pins stand on the west edge in core order, port 0 at the north
  end, each port's 117 pins in its own span. Capture flops, match and queue
  form a port band beside them, and the crossbar spine runs east of it.
- ``tr_data[63:0]`` leave on the notch's west edge, and
  ``tr_data[127:64]``, ``tr_valid`` and ``tr_ready`` on its south edge. The
  heads, arbiter and output stage gather at the inner corner of the L.
- Ring, clock, reset, test and scan pins stand on the south edge.
- All pins of a register file lie on its west edge (M4). Two macros stand
  face to face, the left one mirrored (MY), around a 7.02 um channel into
  which both pin edges look, so one pair is 23.74 um wide. Every channel
  opens toward the logic. Macros are never turned by 90 degrees, because the
  FinFET cells of the kit allow no quarter turn.
- North edge of the northwest arm (banks 0 and 1): 3 pairs need 71.2 um of
  the 93.8 um between the port band and the notch's keep-out.
- South edge (banks 2 to 7): 9 pairs need 213.7 um, of which 191.8 um is
  free east of the port band. Eight pairs stand along the edge, and bank 7's
  remaining pair stands on top of the easternmost pair in the southeast arm,
  so its channel continues that of the pair below and opens north. The two
  pairs stand 3.84 um apart, which leaves four rows between their halos for
  the clock and hold buffers of the lower pair's pins.
- The notch has no rows, a hard placement blockage and obstructions on M1 to
  M9.
- Signals stay on M1 to M7. M8 and M9 carry only the supply, and the power
  grid below takes part of M5 to M7.

Power grid
----------

The grid is sized for BIST mode, in which all 24 register files run at once.
The specification estimates 2.5 mW for a 128x64 and 1.5 mW for a 64x64, and
sign-off adds those figures to the power of each register file's Liberty
view in the BIST workload (5.86 mW). The release run thus read 8.36 mW for a
128x64 and 7.35 mW for a 64x64, 184.5 mW in the register files and 12.5 mW
in the cells, 197 mW in all at 0.7 V (est.). Each rail carries 281 mA, and
264 mA of it flows into the register files, which cover a sixth of the core.
Each rail may drop 3%, or 21 mV.

The supply enters the M9 straps at feed points no denser than one per 50 um
per rail. They lie on every twelfth M9 strap of a rail, 54 um apart across
the straps and 50 um along them (y = 15, 65, 115 and 165 um, the upper two
only west of the notch). Each rail has five columns, and its outer columns
stand 11 to 19 um from the die's west and east edges, so that the register
files of banks 6 and 7 in the southeast arm have a column beside them.
Sign-off feeds each point as a 1.6 um square on M9.

.. list-table::
   :header-rows: 1

   * - rail
     - feed points on M9, x in um
   * - VDD
     - 11.18, 65.18, 119.18 at four heights, 173.18 and 227.18 at two
   * - VSS
     - 3.78, 57.78, 111.78 at four heights, 165.78 and 219.78 at two

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - strap width
     - pitch per rail
     - share of signal track length
   * - M1, M2
     - horizontal
     - 18 nm rails on the row edges
     - 0.54 um
     - none beyond the cells' own rails
   * - M5
     - vertical
     - 0.12 um, 0.216 um over register files
     - 2.7 um, 1.35 um over register files
     - 18.3%
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um, 1.35 um over register files
     - 19.5%
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um, 2.7 um over register files
     - 18.3%
   * - M8
     - horizontal
     - 2.0 um
     - 4.545 um
     - power only
   * - M9
     - vertical
     - 2.0 um
     - 4.5 um
     - power only

Outside the register files the grid takes 14.5% of the M5 tracks, 13.9% of
M6 and 13.0% of M7, as before, and over them 37.5%, 48.0% and 45.5%.

The kit gives 1.27 and 0.83 ohms per square on M1 and M2, 0.49 on M4, 0.46
on M5, 0.38 on M6 and 0.40 on M7 to M9, and 17.2 ohms per cut on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8. We size the grid from the
top down.

- Mesh. Around a feed of current I, a sheet of R ohms per square drops about
  I R / 2 pi ln(r / r0) out to a radius r. A rail's part of a strap layer
  has 0.40 x pitch / width ohms per square, so M8 and M9 take the widest
  strap that the deck allows, 2.0 um, every 4.545 and 4.5 um per rail, with
  0.27 and 0.25 um between the two rails' straps. That gives 0.91 ohms per
  square east to west (M8) and 0.90 north to south (M9). The feeds of the south row carry 30 to 55 mA each, and the mesh
  drops up to 18 mV from them to the register files half way between two
  columns, 6 mV of it within 3 um of the feed square.
- Feed squares. M8 has eleven pitches between two feed rows, and each row
  lies on the gap between a VDD and a VSS strap. Each rail's square then
  overlaps an M8 strap of its own net by 0.66 um and feeds M8 through the
  V8 array under it. With a 4.5 um M8 pitch, the VSS squares at y = 15 um
  and the VDD squares at y = 165 um missed every M8 strap of their net by
  70 to 80 nm, and their current ran along the M9 strap to the next one.
- M7 and M6. They carry the current between M8 and M5, so that every via
  stack lands on straps and none needs a landing pad (a pad of 1.6 um breaks
  the 640 nm maximum width of M6). Every M7 strap crosses every M8 strap of
  its net, and every M6 strap joins every M7 and every M5 strap that it
  crosses.
- M5 and the rails. The cell rails on M1 and M2 are 18 nm wide, 28 ohms per
  um together. A cell that draws 0.5 mA (a clock gate or a large clock
  buffer) half way between M5 straps 5.4 um apart drops 0.25 mA x 28 ohms
  per um x 2.7 um = 19 mV on its rail alone, so each rail's M5 straps stand
  2.7 um apart, which halves that.
- Register files. A register file draws 10.5 to 11.9 mA per rail through M4
  bars 96 nm tall across its 8.36 um width, 19 or 20 per rail in a 64x64 and
  45 in a 128x64. The macro grid gives it M5 straps 0.216 um wide every
  1.35 um per rail, with one VDD and one VSS strap 36 nm from the middle of
  the bars, where the grid analysis draws each bar's current. Each crossing
  has two bar cuts, which the kit counts as eight cuts each. pdngen draws
  their M4 enclosure as tall as the bar, 96 nm, which the deck forbids
  (M4.W.3), so the flow trims it to the cuts. M6 straps every 1.35 um, kept
  inside the macro's top and bottom edges, and M7 straps every 2.7 um per
  rail take the current straight up to the M8 straps above the macro. With
  only the core's M6 and M7 straps, it ran up to 5 um along 0.288 um M6 to
  an M7 strap beside the macro, and the path from M8 to the bars dropped 11
  to 16 mV. Now it drops under 2 mV.
- Routing over the register files. Their pins all face a channel, but global
  routing still runs nets across them: east to west over the north row and
  bank 7's upper pair, and northward out of the south row. With M6 and M7
  straps covering 80% of the register files, global routing is left with
  1,790 overflows, so the macro grid's straps cover about 40% of each.
- The macro grid has no halo. Rows start 1.35 um above a register file, and
  a halo of 2 um strips the M2-to-M5 vias from the first rows there, which
  are then fed only from rail ends up to 47 um away.
- Cut pitches. The deck wants 45 nm between V6 cuts and between V7 cuts, and
  pdngen's default V8 arrays fail sign-off's trace of the GDS wires. V5 to V7
  arrays use a cut pitch of 78 nm and V8 arrays 114 nm.

Sign-off judges the drop only on a routed layout, so at placement we
estimate it with OpenROAD's analysis (analyze_power_grid) on the placed
design of route 4: the kit's resistances, the release run's power of every
instance, and each feed point a 1.6 um square as sign-off builds it. The
analysis gives each supply pin shape a node at its centre and ties them all
to the instance's node, from which the current is drawn, so a register
file's current is shared by all its bars. All of its figures are estimates.

.. list-table::
   :header-rows: 1

   * - figure, placed design of route 4
     - VDD
     - VSS
   * - worst drop
     - 19.7 mV (2.81%)
     - 19.4 mV (2.77%)
   * - mean drop
     - 6.4 mV
     - 7.0 mV
   * - worst cell
     - 16.2 mV
     - 16.6 mV
   * - instances over 3%
     - 0
     - 0

The worst points are the register files of banks 4 and 6 half way between
feed columns, and 18 of their 19.7 mV lie in the mesh. The margin to 3% is
0.2%, not the 0.6% that we aimed for. The grid of route 4 read 5.11% on VDD
and 5.71% on VSS in the same model. runs/power_grid.rst gives the runs and
the grids that were tried. Reaching 2.4% would take denser feeds, which the
specification does not allow (with VDD feeds 27 um apart in the south row
the drop is 2.18%), or more of M6 and M7 over the register files than
routing can spare.

Timing at 941 ps
----------------

- Store inputs have a 500 ps budget, which leaves about 380 ps to a capture
  flop within a few um of its pin.
- Trace outputs and ``tr_ready`` have 350 ps. The output and skid registers
  sit beside the notch pins.
- The request, round-robin, grant and pop loop stays in one cycle. Placed
  on its own, it arrived at 780 to 870 ps against about 898 ps required.
- The table read (218 ps, derated 10%) is followed by the 3:1 forward
  select, merge, XOR and zero test, placed at 689 ps against 884 ps
  required. The BIST muxes stay on the address and write side.
- Ring-to-core and core-to-ring crossings get ``set_max_delay`` of one core
  period with ``set_false_path -hold``.

Verification
------------

The self-checking bench (tb/dtf_tb.sv) compares every output message with
the reference model (model/dtf_model_pkg.sv), which follows this
specification cycle by cycle from the pins to the survivor-queue entry, takes
the credit returns from the handshakes that it sees on ``tr``, and predicts
the content and order of the output stream exactly. Bench assertions hold
the release window, the sort order and the latency (a store that meets no
contention carries the stamp of its presentation plus 3). While ``tr_ready``
stays high, each message must be on the output in exactly the cycle that the
release rule gives. The model and these assertions compare stamps modulo
2^40, as the arbiter does.

The bench follows the commit request across the synchronizers. From the ring
edge at which the node raises or drops the request, it derives the cycle in
which the core first sees the change, as the Commit and Resets sections state,
and the model decides from that cycle whether a commit joins a clear and
whether a ring reset abandons a commit. Restart stamps are learned from the
restart messages.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``workload``
     - eight ports storing every cycle to eight banks; ``intake_per_kcycle``
   * - ``saturate``
     - output saturated, also from one bank; ``emit_per_kcycle``
   * - ``same_word``
     - bank conflicts, same word at gaps 0 to 4 with different byte enables
   * - ``overflow``
     - queue overflow, recovery of a full-rate port, exact count accounting
   * - ``lost_saturation``
     - lost count saturation under a stall of 65,800 cycles
   * - ``equal_stamps``
     - eight heads loading on one edge, random output stalls
   * - ``commit``
     - commit under traffic and during the clear, refused writes, remapping;
       a COMMIT written from 22 cycles before to 25 cycles after the restart
       stamp of a reset's clear, one core cycle apart, so that it arrives both
       in the cycle before the restart and in the restart cycle; a COMMIT
       written from 23 cycles before to 25 cycles after the restart of a BIST
       run, about 6 cycles apart
   * - ``resets``
     - each reset alone and both together at their minimum lengths from a
       random start state, an access in the first cycle after each reset,
       resets in each cycle of a commit transfer, of the status snapshot and
       of a BIST_START handshake, a BIST_START written in core reset behind
       a passing run (table below)
   * - ``mbist``
     - BIST pass, cycle count, restart, refusal; the power workload
   * - ``mbist_fault``
     - a fault in each of the 24 macros reported by index: a read bit stuck
       at 1 or 0, and a write that also flips a bit of the word above; a
       BIST_START refused during a run, with STATUS read through its BUSY,
       the rest of the run and after it; refused starts arriving from 3 cycles
       before to 2 cycles after the last cycle of the run's clear, one of them
       taken at the edge at which the run ends
   * - ``snapshot``
     - status reads of changing counters, no torn value, every LOST read
       equal to the bench's own snapshot, a ring reset part way
   * - ``random``
     - mixed random traffic, stalls and commits

The ``resets`` run starts every flop and macro word at a random value
(``+verilator+rand+reset+2``), and applies the resets as follows. Minimum
lengths are 32 core cycles for ``rst_n`` and 6 ring cycles for
``ring_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - case
     - resets
     - checked
   * - power-up
     - both from time zero at their minimum lengths
     - restart first, then every later check
   * - core reset alone, mid-traffic
     - three at the minimum length, and one of 300 cycles
     - ``tr_valid`` low in reset, stores on every port in the first four
       cycles after release dropped, restart, CORE_IN_RESET
   * - ring reset alone, mid-traffic
     - two at the minimum length
     - registers read 0, LOST within the snapshot age, filtering goes on
   * - first ring edges after ring reset
     - a write frame starting at each of ring edges 1 to 6
     - dropped whole up to edge 3, accepted from edge 4
   * - a frame across a ring reset
     - a 24-byte read frame cut at its tenth byte
     - not taken whole
   * - both resets
     - ring 8 core cycles later, core 12 later, both together, all at the
       minimum lengths, and once longer
     - stores in the first four cycles after ``rst_n`` rises dropped, a write
       frame at ring edge 4 accepted
   * - ring reset in a commit
     - at each of 40 ring cycles from the last byte of the COMMIT write, past
       the end of its handshake
     - abandoned or completed as the model decides, then BUSY and COMMIT_DONE
       clear
   * - ring reset at the copy edge
     - the restart held back by 63 messages in bank 0 and released one core
       cycle later at each step, so that the core sees the request fall from
       4 cycles before to 7 cycles after the restart
     - abandoned up to the restart cycle, completed from the cycle after
   * - ring reset after the copy
     - at 0 to 3 ring cycles after the restart message
     - the commit completes
   * - core reset in a commit
     - at each core cycle from the COMMIT write until 8 cycles after its
       handshake has ended (about 165 cycles)
     - CANCELLED alone, then CANCELLED with COMMIT_DONE, then COMMIT_DONE
       alone, never back, and the reset's restart
   * - core reset after the copy
     - at 0, 2, 4, 6 and 8 core cycles after the restart message
     - COMMIT_DONE or CANCELLED
   * - BIST_START in core reset
     - a core reset 150 to 181 cycles after a passing BIST run, repeated
       until STATUS reads 0x0000_0610 in it, then a BIST_START written
     - 0x0000_0018 in three reads, BIST_DONE, BIST_PASS and BIST_REFUSED
       cleared, CANCELLED set and BUSY low
   * - core reset in the status snapshot
     - after a ring reset that restarts the snapshot, at each of 40 core
       edges from the third after the ring edge that raises the request,
       after ports 0 to 3 dropped stores
     - every phase of the handshake met (table below), LOST holds totals
       that the model had within the snapshot age
   * - ring reset in the status snapshot
     - at 8 consecutive ring edges from the third after the request rose,
       after ports 0 to 3 dropped stores
     - every phase met, LOST equal to the bench's snapshot
   * - BUSY at the end of a BIST_START
     - a STATUS read at each of ring edges 6 to 13 after the write, the core
       reset 70 cycles after the write
     - BUSY as the bench's handshake gives
   * - core reset in a BIST_START
     - the write edge in a fixed tenth of the core clock's phase, the reset
       at each core edge from the third after the write until five steps
       after the handshake has ended (40 steps)
     - every phase met, one restart, no BUSY, BIST state or fail bit,
       CANCELLED while the core had not acknowledged and never after the
       handshake or back, then a commit's traffic with its lost totals and a
       BIST run that passes

The bench follows the status snapshot and the BIST_START handshake from the
clock and reset pins, so that it can place a reset in a known phase and count
the phases that the resets met. It reads the Status snapshot, Commit and
Resets sections as follows. Each side sees the other's level behind a
two-flop synchronizer. The core loads its snapshot at the edge at which its
synchronizer first shows the request and raises the acknowledge at the next
edge. The ring copies the snapshot and drops its request at the edge after
the one at which its synchronizer first shows the acknowledge, and raises the
request at the edge after the one at which it sees the acknowledge low, so a
round takes six ring cycles. For BIST_START the node raises the request at
the ring edge after the write, the core takes the command at the edge that
ends the first cycle in which it sees the request and acknowledges at the
next edge, and BUSY falls at the edge after the one at which the ring sees
the acknowledge fall.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - resets
     - phases counted, each of which some reset must meet
   * - core reset in the status snapshot
     - 1 request on the way to the core, 2 snapshot loaded and acknowledge
       due, 3 acknowledge on the way to the ring, 4 copy due, 5 request fall
       on the way to the core, 6 acknowledge fall on the way to the ring,
       7 request rise due
   * - ring reset in the status snapshot, at the ring edge
     - 1 acknowledge not yet sampled, 2 acknowledge in the synchronizer,
       3 copy edge, 4 acknowledge fall not yet sampled, 5 acknowledge fall in
       the synchronizer, 6 request rise edge
   * - core reset in a BIST_START
     - 1 written and request not yet raised, 2 request on the way to the core,
       3 taken and acknowledge not yet raised, 4 acknowledge on the way to the
       ring, 5 request fall on the way to the core, 6 acknowledge fall on the
       way to the ring, 7 handshake over

Every LOST read of the ``snapshot`` run and behind the ring resets must equal
the totals of the snapshot that the bench's ring copied last, which holds
only while the ring's steps fall on the right edges, and the BUSY reads place
the end of the BIST_START handshake. The core's steps between two ring edges
do not show at the ports, so where phase 2 of a core reset in the snapshot
and phase 3 of one in a BIST_START begin and end rests on the plan's wording
alone. The plan does not say how a core reset leaves the snapshot handshake,
so the bench follows the snapshot only from a ring reset, which restarts it,
up to the next core reset, and each step of the core reset sweep begins with
a ring reset. In the sign-off bench run of this bench, the core resets met
the seven snapshot phases 2, 2, 14, 6, 3, 7 and 6 times, the ring resets the
six ring phases 1, 1, 2, 2, 1 and 1 times, and the resets in a BIST_START its
seven phases 3, 2, 2, 12, 3, 13 and 5 times. CANCELLED was set for the resets
that applied up to the 27th core edge after the write, in phase 6, and clear
from the 28th on. Each phase check fails when its sweep is shortened (20 core
offsets, 4 ring offsets, or the BIST_START sweep started 6 cycles late). The
commit transfer is met in each of its cycles.

The timestamp takes 2^40 cycles to wrap, and the sign-off bench may not reach
inside the design, so the wrap has a run of its own (``make wrap``,
scripts/wrap_sim.tcl), which CI and ``make signoff`` run as the own check
``stamp_wrap``. Its top (tb/dtf_wrap_tb.sv) instantiates the bench and, at the
bench's request, writes ``u_timestamp.now`` by a hierarchical assignment
between two clock edges while the output is settled, and the model's time
moves with it. ``+test=wrap`` then keeps the release-window and sort-order
assertions live across the wrap:

- isolated stores stamped from 10 cycles before the wrap to 1 after, each on
  ``tr`` exactly W + 1 cycles after its stamp;
- bursts of messages across the wrap under a steady ``tr_ready``, with the
  exact emission check;
- random traffic to every bank with an 80-cycle stall around the wrap, so
  that all eight banks hold messages stamped before the wrap when the first
  ones stamped after it arrive (357 and 339 messages from the 256 cycles on
  either side);
- eight stores to eight banks in each of the four cycles around the wrap,
  under random stalls.

The same run with ``+skip_preload`` leaves the counter alone and must fail on
the first message behind a preload. The wrap run is not a sign-off run, so
coverage and mutants do not count it.

Of the mutants that sign-off draws by default, 28 of 30 over all modules and
19 of 20 in control logic are caught. Three survive, each shown by reasoning
and by a hand-made copy that passes every run:

- The pop select of a head queue's eligibility (``dtf_order_arb``) is
  equivalent in reachable states. A successor reaches next or prefetch at
  least 5 cycles after its stamp, so the candidate's window compare is 0
  whenever the select uses it.
- One bit of the age compare in ``dtf_stamp_compare`` decides only when two
  stamps first differ in bit 28, which needs ``now`` of 2^28 cycles or more.
  Nine other instances of the same kind of mutant, at lower bits and other
  bank pairs, are caught by ``equal_stamps``.
- A lost reset of one port's watch-stage valid flag is invisible under the
  32-cycle minimum reset: matching turns off at the first reset edge, and the
  port queue is in reset through the edges that could take the store.
