silverweed-tdu interfaces
=========================

This document gives every port of both levels and every register, fully enough to verify the
design from its pins. Formats (trace, image entries, records) are those of the specification.

Top ports (``tdu``)
-------------------

All ``core_clk`` ports are sampled and driven on its rising edge, ``cfg_*`` ports on the rising
edge of ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - west
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous to the clock, held four cycles at least
   * - ``trc_valid``
     - in
     - 1
     - west
     - the 16 bytes of ``trc_data`` are trace
   * - ``trc_data``
     - in
     - 128
     - west
     - trace bytes, bits 7:0 first in time
   * - ``fill_arvalid``, ``fill_arready``
     - out, in
     - 1, 1
     - north
     - AXI4 read address handshake
   * - ``fill_araddr``
     - out
     - 32
     - north
     - line address x 32
   * - ``fill_arlen``, ``fill_arsize``, ``fill_arburst``
     - out
     - 8, 3, 2
     - north
     - always 1, 4 (16 bytes) and 1 (INCR)
   * - ``fill_arid``
     - out
     - 4
     - north
     - bank number, bit 3 is 0
   * - ``fill_rvalid``, ``fill_rready``
     - in, out
     - 1, 1
     - north
     - AXI4 read data handshake
   * - ``fill_rdata``
     - in
     - 128
     - north
     - beat 0: entries 0 to 7 of the line, beat 1: entries 8 to 15
   * - ``fill_rresp``
     - in
     - 2
     - north
     - OKAY (0) or an error
   * - ``fill_rlast``
     - in
     - 1
     - north
     - last beat of a burst
   * - ``fill_rid``
     - in
     - 4
     - north
     - bank number of the burst; beats of different IDs may interleave
   * - ``res_tvalid``, ``res_tready``
     - out, in
     - 1, 1
     - east
     - AXI4-Stream handshake
   * - ``res_tdata``
     - out
     - 128
     - east
     - two records
   * - ``res_tkeep``
     - out
     - 16
     - east
     - 0xFFFF, or 0x00FF for a beat with one record
   * - ``res_tlast``
     - out
     - 1
     - east
     - last beat of a segment, or a ``LOSS`` beat
   * - ``cfg_clk``
     - in
     - 1
     - south
     - register port clock
   * - ``cfg_rst_n``
     - in
     - 1
     - south
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - south
     - request, held until ``cfg_ack`` rises
   * - ``cfg_we``
     - in
     - 1
     - south
     - write
   * - ``cfg_addr``
     - in
     - 10
     - south
     - word address, byte address bits 11:2
   * - ``cfg_wdata``
     - in
     - 32
     - south
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - south
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - south
     - read data, valid while ``cfg_ack`` is high
   * - ``cfg_err``
     - out
     - 1
     - south
     - unmapped address, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable; also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - south
     - 1 in test modes
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - south
     - chains 0 to 15: tiles (two each, tile t has chains 2t and 2t+1); 16 and 17: top
       ``core_clk``; 18: top ``cfg_clk``. Scan flops have only QN, so chains invert.

Register map
------------

Addresses are byte addresses; ``cfg_addr`` carries bits 11:2. Counters are 32 bits, wrap, and
are cleared by the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - RO
     - cfg
     - 0x54440108
     - design identifier, version 1, eight tiles
   * - 0x004
     - ``CTRL``
     - RW
     - cfg
     - 0
     - bit 0 ``DECODE_EN``: hand segments to tiles; bit 1 ``COV_EN``: set coverage bits
   * - 0x008
     - ``COV_BASE``
     - RW
     - cfg
     - 0
     - bits 31:16: base of the 64 KB coverage window; bits 15:0 read 0
   * - 0x00C
     - ``CFG_STATUS``
     - RO
     - cfg
     - 0
     - bit 0: the configuration is in the core; bit 1: the core asks for a copy
   * - 0x100
     - ``CORE_STATUS``
     - RO
     - core
     - 0
     - bits 7:0: tile busy; bit 8: coverage clear running
   * - 0x104
     - ``SEG_COUNT``
     - RO
     - core
     - 0
     - segments handed to tiles
   * - 0x108
     - ``LOST_COUNT``
     - RO
     - core
     - 0
     - segments dropped for want of a free tile or order-queue entry
   * - 0x10C
     - ``CUT_COUNT``
     - RO
     - core
     - 0
     - segments cut at 4,096 bytes
   * - 0x110
     - ``DROP_BYTES``
     - RO
     - core
     - 0
     - trace bytes dropped outside segments: after a cut, with ``DECODE_EN`` = 0, and before the
       configuration copy
   * - 0x114
     - ``FILL_ERRORS``
     - RO
     - core
     - 0
     - failed fill bursts, not counting a burst discarded after a core reset
   * - 0x118
     - ``BRANCHES``
     - RO
     - core
     - 0
     - branches decoded, summed from ``END`` records as they leave
   * - 0x11C
     - ``FETCH_MAX``
     - RW
     - core
     - 0
     - bits 5:0: the longest line fetch seen by any walker, in cycles from the cycle in which
       the walker decides the request to the cycle in which beat 1 is in its input register (10
       without contention), saturating at 63. A write clears it.
   * - 0x120
     - ``COV_CLEAR``
     - WO
     - core
     -
     - writing 1 to bit 0 clears every coverage slice in 128 cycles, and a write while a clear
       runs restarts it
   * - 0x124
     - ``COV_ADDR``
     - RW
     - core
     - 0
     - bits 9:7 slice, bits 6:0 word; a write reads that word into ``COV_DATA_LO`` and
       ``COV_DATA_HI`` before the write is acknowledged
   * - 0x128
     - ``COV_DATA_LO``
     - RO
     - core
     - 0
     - bits 31:0 of the word read
   * - 0x12C
     - ``COV_DATA_HI``
     - RO
     - core
     - 0
     - bits 63:32 of the word read

Any other address is acknowledged with ``cfg_err`` = 1 and ``cfg_rdata`` = 0, and a write there
changes nothing. A write to a read-only register is acknowledged without error and changes
nothing.

Bits that the table does not name read 0, and ``COV_CLEAR`` reads 0.

A write to ``CTRL`` or ``COV_BASE`` starts a configuration copy. ``CFG_STATUS`` bit 0 reads 0 from
the write until the copy has completed, and the host polls it before relying on the new value.
After ``core_rst_n`` falls, bit 0 reads 0 within three ``cfg_clk`` cycles (in every read
acknowledged from the fourth ``cfg_clk`` edge on) until the copy after the reset completes.
Counters follow the events that they count within a few cycles. ``DROP_BYTES`` counts a word
once the dispatcher has decided it, so while ``trc_valid`` is low it can trail by the last word
received.

Tile ports (``tdu_tile``)
-------------------------

Every port is registered inside the tile. Within each valid and ready pair, a transfer happens in
every cycle in which valid is high at the receiver. The sender may raise valid only while the ready
that it has registered is high. The receiver lowers ready while it still has room for four more
transfers, which covers the registers on the way.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset from the top's synchronizer, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - two chains
   * - ``tile_id``
     - in
     - 3
     - the tile's number, tied at the top. It is the walker's number and the bank's, and no logic in the tile reads it, because the crossbar routes by port and the tags leave out the bank bits.
   * - ``cfg_cov_en``, ``cfg_cov_base``
     - in
     - 1, 16
     - configuration copied from the register port, changed only while the tile is idle except
       by a ``cfg_clk`` reset (specification, Register port)
   * - ``seg_valid``
     - in
     - 1
     - a segment word
   * - ``seg_first``, ``seg_last``
     - in
     - 1, 1
     - first and last word of the segment
   * - ``seg_data``
     - in
     - 128
     - the word; the segment's byte 16k+i is bit 8i of word k
   * - ``seg_len``, ``seg_cut``
     - in
     - 13, 1
     - with ``seg_last``: segment length in bytes (15 to 4,096) and the cut flag
   * - ``seg_release``
     - out
     - 1
     - one-cycle pulse: the parser has read the last word and the buffer may be written again
   * - ``lreq_valid``, ``lreq_ready``
     - out, in
     - 1, 1
     - walker line request
   * - ``lreq_line``, ``lreq_slot``
     - out
     - 27, 2
     - line address and request tag (one of at most three outstanding requests)
   * - ``lrsp_valid``
     - in
     - 1
     - a response beat for this walker; no ready, the slot is reserved
   * - ``lrsp_slot``, ``lrsp_beat``, ``lrsp_err``, ``lrsp_data``
     - in
     - 2, 1, 1, 128
     - request tag, beat number (0 then 1), fill error, eight entries
   * - ``breq_valid``, ``breq_ready``
     - in, out
     - 1, 1
     - bank request
   * - ``breq_line``, ``breq_walker``, ``breq_slot``
     - in
     - 27, 3, 2
     - line address, requesting walker, its request tag
   * - ``brsp_valid``, ``brsp_ready``
     - out, in
     - 1, 1
     - bank response beat
   * - ``brsp_walker``, ``brsp_slot``, ``brsp_beat``, ``brsp_err``, ``brsp_data``
     - out
     - 3, 2, 1, 1, 128
     - the request's walker and tag, beat number, fill error, eight entries
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1, 1
     - a miss for the fill engine
   * - ``miss_line``
     - out
     - 27
     - line address
   * - ``fill_valid``
     - in
     - 1
     - a fill beat for this bank
   * - ``fill_beat``, ``fill_err``, ``fill_data``
     - in
     - 1, 1, 128
     - beat number, error (the burst failed), data
   * - ``cov_valid``, ``cov_ready``
     - out, in
     - 1, 1
     - walker coverage update
   * - ``cov_addr``, ``cov_mask``
     - out
     - 10, 64
     - slice (9:7) and word (6:0), bits to set
   * - ``covw_valid``
     - in
     - 1
     - a write to this tile's coverage slice; one a cycle, no ready
   * - ``covw_addr``, ``covw_mask``, ``covw_clear``
     - in
     - 7, 64, 1
     - word, bits to set, clear the word first
   * - ``covr_valid``, ``covr_addr``
     - in
     - 1, 7
     - coverage read request
   * - ``covr_data_valid``, ``covr_data``
     - out
     - 1, 64
     - the word, three cycles after the request reaches the tile's input register
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - 1, 1
     - result record to the merge unit
   * - ``rec_data``
     - out
     - 64
     - the record
   * - ``stat_fetch_max``
     - out
     - 6
     - longest line fetch of this walker, in cycles
   * - ``stat_clear``
     - in
     - 1
     - clears ``stat_fetch_max``
   * - ``tile_busy``
     - out
     - 1
     - a segment is being written, parsed or walked, or records wait in the result buffer

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two walkers request lines of one bank in one cycle
     - Both are served, in round-robin order; each gets its own line, tagged with its slot.
   * - A walker has requests at two banks, both hit
     - Both responses arrive, in either order; each line's two beats arrive back to back.
   * - Coverage updates to one slice word in one cycle
     - They are ORed into one write.
   * - A coverage clear and an update of the same word in one cycle
     - The word holds exactly the update's bits.
   * - A lookup and a fill on one index
     - A lookup before the fill's write returns the old line, one after it the new; never a mix.
   * - A fill fails
     - Every request waiting for the line gets two error beats; the index is left invalid.
   * - A segment starts while no tile is free
     - It is dropped, counted in ``LOST_COUNT`` and reported in order by a ``LOSS`` record.
   * - A core-side register access while the core is in reset or unconfigured
     - ``cfg_ack`` stays low until the configuration copy has completed; the access is then
       served.
   * - A register access during a ``cfg_clk`` reset
     - Nothing is acknowledged while the reset is asserted; a request still high when it ends is
       served.
   * - ``COV_ADDR`` written while a clear runs
     - The word is read as it is at that moment; the order of the read and the clear's write of
       that word is free.
   * - ``trc_valid`` during a core reset
     - The word is ignored.
   * - ``res_tready`` low
     - The merge unit stops, then the walkers through full result buffers, then hand-out; the
       ingress cannot stall, so segments with no free tile are dropped.
