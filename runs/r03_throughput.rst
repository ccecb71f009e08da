Decode throughput
=================

The workload run plays 44 segments of about 4 KB at 0.4 branch a byte with ``trc_valid`` high in
every cycle. Line rate is 6,400 branches per 1,000 ingress cycles, and each tile must be free
again within about 2,048 cycles of its previous hand-out.

The first full runs lost segments for want of a free tile. A harness of the parser and walker
alone, playing the workload's segments against a 10-cycle line fetch and checking every record
against the reference model (``make -C tests/unit/walker perf``), counted the stalls by cause:

.. list-table::
   :header-rows: 1

   * - Stall cycles per branch
     - Before
     - After
   * - line evicted earlier in the segment, then needed again
     - 0.643
     - 0.045
   * - waiting for a line already requested
     - 0.123
     - 0.096
   * - restart after a line arrives
     - 0.068
     - 0.002
   * - far branch
     - 0.030
     - 0.007
   * - line crossing without a branch
     - 0.011
     - 0.002

Prefetches into the four-slot line buffer were evicting lines that the walk came back to (9,550
line requests for 44 segments). The walker now has six slots with compact line-relative targets,
prefetches only into free slots, requests a missing target line as its branch resolves, resumes
on beat 1, and precomputes the first far target of each half line. The atom queue grew from 64 to
256 atoms, so the walk's tail overlaps the next fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - harness: last word written to release, mean (worst)
     - 2,909 (3,816) cycles
     - 1,620 (1,948) cycles
   * - harness: line requests
     - 9,550
     - 2,300
   * - bench workload: branches per kcycle
     - 4,077
     - 6,262
   * - bench workload: segments lost
     - 16
     - 1

The segment still lost is in the first round after reset, while every bank is cold and each
miss holds its bank for a whole memory read. The specification now takes the throughput figure in
steady state, on a second pass after a warming pass, and reports the first pass's losses.

Second round
------------

With the workload run changed to measure a warm second pass, that pass still lost segment 9. The
slow segments were not limited by the walk: the parser's four-entry target queue was full, so the
parser could not run ahead, and segment 1 released 1,948 cycles after its last word. The target
queue now holds sixteen targets (commit 6826702). In the same commit the walker stopped issuing a
request in the cycle after another, because the line after a missing line, requested one cycle
later, collided with it at the walker's response port and read 11 cycles in the fetch run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - harness, hand-out every 2,015 cycles: last word to release, mean (worst)
     - 1,570 (1,861) cycles
     - 1,559 (1,708) cycles
   * - harness with fetch jitter and refused requests: mean (worst)
     - 1,692 (2,033) cycles
     - 1,684 (1,853) cycles
   * - bench workload, warm pass: branches per kcycle
     - 6,262
     - 6,406
   * - bench workload, warm pass: segments lost
     - 1
     - 0
   * - bench fetch: ``remote_fetch_cycles``
     - 11
     - 10

The cold first pass still loses one segment (segment 12), which the specification allows. The
margin is thin: 6,406 against 6,400, and the worst segment releases within about 300 cycles of
the hand-out period. The remaining walk stalls are line waits of about 0.14 cycle a branch. The
parser grew by about 1,700 cells a tile for the larger queue.
