Design review
=============

The plan was reviewed twice before design work by readers who had no part in it and worked from
the requirements and the plan alone. Each row gives the failing case they showed, its severity,
the fix that the specification now carries (or the reason for none), and the test or run that
covers it. Bench runs are named as in the testbench's run list (tb/README.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 25% of branches making records, the single-port 256x64 result buffer gives the
       merge unit at most about 0.8 record a cycle against 1.6 needed, and a 4 KB segment makes
       about 410 records for 256 entries. Throughput falls to about 2,100 branches per kcycle.
     - high
     - The design workload keeps record-making branches at or below 12% (0.77 record a cycle,
       about 200 a segment). Heavier traces are throttled by back-pressure, in order.
     - Bench run ``merge`` (a segment with 414 records, throttled in order); ``workload``
       (6,406 branches per kcycle, run B2).
   * - R2
     - The segment buffer has one port, so decode starts after the fill. A tile is busy about
       2,314 cycles per 2,048 and one segment in nine is dropped. A 4,096-byte segment whose sync
       starts mid-word needs 257 words.
     - high
     - The dispatcher realigns each segment to byte 0. Fill, start-up and decode fit in 2,048
       cycles (walker average 0.92 branch a cycle). A tile is free once its parser has read the
       last word.
     - Bench run ``dispatch`` (a 4,096-byte segment whose sync starts at byte 15);
       ``workload``.
   * - R3
     - A cold demand line and a warm prefetch at two banks. A response tagged only by walker is
       taken for the wrong line, and strict request order per walker deadlocks two walkers on
       two banks during a fill.
     - high
     - Each request carries its line-buffer slot, returned with the response. Walkers accept
       responses in any order, and no bank holds a response for ordering.
     - Protocol message model; bench run ``walker`` (a cold demand and a warm prefetch on two
       banks).
   * - R4
     - Recursion nine deep in one segment overflows the return stack and the rest of the
       segment decodes wrongly without an error.
     - medium
     - Source rule: returns are compressed only while the source's eight-entry stack, emptied at
       each sync, is not empty. The walker keeps the same stack.
     - Bench run ``walker`` (call depth 12 inside one segment).
   * - R5
     - Straight-line or call-heavy code leaves the four-line buffer often. With one prefetch a
       walker gets two lines per 10 cycles, far below 0.8 branch a cycle.
     - high
     - Prefetch of the fall-through line and of the next taken target's line, three requests
       outstanding. The workload's locality (97% of branches within four lines) is stated, and
       the reference model reports the hit rate of every workload.
     - Reference model hit-rate report (98.3% of the workload's branches within four lines);
       ``workload``.
   * - R6
     - A DECERR fill, or a PC in a region without branches, leaves a walker waiting forever. The
       merge unit then waits on that segment and every later segment is dropped.
     - high
     - Every request waiting on a failed fill gets an error response. A walker stops after 64
       lines without a branch. Both close the segment with ``ERR`` and ``END``.
     - Bench runs ``fill_error`` and ``walker`` (a branch-free region of more than 64 lines).
   * - R7
     - ``core_rst_n`` alone during a fill burst clears the bank's outstanding flag. A new read
       on the same ID then takes the old burst's beats, and an AR caught by the reset is
       withdrawn.
     - high
     - The fill port's slice is cleared only when both resets are asserted. After a core reset
       alone it completes a started AR, holds ``fill_rready`` low, then drains old beats, and
       issues no new read for a bank until its old burst has ended.
     - Protocol message model; the fill engine's unit test (core reset with bursts open);
       bench run ``reset_core``.
   * - R8
     - After ``cfg_rst_n`` alone the core keeps the old configuration while readback gives the
       defaults. After ``core_rst_n`` alone the reverse.
     - medium
     - After either reset ends the register port copies the whole configuration to the core.
       Until then trace is dropped and core-side accesses are not acknowledged.
     - Bench runs ``reset_core`` and ``reset_cfg``.
   * - R9
     - In a 3 x 3 ring of tiles, edge and corner tiles face one 12 um channel with both pin
       edges, about 935 wires against 561 tracks.
     - high
     - Two rows of four tiles on a central spine that holds the top. Every tile pin is on the
       spine edge and channels carry no buses. The east strip holds the keep-out.
     - The floorplan check (pin edges, channels). The top's global route still ends 1,524
       over, at the tile pin edges on the spine, and the router leaves no violation (run L10).
   * - R10
     - Six macros with 369.6 um of pin edge do not fit along two 127 um tile edges, and a north
       row would need R90.
     - medium
     - Macros stand in facing pairs (R0 and MY) across pin channels in a band along the outer
       edge. The tile edge is derived from that placement with halos.
     - Tile floorplan run P2; the floorplan check (orientation, utilization).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The ingress has no idle cycles and each segment is realigned, so its last word is usually
       partial. Back-to-back 4,081-byte segments arrive in 255.06 cycles but need 256 writes. With
       one write path the backlog grows by 0.94 word a segment, and trace is lost with tiles free.
     - high
     - Two write paths, used by alternate segments, so the last word of one segment and the
       first of the next go to their two tiles in the same cycle. A segment holds its path only
       from its first word to its last, so a path is always free when a segment starts.
     - Bench run ``dispatch`` (back-to-back 4,081-byte segments at line rate, no loss); the
       dispatcher's unit test.
   * - S2
     - Nine nested calls and nine returns after a sync. The rule "compressed only within the top
       eight entries" lets the source compress the ninth return, whose call the walker has
       dropped.
     - high
     - The source's stack is defined as eight entries, emptied at each sync and dropping the
       oldest. A return is compressed only when that stack is not empty.
     - Bench run ``walker`` (nine nested calls after a sync).
   * - S3
     - A core reset of four core cycles (4.3 ns) can fall between two ``cfg_clk`` edges. A
       register port that learns of the reset from the reset pulse misses it, starts no
       configuration copy, and the core drops trace forever.
     - high
     - A core-side configuration-missing flag, set by the core reset and cleared only by a
       completed copy, reaches ``cfg_clk`` as a level through a two-flop synchronizer.
     - Bench run ``reset_core`` (a four-cycle core reset between ``cfg_clk`` edges); the
       register port's unit test (ten such resets at different phases).
   * - S4
     - A block that starts at entry 14 and branches at entry 1 of the next line takes two cycles
       when the select searches only the current line. For four-entry blocks at random
       alignment that costs about 307 cycles a segment and the rate falls to about 5.95
       branches a cycle.
     - medium
     - Each buffered line carries its precomputed first branch, so a block that spans two
       buffered lines resolves in one cycle.
     - Bench run ``walker`` (a block from entry 14 to entry 1 of the next line); ``workload``.
   * - S5
     - A prefetched line beyond the image, or the line of a branch target that is not taken,
       answers with a bus error. Closing the segment on every error beat loses a valid segment.
     - high
     - The error is kept with its line-buffer slot. The segment is closed only when the decoded
       path enters that line, and the error is discarded if the slot is replaced first.
     - Bench run ``fill_error`` (a failing line that is only prefetched, and one that is
       entered).
   * - S6
     - After a lost segment the merge unit's stack can hold a call that the lost segment
       returned from. A later cross-segment return is attached to the wrong call, and the depth
       check passes.
     - medium
     - After any lost, cut or errored segment every stack entry is marked unknown. Returns that
       reach unknown entries are reported unresolved, and the next sync's depth is taken
       without a check.
     - Bench run ``loss`` (a lost segment between a call and its return).
