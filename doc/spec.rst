silverweed-tdu specification
============================

silverweed-tdu decodes captured branch trace at line rate. Trace arrives from the PCS as a
128-bit valid-only stream on ``core_clk`` (937.5 MHz, 16 bytes a cycle, 120 Gb/s). A dispatcher
cuts the stream at sync packets and writes each segment into the buffer of a free walker tile.
Eight tiles decode their segments in parallel against a shared, banked program-image cache, set
coverage bits and queue result records. A merge unit drains the records in segment order onto a
128-bit AXI4-Stream. The design has two levels: ``tdu_tile``, hardened once and placed eight
times (``u_tile0`` to ``u_tile7``), and the top ``tdu``, which holds the crossbar, the dispatcher,
the fill engine, the merge unit and the register port.

The port tables and the register map are in the interface document. This document defines the
formats, the units and their rules, and derives the main sizes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Clocks
   * - ``core_clk``
     - 937.5 MHz (1,066.7 ps); 968.75 MHz (1,032.3 ps) in the ECO revision
     - every tile, the dispatcher, crossbar, fill engine, merge unit and the core side of the
       register port
   * - ``cfg_clk``
     - 100 MHz, asynchronous to ``core_clk``
     - the register port's own registers and its side of the handshake

In the ``shift`` mode (``scan_en`` = 1) both clocks run at 100 MHz.

``core_rst_n`` and ``cfg_rst_n`` are active low. Each is synchronized in its own domain by a
reset synchronizer that asserts and releases synchronously. A reset must be held for at least
four cycles of its clock with that clock running. Every flop behind a synchronizer has a
synchronous reset or none, so every flop is a scan flop.

A synchronizer has two stages, and the flops behind it are reset at the third edge of their
clock after the pin falls and leave reset at the third edge after it rises:

* From the third ``core_clk`` edge after ``core_rst_n`` falls, ``res_tvalid`` and ``fill_rready``
  are low, no new AR is raised (an AR already raised is held until ``fill_arready``) and the core
  starts no register access.
* From the third ``cfg_clk`` edge after ``cfg_rst_n`` falls, ``cfg_ack`` is low.
* After ``core_rst_n`` rises, the first trace word taken is the one sampled at the third
  ``core_clk`` edge.

These counts hold for a pin that meets its input budget. A pin that changes within the setup
window of the first stage can add one edge.

What each reset does alone:

* ``core_rst_n`` alone clears the tiles, the dispatcher, the crossbar, the merge unit and the
  core side of the register port. The ``cfg_clk`` registers keep their values. The fill port's
  slice is not cleared (see `Fill engine`_). A core-side "configuration missing" flag is set.
* ``cfg_rst_n`` alone returns the ``cfg_clk`` registers to their defaults and sets the
  configuration-missing condition. It also reaches the core through a synchronizer of its own on
  ``core_clk``. From the third ``core_clk`` edge after the pin falls, the core's copy of the
  configuration is at its defaults (``DECODE_EN`` and ``COV_EN`` 0, ``COV_BASE`` 0) and the
  condition is set in the core as well, until the copy after the reset completes. Segments already
  handed to tiles finish normally. Segments whose sync arrives in that time are dropped and counted
  in ``DROP_BYTES``.
* After either reset ends, the register port copies the whole configuration into the core by
  one handshake. Until that copy completes, the dispatcher drops trace (counted in
  ``DROP_BYTES``) and core-side register accesses are not acknowledged. The two copies of the
  configuration therefore never disagree.

The core learns of a ``cfg_clk`` reset, and the ``cfg_clk`` side of a core reset, by levels, not
by pulses: the core's configuration-missing flag is set by the core reset and cleared only by a
completed copy, and it reaches ``cfg_clk`` through a two-flop synchronizer. A core reset of four
cycles (4.3 ns), shorter than one ``cfg_clk`` period, is therefore never missed.

``cfg_clk`` may stop while the core decodes. The core keeps decoding with the configuration that
it holds, and a configuration copy waits until ``cfg_clk`` runs again.

Trace format
------------

The stream is a sequence of bytes. ``trc_data[7:0]`` is the first byte of a word in time and
``trc_data[127:120]`` the last. Bytes are read only in cycles with ``trc_valid`` high.

A sync packet is exactly seven 0x00 bytes, 0x80, and seven payload bytes. A segment starts at
the first of those seven zeros and runs to the byte before the next sync. Within a segment:

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Meaning
   * - 0 to 6
     - 7
     - 0x00
   * - 7
     - 1
     - 0x80
   * - 8 to 9
     - 2
     - sequence number, little-endian
   * - 10
     - 1
     - call depth at the sync, counted up at each call and down at each return since the
       program started, within 0 and 255
   * - 11 to 14
     - 4
     - full address of the next instruction, little-endian; bit 0 is 0
   * - 15 onwards
     - any
     - packets

Each packet starts with a header byte:

.. list-table::
   :header-rows: 1

   * - Header
     - Packet
   * - 0x00
     - padding, one byte, skipped
   * - 0x01 to 0x04
     - indirect target: N = header payload bytes follow, which replace bits 8N-1:0 of the
       previous target (first payload byte = bits 7:0). The previous target is the full address
       of the previous target packet, or the sync address before the first.
   * - 0x05 to 0x7F, 0x80, 0x81
     - reserved: the segment ends with a format error
   * - 0x82 to 0xFF
     - atom byte: the highest set bit of bits 6:0 is the stop bit, and the bits below it are one
       to six atoms, bit 0 first. An atom of 1 is taken (E), 0 is not taken (N).

No header byte is 0x00 or 0x80 and no payload is longer than seven bytes, so seven zeros followed
by 0x80 occur only at a sync, and the dispatcher finds syncs at any byte offset without parsing
packets.

Source rules, which the decoder relies on:

* Every branch in program order has exactly one atom.
* Each taken indirect branch or indirect call, and each taken return whose call is not on the
  source's return stack, has exactly one indirect target packet. Target packets are in program
  order. The packet of a branch comes after the atom byte that holds its atom and before the
  second atom byte that follows it, so a small target queue never deadlocks.
* The source's return stack has eight entries. It is emptied at each sync, and a call pushed onto a
  full stack drops the oldest entry. A taken return pops the stack. It is compressed (no target
  packet) only when the stack was not empty; a return whose call was dropped, or came before the
  sync, is therefore traced as an indirect target. The walker keeps the same stack, so the two
  always agree.
* The source emits a sync at least every 4,096 bytes. A longer segment is cut at 4,096 bytes and
  flagged. Its bytes up to the next sync are dropped and counted, as are bytes before the first
  sync.
* A segment is handed over when the next sync's 0x80 arrives, or at 4,096 bytes, so a trace ends
  with a sync whose segment stays open.

Program image
-------------

The program image is predecoded by the host. Every 16-bit entry describes the instruction
halfword at that address (2-byte granularity, little-endian in memory). A line is 32 bytes: 16
entries, entry 0 at the lowest address. The line address is byte address bits 31:5.

.. list-table::
   :header-rows: 1

   * - Bits 15:13 (kind)
     - Name
     - Bits 12:0
   * - 0
     - ``PLAIN``
     - not a branch; also the second half of a 4-byte instruction
   * - 1
     - ``BR``
     - direct branch: bit 12 = size (0: 2 bytes, 1: 4 bytes), bits 11:0 = signed offset in
       halfwords from the entry to its target
   * - 2
     - ``CALL``
     - direct call, as ``BR``
   * - 3
     - ``JMPI``
     - indirect branch: bit 12 = size
   * - 4
     - ``CALLI``
     - indirect call: bit 12 = size
   * - 5
     - ``RET``
     - return: bit 12 = size
   * - 6
     - ``FAR``
     - far direct branch or call, always 4 bytes: bit 12 = call, bits 10:0 = offset bits 26:16;
       the next entry holds offset bits 15:0 (signed 27-bit offset in halfwords)
   * - 7
     - ``HALT``
     - reserved; the walker stops with a format error if its path reaches it

Bits 12:0 of a ``PLAIN`` entry, bits 11:0 of ``JMPI``, ``CALLI`` and ``RET`` entries and bit 11 of a
``FAR`` entry carry no meaning. Every branch uses one atom. A taken branch goes to its target, a
not-taken one to its fall-through (entry address + size). Address arithmetic (targets,
fall-throughs, the next line) wraps modulo 2^32. A taken call pushes its fall-through onto the
walker's return stack. Near targets, and the full target of the first far branch in each half line,
are precomputed when a line enters the line buffer. Any other far branch (one at entry 7 or 15,
whose second half lies in the next half line, or a second one in the same half) costs one extra
cycle, because its target is added in the walker's second stage.

The host changes the program image only while ``core_rst_n`` is asserted, because the cache is
not coherent with memory.

Cache address split: bank = line bits 2:0 (byte address bits 7:5), index = line bits 10:3 (bits
15:8), tag = line bits 26:11 (bits 31:16). Eight banks of 256 lines of 32 bytes give 64 KB.

Result records
--------------

A record is 64 bits: type in bits 63:60, flags in bits 59:56, an auxiliary field in bits 55:32 and
an address in bits 31:0.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Flags 59:56
     - Aux 55:32
     - Address 31:0
   * - 1
     - ``START``
     - 0
     - sequence number (55:40), depth (39:32)
     - sync address
   * - 2
     - ``CALL``
     - bit 0: indirect
     - 0
     - return address (fall-through of the call)
   * - 3
     - ``IND``
     - bit 0: the branch was a call
     - 0
     - target of a taken indirect branch or call
   * - 4
     - ``RET``
     - bit 0: cross (the walker's stack was empty, target from a packet); bits 2:1 set by the
       merge unit: 0 within the segment, 1 resolved, 2 unresolved, 3 mismatch
     - 0
     - return target
   * - 5
     - ``END``
     - bit 0: cut at 4,096 bytes; bit 1: closed by an error
     - branches decoded in the segment
     - address at which the walk stopped
   * - 6
     - ``ERR``
     - code: 1 fill error, 2 64 lines without a branch, 3 format error, 4 depth mismatch
       (merge unit)
     - 0
     - address of the instruction concerned (0 for a depth mismatch)
   * - 7
     - ``LOSS``
     - 0
     - segments lost since the previous record
     - 0

Every segment that a tile decodes gives exactly one ``START`` first and one ``END`` last. A
segment without packets gives ``START`` and an ``END`` with the sync address and no branches. An
``ERR`` record, when present, comes just before the ``END``. A walker writes ``CALL`` on every
taken call, ``IND`` on every taken indirect branch or call (after the ``CALL`` of an indirect
call), and ``RET`` on every taken return. The merge unit adds ``LOSS`` records and depth-mismatch
``ERR`` records, and sets the ``RET`` resolution bits.

Output beats carry two records: bits 63:0 the earlier, bits 127:64 the later. A beat holds
records of one segment only, and it holds one record only when that record is an ``END`` or a
``LOSS``. A ``LOSS`` record always stands alone. ``res_tlast`` marks the beat that holds a
segment's ``END`` record or a ``LOSS`` record. A beat with one record has ``res_tkeep`` = 0x00FF
and zeros in bits 127:64, and any other beat has ``res_tkeep`` = 0xFFFF.

Walker tile
-----------

The tile has one clock, ``core_clk``. Every tile port is registered inside the tile within 20 um
of its pin, so paths between the top and a tile run from flop to flop.

Segment buffer and parser
~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher writes a segment one word a cycle, from word 0, into the 256x128 segment buffer
(``fakeram_256x128``). The macro has one port, so the parser reads the buffer only after the
write of the segment's last word. The parser reads one word a cycle, aligns bytes, and decodes one
aligned group of four bytes a cycle into an atom queue of 256 atoms, a target queue of sixteen
targets and the sync fields. Because every target packet follows its atom byte, the oldest queued
target is always the next one needed. A queue of four targets held the parser back on segments
with many target packets, and the tile then stayed busy past its hand-out period. When it has read the last word, the tile pulses ``seg_release``
and the dispatcher may write the next segment while the walker finishes from the queues.

Walker
~~~~~~

The walker holds the PC, a line buffer of six slots, an eight-entry return stack and up to
three outstanding line requests.

* Line buffer: six slots, each with the line address, its 16 entries in a compact form (a 15-bit
  line-relative target for each direct branch), the index and target of the line's first branch
  from entry 0, a pending bit and an error bit. A one-hot pointer names the current slot. A
  request carries a 2-bit tag for one of at most three outstanding requests, and a table maps the
  tag to its slot, so responses are accepted in any order.
* Next-PC select, one branch a cycle: mask the entries below the PC's offset in the current line,
  find the first branch, and take its target or fall-through by the next atom. If the current
  line holds no branch at or after the PC and the next sequential line is in the buffer, the
  next line's precomputed first branch is used in the same cycle, so a block that spans two
  buffered lines costs one cycle. The next PC's line is then looked up in the buffer; a hit costs
  no cycle.
* Prefetch: the next sequential line is kept in flight. A resolved branch whose target line is
  missing requests it in the same cycle, ahead of the sequential prefetch, and while the walk
  waits for that line the line after it is fetched as well. The walk resumes as beat 1 of its
  line arrives. Prefetches go only into free slots, so they never evict a line that the walk is
  about to use again. The walker issues at most one line request every other cycle. Its response
  port takes a line every two cycles, so the spacing costs no bandwidth, and two requests a cycle
  apart would collide at the crossbar's response arbiter.
* Errors: a response with the error bit marks its slot. The segment closes with ``ERR`` (fill
  error) only when the decoded path enters that line. An error in a slot that is replaced before
  it is entered is discarded.
* A block is searched through the PC's line and at most 63 further lines. If none holds a branch
  at or after the PC, the walk stops with ``ERR`` code 2 at the first address of the line after
  the 64 searched (the PC's line + 64).
* The walker looks ahead only while an atom remains. When the segment has no atom left, the walk
  ends at the PC, even if the PC lies in a failing line, before a ``HALT`` or in a region without
  branches. The ``END`` record carries that PC, the start of the block whose branch would have
  needed the next atom.
* ``ERR`` code 1 carries the first address of the path in the failing line: the PC, or the line's
  first address when the path falls into it or needs it for the second half of a ``FAR`` at
  entry 15. ``ERR`` code 3 carries the ``HALT``'s address, or the PC for a packet error. After an
  error, ``END`` carries the ``ERR`` record's address.
* A reserved header ends the packets. The walker decodes every atom before it, then stops with
  ``ERR`` code 3. A taken indirect branch, indirect call or cross return whose target packet is
  missing stops the walk at the start of its block, and the branch is not counted. This is a
  normal end in a cut segment that holds no reserved header, and a format error in any other. A
  packet cut short by the end of a segment is dropped in a cut segment and is a format error in
  any other.

Coverage: the walker sets two bits for each branch it resolves, one for taken and one for not
taken, for branches within the 64 KB window that starts at ``COV_BASE``. Offset = PC - base;
slice = offset bits 8:6, word = offset bits 15:9, entry e = offset bits 5:1; bit 2e is taken and
bit 2e+1 not taken. A branch's bits are those of its own entry (the first entry of a ``FAR``).
The walker merges successive updates to one word and sends a word's mask when
the word changes or when it has been idle for eight cycles. Neither reset clears the bitmap, and
after power-on the host writes ``COV_CLEAR`` before the first run.

Cache bank
~~~~~~~~~~

Each tile holds bank ``tile_id`` of the program-image cache: 256 direct-mapped lines in two
256x128 data macros (entries 0 to 7 and 8 to 15) and a 256x32 tag macro (tag in bits 15:0, valid
in bit 16). The bank has one outstanding miss and answers every request with two beats, beat 0
from the first data macro and beat 1 in the next cycle.

.. list-table::
   :header-rows: 1

   * - Resource
     - Size
   * - Request queue
     - 8 requests
   * - Waiting table
     - 4 misses
   * - Response buffer
     - 1 line
   * - Outstanding misses
     - 1
   * - Hit latency, request in the input register to beat 0
     - 2 cycles
   * - Index sweep after reset
     - 256 cycles

Requests wait in the request queue in order. ``breq_ready`` is high while at least five places
of the queue are free after the cycle's own request is counted. A request reaches the input
register four cycles after the ``breq_ready`` that allowed it, so up to five requests arrive
after the last high ``breq_ready``, and they always find a place.

The lookup reads the tag and both data macros. It starts only when the lookup stage and the
response buffer are empty and no fill is written in that cycle, so lookups start at most every
other cycle. A hit is sent at once if the registered ``brsp_ready`` is high and no beat 1 is
due, and otherwise waits in the response buffer. With nothing waiting, beat 0 of a hit leaves
two cycles after the request reaches the bank's input register.

Replays go first. While a waiting request is marked for replay, the lookup takes those, lowest
entry first, and new requests stay in the queue. A new request is looked up only while an entry
of the waiting table is free, so the table holds misses only, hits are never parked, and a hit
is answered while a miss is outstanding.

The first request that misses while no miss is outstanding becomes the miss. Any later miss,
for that line or another, is parked and waits for the fill. The bank sends the miss only after
every replay of the previous fill has read the macros, so a second fill cannot replace a line
before its waiting requests have seen it.

Beat 0 of a fill is buffered. In the cycle beat 1 arrives the bank writes both data macros and
the tag, and no lookup starts, so a lookup never reads half of a replaced line. The write marks
every waiting request for replay. That includes a request parked in the same cycle, which read
the macros before the write.

A fill fails if either beat has ``fill_err``. The write then clears the valid bit, and the
requests that waited for that line are answered with two beats that have the error bit set.
Requests for other lines are replayed as usual.

The tag macro keeps its contents through a reset. After every reset the bank writes each index
invalid, one a cycle, with ``breq_ready`` low, and looks up nothing until the sweep ends. The
cache is not coherent with memory, so the host changes the program image only while the core is
in reset.

Result buffer and coverage slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The result buffer is a FIFO of 256 records in a ``fakeram_256x64``. It has one port: the
walker's writes win, and the drain to the merge unit uses the cycles between them.

The coverage slice is a ``fakeregfile_128x64`` with one write port, which applies a bit mask, and
one read port. A write from the crossbar sets the bits of its mask. A clear writes zeros through
a full mask; a walker update in the same cycle to the word being cleared is kept, so the word
ends as exactly that update.

Top
---

Every top input is registered at the edge of the unit that owns it. Only ``res_tready`` and
``fill_arready`` reach logic in their own cycle, as the handshake rules require: each reaches its
output's valid flop, and ``res_tready`` also the hold select of the output register.

Ingress and dispatcher
~~~~~~~~~~~~~~~~~~~~~~

The dispatcher registers ``trc_valid`` and ``trc_data`` at the west edge, finds syncs across word
edges, realigns each segment so that its sync starts at byte 0 of buffer word 0, and writes the
segment to one tile. Hand-out goes to the lowest-numbered free tile. A tile is free from reset
and from its ``seg_release`` pulse until the dispatcher hands it the next segment.

The dispatcher has two write paths, A and B, and segments alternate between them. A realigned
segment of L bytes needs ceil(L / 16) writes but arrives in L / 16 cycles, so one path cannot
keep up with back-to-back segments. With two paths, the last word of one segment and the first
word of the next go to their two tiles in the same cycle. Each tile takes its words from the path
that its segment uses.

A segment occupies its path only from its first word to its last, and consecutive segments
alternate, so a path is never busy when a segment starts. A start is known once its 0x80 byte has
arrived, and the segment is handed out or lost then. A trace that ends with a sync's seven payload
bytes therefore finishes every earlier segment and hands out the one that the sync opens.

A segment is dropped, counted in ``LOST_COUNT`` and reported in its place when no tile is free, or
the order queue (16 entries) is full, at its start. The ``LOSS`` record of a run of losses reaches
the merge unit ahead of the next segment handed out. Losses at the end of a trace are counted in
``LOST_COUNT`` at once, but their ``LOSS`` record waits for the next hand-out. A lost segment is
never cut and its bytes are not counted in ``DROP_BYTES``. ``DECODE_EN`` and the configuration copy
are sampled at each segment's start. A segment that starts while either is missing is dropped whole
and its bytes are counted in ``DROP_BYTES``; a segment that has started is written to its end.

Crossbar
~~~~~~~~

* Requests, walker to bank: a round-robin arbiter per bank over the eight walkers.
* Responses, bank to walker: a round-robin arbiter per walker over the eight banks, which
  holds its choice for both beats of a line.
* Coverage, walker to slice: updates to the same slice word that arrive in one cycle are ORed
  into one masked write; otherwise a round-robin arbiter per slice.

Every hop between a tile and the crossbar switch is one registered cycle. Each crossbar input
stage has four entries and raises its ready only when it is empty after the cycle's departures. A
bank raises beat 0 only while its registered ``brsp_ready`` is high, and beat 1 always follows in
the next cycle. A clear and an update meet when both reach the switch in the same cycle.

Fill engine
~~~~~~~~~~~

The fill engine takes misses from the eight banks and issues one two-beat INCR burst for each
(``fill_arlen`` = 1, ``fill_arsize`` = 4, ``fill_arburst`` = INCR, ``fill_araddr`` = line
address x 32, ``fill_arid`` = bank). At most one read is outstanding per bank. Returned beats go
to the bank that ``fill_rid`` names. A ``fill_rresp`` other than OKAY on either beat fails the
line and is counted in ``FILL_ERRORS``. The bank commits a line at beat 1, so ``fill_err`` on
beat 1 is set when either beat failed, while on beat 0 it reflects beat 0 only. ``miss_ready`` is
high outside reset, because a bank holds at most one miss until its fill ends. Every input of the
fill port is registered at the north edge with no logic in front of its flop. A read is issued
only while no AR waits, so reads go out at most every other cycle, the rate at which their two
beats return. A beat accepted in the cycle in which ``fill_rready`` falls is tracked like any
other.

The fill port's slice (the AR register, the eight outstanding-burst flags and the R drain) is
cleared only when both resets are asserted. During a core reset alone it finishes an AR
handshake already started and holds ``fill_rready`` low; after the reset it accepts and discards
the beats of bursts issued before it, and issues no new read for a bank until that bank's old
burst has ended. Both resets together are therefore the fill port's AXI reset. The read slave
must be reset with them or have no burst outstanding, because the cleared slice would take a
stale beat for the line of a later miss.

Merge unit
~~~~~~~~~~

The merge unit drains the result buffers in segment order, which the dispatcher gives it through
an order queue (a tile number, or a count of lost segments). Each tile's records land in a
six-entry queue in the merge unit. ``rec_ready`` stays high while at least five entries are free,
so records that a tile sends after its ``END`` wait there for its next turn. The merge unit takes
one record a cycle, so with ``res_tready`` held high a two-record beat leaves every other cycle.
The output register has a one-beat skid register. ``BRANCHES`` adds an ``END``'s count in the
cycle after its beat is accepted.

The merge unit keeps a 16-entry stack of return addresses and a call depth across segments:

* ``CALL`` pushes its return address; a full stack drops its oldest entry. The depth counts up at
  each ``CALL`` and down at each ``RET``, within 0 and 255.
* ``RET`` pops. For a cross return it sets the resolution bits: resolved if the popped entry is
  known and equals the return target, mismatch if it is known and differs, unresolved if the
  stack is empty or the entry unknown.
* ``START`` checks the sync's depth against the merge unit's own. A difference emits ``ERR``
  (depth mismatch) right after the ``START`` and marks every entry unknown. The sync's depth is
  then taken. The first ``START`` after reset is taken without a check.
* After a lost, cut or dropped segment, or one closed by an error, every return-stack entry is
  marked unknown and the next sync's depth is taken without a check. Returns that reach those
  entries are reported as unresolved. A segment is dropped with ``DECODE_EN`` = 0 or when its
  sync arrives before the configuration is in the core, and it gives no record of its own.
* Consecutive lost segments give one ``LOSS`` record that carries their count, or 16,777,215 for
  a longer run (``LOST_COUNT`` counts every one). Losses separated only by dropped segments are
  consecutive.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge on ``cfg_clk``. ``cfg_ack`` rises with
``cfg_rdata`` and ``cfg_err`` valid after ``cfg_req`` rises, and falls after ``cfg_req`` falls. The
configuration registers live on ``cfg_clk``; core-side registers and coverage readout are reached
through a handshake crossing whose data is held stable while the request is open. Every
crossing transfer also carries the configuration, and the core loads it before it serves the
access. The core's acknowledge falls only after the request falls, also through a core reset.
The only crossings are that handshake (request and acknowledge through two-flop synchronizers),
the two resets, the configuration-missing flag, and the configuration values that the handshake
qualifies.

The host changes ``COV_EN`` and ``COV_BASE`` only while ``CORE_STATUS`` shows no tile busy. The
busy bits include tiles that have been handed a segment and not yet started it, and the segment
that a trace's final sync opens keeps its tile busy. After a trace has stopped, the host reaches
an idle block by clearing ``DECODE_EN`` and having one more sync sent, which closes that segment
and is itself dropped, or by resetting the core. A ``cfg_clk`` reset returns ``COV_EN`` and
``COV_BASE`` to 0 in the core while tiles may be busy, and the walker reads the setting as it
goes. The coverage bits that segments in flight set across a ``cfg_clk`` reset are therefore not
defined.

Floorplan
---------

The tile is hardened once and placed eight times, in two rows of four on either side of a
horizontal spine that holds the top's logic: the dispatcher at the west end, the crossbar at the
middle, the fill engine and the register port near the middle, and the merge unit towards the east.
The south row is placed R0 and the north row MX, so every tile's pin edge faces the spine and no
bus runs in a channel between tiles.

.. code-block:: text

     x: 0      T  T+c                           4T+3c      W
        +------+ +------+ +------+ +------+ +----------+
        |  T4  | |  T5  | |  T6  | |  T7  | |          |   north row, MX
        +------+ +------+ +------+ +------+ |  east    |
        |  spine: dispatcher, crossbar,     |  strip   |   height S
        |  fill engine, register port, merge|          |
        +------+ +------+ +------+ +------+ |----------|
        |  T0  | |  T1  | |  T2  | |  T3  | | keep-out |   south row, R0
        +------+ +------+ +------+ +------+ +----------+

Tile
~~~~

The six macros stand with their pin edges upright, in facing pairs (MY on the west, R0 on the east)
across 6.48 um pin channels, in a band along the tile's outer edge: segment buffer and result
buffer, the two data macros, then the tag and the coverage slice. The band is 105.20 um wide and
84 um deep, and the logic lies between it and the pin edge. The macros take 5,547.7 um2.

The tile is square and was sized from its own netlist at 54% starting utilization (cells after
the scan swap, taps and macros over the core). With 10,336 um2 of cells and macros (the synthesis
of commit 6adf4cf) and a 0.54 um margin on each side, rounded up to the 0.432 um site and M5
track, the tile edge T is 139.536 um. The edge is fixed there, because the outline is part of the
hand-off, and the floorplan stops if a netlist would start above 55%. The current RTL's
synthesis gives 10,355 um2, 54.0% at the start. The plan's 127 um assumed about 3,160 um2 of logic, and
the tile's logic measures about 4,790 um2. Every tile pin is on M5 along the spine edge, grouped by
interface: segment write, results, walker requests and responses, control and scan, ``core_clk``
in the middle, then the bank, fill and coverage ports. Signals route on M1 to M6. The grid has M1
and M2 rails and M5 and M6 straps at a 4.32 um pitch, with the power pins on M6.

Top
~~~

* Channels c between tiles are 11.664 um (27 sites), under the 12 um limit, and carry only power.
* The spine height S is 99.90 um. About 3,500 nets cross the spine's middle (the request,
  response, coverage, result and miss buses of four tiles, the two segment-write paths and the
  repair buffers' branches). At the first estimate's 79.92 um the global route found the middle
  250 um of the spine short of horizontal tracks over its whole height. At 99.90 um the global
  route still ended 20,687 tracks over the capacity that it planned with (the platform holds
  back a quarter of every layer) on 17,308 gcell edges, nearly all of it
  horizontal in the spine between x = 200 and 450 um, while the router left no violation (run
  L7). The held-back tracks are there for pin access, and above M3 the top has no cell pins, so
  the global route now holds back a tenth of M4 to M7 and keeps the quarter on M2 and M3
  (flow/scripts/top_fastroute.tcl). It then ends 1,524 over (M2 653, M6 577, M4 173, M3 100,
  M5 19, M7 2), at the tile pin edges on the spine, the tightest at tile T1's pins near
  (290.7, 141.4) um, and the router again leaves no violation (run L10). The top's cells (about
  8,000 um2) use about 13% of the spine and strip.
* The 50 x 50 um keep-out would fall on T3, so the die carries a 54 um strip K on the east edge
  instead of moving tiles. The strip holds the merge unit's output stage and the result pins. The
  keep-out at its south end has a placement blockage and routing blockages on M1 to M7.
* The rows stand 2.16 um inside the north and south edges to leave the pin placer its slots.
  The die is (4T + 3c + K) x (2T + S + 2 x 2.16), rounded up to the grid: 647.136 x 383.4 um,
  0.248 mm2; the tile is 139.536 x 139.536 um, 0.0195 mm2.
* Trace pins and ``core_clk`` are on the west edge at the spine, fill pins on the north edge over
  T5, register-port and test pins on the south edge over T1 (both on M7), and result pins on the
  strip's east edge.
* The grid has M7 straps over the tiles onto their M6 straps and an M8 and M9 mesh. Signals route
  on M1 to M7, and M8 and M9 carry power only.
* The M8 and M9 straps are 1.8 um wide at a 6.25 um pitch, so each rail takes about a third of
  both layers. They stay under 1.805 um, where the two-cut rule starts (the layers' limit is
  2 um). Each rail has a bump every 50 um in both directions, VSS offset from VDD by half a pitch
  in x and y. A bump is a 16 um pad on the M9 straps of its rail, and the drop analysis takes it
  as points 4 um apart on each of those straps under the pad.
* The top's share of the static drop is 2% of the supply, the tile's 1%. The tiles draw most of
  the current (33.1 mW each of 274 mW in run S8), so the worst drop lies at a tile's supply pins. With
  1.6 um straps at a 25 um pitch the top dropped 2.72% on VSS (run S9); with the mesh above it
  drops 1.35% on VSS and 0.97% on VDD (run S11), and the tile adds 0.40% (run S7). The mesh's
  crossings then held full via arrays, about 4.4 million cuts, which took the sign-off grid
  check 39 minutes. With at most 4 x 4 cuts a crossing the top drops 1.46% on VSS and 1.04% on
  VDD, and the grid check takes under 14 minutes (run R1).

Decoupling
~~~~~~~~~~

Neither level carries decap cells, and every free site holds filler. We decided this on what
decap would serve here, not on the spacing faults that decap cells put in after routing once
caused (placed before detailed routing, they would route clean):

* The drop limits are static, and the static drop does not depend on decap. Neither the
  specification nor sign-off sets a dynamic drop target, so there is no figure to size an amount
  against.
* The kit's decap cells (``DECAPx1`` to ``DECAPx10``) are layout-only spacers with no timing or
  power view, so neither their capacitance nor their leakage can be counted here. An amount put
  in would be unjudged, and its leakage missing from the power figure.
* The ECO rounds place their buffers and larger cells in the free sites. Decap in the whitespace
  would take that room, and the rounds' filler removal takes decap cells with the fill.

The chip must therefore decouple the block from its own supply network: on-die decap in the
chip's fill around the block and under its bumps, and package capacitance, sized for the block's
current of about 0.4 A on each rail at 0.7 V (278.9 mW at TT in run S14) and for the
clock-edge peaks that its dynamic analysis finds from the block's netlist, parasitics and
activity. Decap in the spine's whitespace, placed before detailed routing and kept out of the
ECO's filler removal, is left open for a later revision.

Cell counts
~~~~~~~~~~~

At the first synthesis the tile had 23,173 cells (8,049 flops) and the top's own logic 45,826
cells (16,740 flops). The tile has since settled near 24,600 cells. ``TILES`` is 8: the bank map
takes the line address bits 2:0, the line rate of 6.4 branches a cycle needs eight walkers, and
the plan's 48 SRAMs are those of eight tiles. The design is therefore about 244,000 cells against
the planned 194,000. The top's own logic is 2.5 times its estimate of 18,000, mostly in the
crossbar (about 27,600 cells, of which about 7,600 flops are the four-entry input stages that the
ready rule needs on its 24 inputs) and in the merge unit's per-tile record queues.

Release 1.0's layouts are the tile of run L2 and the top of run L10, both built again and
signed off in runs R1 and R4, from the RTL of the first freeze. Layout L14 is built from the
current RTL and flow (runs, Decode faults, layout L14 and runs R7 and R8). Its instances by class, against the
synthesized netlists of the same RTL (``make -f flow/signoff.mk cell-classes``; the current
tile synthesizes to 27,234 cells, and the top against L14's tile views to 47,419):

.. list-table::
   :header-rows: 1

   * - Class
     - Tile, synthesis
     - Tile, L2 (R1)
     - Top, synthesis
     - Top, L10 (R1)
     - Tile, L14
     - Top, L14
   * - Logic
     - 19,410
     - 19,128
     - 30,447
     - 30,302
     - 19,254
     - 29,205
   * - Flops (scan flops after layout)
     - 7,510
     - 7,510
     - 16,828
     - 16,828
     - 7,510
     - 17,010
   * - Clock gates
     - 56
     - 56
     - 197
     - 197
     - 56
     - 197
   * - Tie cells
     - 1
     - 17
     - 2
     - 56
     - 17
     - 56
   * - Clock tree buffers and inverters
     - 0
     - 360
     - 0
     - 1,260
     - 368
     - 1,268
   * - Port buffers
     - 0
     - 960
     - 0
     - 285
     - 960
     - 317
   * - Design repair buffers (slew, capacitance, fanout, wire length)
     - 0
     - 4
     - 0
     - 24,418
     - 5
     - 425
   * - Timing repair buffers (placement and setup repair)
     - 0
     - 1,948
     - 0
     - 15,633
     - 1,726
     - 25,201
   * - Hold buffers
     - 0
     - 3,962
     - 0
     - 3,996
     - 3,878
     - 3,682
   * - **Cells**
     - **26,977**
     - **33,945**
     - **47,474**
     - **92,975**
     - **33,774**
     - **77,361**
   * - Taps
     - 0
     - 1,690
     - 0
     - 8,586
     - 1,690
     - 8,562
   * - Fill and decap
     - 0
     - 98,840
     - 0
     - 1,375,212
     - 100,059
     - 1,467,313
   * - Macros, tiles
     - 6 macros
     - 6 macros
     - 8 tiles
     - 8 tiles
     - 6 macros
     - 8 tiles

Logic includes the cones that timing repair rebuilt. With eight tiles, without taps, fill and
decap, release 1.0 holds 364,535 cells and L14 holds 347,553.

In release 1.0 the top's largest class of growth was the design repair buffers (24,418 in R1).
The repair buffered every net that runs into or over a tile, and every net that it took to be
long, for an edge of about 71 ps against crosstalk from neighbouring wires, where the slew
limits of the cells and the tile's pins are 217 ps and more. No constraint asks for that edge,
and only 53 of the 21,390 nets that it buffered after global routing broke a limit. From layout
L11 on, the repair buffers for the limits that sign-off judges alone, and from L12 on also the
``test_mode`` tree, which the functional mode holds at 0 and which the repair would otherwise
leave alone:

* Slew and capacitance: the cells' limits (320 ps at SS), the tile pins' (217 ps and more, from
  its timing view) and the SRAM pins' (227 ps), with 10% of each kept in hand for the spread
  between the global route's estimate and extraction.
* Wire length, on the placement only: 200 um. Behind a BUFx4 at SS (about 1.6 kohm, from the
  slope of its transition table) an unbuffered M4 wire (20.3 ohm/um, 0.189 fF/um) of 205 um has
  a far-end slew of about 217 ps, taking the driver's edge and the wire's own (0.9 RC) together.
  M5 to M7 reach it later (M7 at about 290 um).

Timing-driven placement adds about 22,000 buffers at the top, a third of them on nets of 8 loads
or more. Layouts that dropped them, or those on nets under 8 or 24 loads, needed as many again
from setup repair, so they stay. The hold buffers sit at the SRAMs' inputs (whose hold time is
about 50 ps), behind input ports with a minimum delay of 0 from the mean clock arrival, at the
top's registers fed by tiles (clocked up to 144 ps after the tiles' own registers) and at scan
inputs. A hold margin of 4 ps instead of 10 ps changed their count by under 2%. The trials and
their figures are in the runs index, record Repair buffers and the top's outline.

Throughput and latency
----------------------

Line rate is 6.4 branches a cycle (16 bytes x 0.4 branch per byte). A 4 KB segment fills in 256
cycles and carries 1,638 branches, and each tile receives one every 2,048 cycles. The segment
buffer has one port, so a tile is busy from the first written word until its parser has read the
last word. The 256-atom queue lets the walker's tail overlap the next fill, so what must fit in
2,048 cycles is the fill plus the time from the parser's start to its last read, about 1,790
cycles for a 4 KB segment: the walker must average about 0.92 branch a cycle over that time.
Lines stay in the buffer across segments; a failing line is dropped at the next segment's start,
so each segment fetches it again.

Line rate holds with warm caches. After a reset every bank is invalid, so the first segments fetch
their lines from memory, each miss holding its bank for a whole memory read, and a tile of the
first round can take longer than 2,048 cycles. Segments that then find no free tile are dropped
and reported as any other loss. The throughput figure is therefore taken in steady state, on a
second pass of the workload after a first pass has warmed the caches, and the first pass's losses
are reported with it.

Line fetch without contention, counted from the cycle in which the walker decides a request
(its request register loads at the end of that cycle) to the cycle in which beat 1 is in the
walker's input register: walker output register, crossbar input register, crossbar output
register, bank input register, SRAM read, bank output register (beat 0), crossbar input,
crossbar output, walker input (beat 0), beat 1: 10 cycles. Any other request on the same path
is contention, the walker's own included. ``FETCH_MAX`` is the longest fetch of all, so the
figure is read after a run whose fetches do not overlap.

The throughput figure counts ingress cycles, that is cycles of the trace whether ``trc_valid``
is high or not. In the first round after a reset, while a tile still holds a segment that it began
with cold caches, a segment may find no free tile. The segment that the trace's final sync opens
never closes and is not counted.

RTL freeze
----------

The RTL is frozen at commit 3d94976. The changes since the first freeze at commit 6adf4cf mend
five decode faults, each shown by a testbench run (Top-level testbench, section Runs). The last
changes before the first freeze, each with its cause:

* The segment dispatcher's second write path, the source's eight-entry return stack, the
  core-side configuration-missing flag, the precomputed first branch of each buffered line, the
  fill error kept with its line-buffer slot and the merge unit's unknown stack entries: the
  second review's six cases (silverweed-tdu design review).
* The walker's tag table and the parser's target assembly write at constant positions: the
  sign-off command's mutation flow read the two variable-start part-select writes as selects
  with a negative start, which its simulator shifts the wrong way, so its bench failed with no
  mutant on. The logic is unchanged; the bench's twelve runs pass before and after.

A later RTL change needs a reason from a sign-off or layout report, a review finding or a failing
test, named in its commit.

ECO revision
------------

The second revision runs the core clock at 968.75 MHz (1,032.3 ps) once the 31 Gb/s lanes are
qualified. It is reached by timing ECO rounds on the routed databases of the frozen design, whose
RTL, scripts and results stay as they are, so that ``make`` still rebuilds the 937.5 MHz
revision.

* The constraints and design files of the ECO are copies under ``build/eco``, patched by
  ``eco/timing.patch``. The patch sets the period, and the setup uncertainty stays 32 ps. Every
  port budget stays the same share of the new period, but for the tile's scan outputs (below).
* A round is a script on a level's routed database (``flow/scripts/eco_round.tcl``, with the
  router's repair in the tools folder): fillers out, setup repair on extracted wires by sizing,
  threshold swaps, buffers and pin swaps only, hold repair only where hold misses, routing of the
  changed nets, fillers back, then the flow's final report and GDS merge. It reports WNS and TNS
  on its own extraction before the repair and in the final report after it, and counts the cells
  that it added, resized, moved or removed.
* Floorplan, macros, pins and clock tree do not move, and the logic changes only by sizes and
  buffers. The sign-off check of the frozen table holds each level to that against its frozen
  DEF, and ``make -f flow/Makefile eco-equiv`` proves each ECO netlist equal to its frozen
  netlist, register by register.
* At most 3% of each level's instances may be added, removed, resized or moved, and SLVT stays
  at or below 32% of each level's cells.
* The tile goes first. Its views are then written again from the ECO database, and the top's
  round times the tiles by them.

A round ends on flat timing across the hierarchy (``make -f flow/signoff.mk flat-timing`` on the
ECO results), not on the level's own report and not on sign-off: setup at SS must be at least
6 ps and hold at FF at least 0. The 6 ps are the spread between the layout's extraction and
sign-off that the constraints do not already carry. Sign-off read the fill port's inputs 31 ps
worse than the layout (runs L6 and S11), of which the layout's input margin now carries 25 ps,
and every other path at most 2.3 ps worse (runs L7 and S12). ``make -f flow/Makefile eco``
(flow/eco_rounds.sh) runs the rounds: tile, then top, then flat timing. Where flat timing is
short, the next round repairs the top again, and the tile too where its own report ends below
zero or the worst flat path starts or ends in a tile, up to three rounds. The tile's first round
repairs to a margin of 5 ps. Where the worst flat path lies in a tile, the tile's next round
repairs to the flat margin plus the difference between the tile's own worst slack and the flat
one, and to at least 1 ps more than before: in layout L14 the tile's first round ended at
+5.9 ps alone while a path inside it read +1.2 ps flat, so the second round repaired to 11 ps,
and flat timing then read +8.5 ps.

The first round at the top (run E2, before the patch held the scan outputs) ended at -1.4 ps in
its own report and +0.8 ps in flat timing, at ``scan_out[14]``. That path starts at the last
register of tile 7's chain, leaves the tile at its spine edge, and runs across the spine and the
south tile to its pad with no register between. The tile timed its scan outputs like every other
port, with 40% of the period outside, which is exactly the top's own output budget, so the top's
wire (192 ps from a north tile) and the tile's later clock against the top's registers (35 ps)
had no share, and the top's round could only size the buffers in the spine. The patch therefore
gives the tile's scan outputs 230 ps more outside, and the tile's round shortens the chain's
last stage.


Each round's figures, WNS and TNS from the level's own extraction before the repair and from
its final report after it:

.. list-table::
   :header-rows: 1

   * - Run, level, round
     - WNS before
     - TNS before
     - WNS after
     - TNS after
     - Changed cells
     - Flat timing after, setup at SS
   * - E1, tile, 1
     - -20.8 ps
     - -211.7 ps
     - +6.0 ps
     - 0
     - 52 of 33,945 (0.15%): 51 resized, 1 moved
     - (see E2)
   * - E2, top, 1
     - -9.3 ps
     - -26.3 ps
     - -1.4 ps
     - -1.4 ps
     - 76 of 91,362 (0.08%): 20 added, 35 resized, 21 moved
     - +0.8 ps at ``scan_out[14]``, below the 6 ps criterion
   * - R1, tile, 1
     - -84.2 ps
     - -298.2 ps
     - +7.8 ps
     - 0
     - 56 of 35,641 (0.16%): 52 resized, 4 moved
     - (see R1, top)
   * - R1, top, 1
     - -8.5 ps
     - -30.9 ps
     - +25.0 ps
     - 0
     - 165 of 101,569 (0.16%): 163 resized, 2 moved
     - +7.8 ps in tile 5's parser, hold +12.5 ps at FF, so no second round

Rounds E1 and E2 ran on layouts L2 and L7 before the patch held the scan outputs and before a
round stopped on flat timing. Sign-off passed both (runs S10 and S14, setup +13.9 ps and
+4.7 ps), but by the criterion above the top's round ends short. The rounds of run R1 ran on
layouts L2 and L10 under the current patch, and runs R2 and R4 repeated them exactly. Counts include taps and macros. The
tile's worst path before its round is a scan output (``scan_out[0]``), under the patch's new
budget, and the round met it with 42 threshold swaps, 11 other resizes and 9 pin swaps.
