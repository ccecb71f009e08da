Decode faults, layout L14 and runs R7 and R8
============================================

Five faults of the RTL were found by driving ``tdu`` at its pins against the specification and
the interface document. Commit 3d94976 mends them, and the RTL is frozen there (specification,
section RTL freeze). This record gives the testbench runs that show each fault, the tile-size
problem that the mended netlist met, layout L14, and the ``make signoff`` runs R6, R7 and R8
built from it. R8 built release 1.1.

Faults and their runs
---------------------

Each test below fails on the RTL of commit 0de965a and passes on the mended RTL. The messages are
those of the bench of commit d6891f7 built against the old RTL, with the test run after the merge
run (``+test=merge +then=NAME``, testbench notes, section Runs).

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Result on commit 0de965a
   * - A line request could take the line-buffer slot that the walk makes current in the same
       cycle, so the request's beats replaced the line under the walk
     - ``line_buffer``
     - ``ERR`` code 3 where a ``CALL`` is due (segments 6 and 7, record 263: expected
       0x20000000000c00a4, got 0x63000000000c0000)
   * - The first words of two segments that start in one trace word were written together, so a
       15-byte segment at byte 0 waited for a word that only the next segment needs
     - ``dispatch_tail``
     - the 15-byte segment's ``END`` not out 200 cycles after the last trace word
   * - The core kept the old ``DECODE_EN`` through a ``cfg_clk`` reset and until the copy of the
       defaults, so syncs in that time were handed out
     - ``reset_cfg_sync``
     - the four segments whose syncs came during the reset or two cycles after it were
       decoded (``START`` 0x1000010000f00040 where segment 6's was due), and ``DROP_BYTES`` read
       16 instead of 80
   * - The lost-segment run was 16 bits and saturated at 65,535
     - ``loss_count``
     - ``LOSS 0x7000ffff00000000 counts 65535 segments, 65 too few for 65600 bench segments``
   * - Returns after segments dropped with ``DECODE_EN`` = 0 were resolved against calls from
       before the gap, and the next sync's depth was checked
     - ``decode_gap``
     - the cross return with resolution 3 instead of 2, then ``ERR`` code 4 at the next
       segment's ``START``

The mends:

* Walker. A line request waits one cycle when its victim is the slot that ``load_sel`` makes
  current. The victim and ``load_sel`` cones stay in parallel, so the next-PC path gains one AND
  term at the request's issue.
* Dispatcher. The first words of the two segments are written on their own
  (``write_first_now``, ``write_second_now``).
* Register port. The core's copy of the configuration goes to its defaults, with the
  configuration missing, while the ``core_clk`` copy of ``cfg_rst_n`` is asserted.
* Dispatcher, order queue and merge unit. The run count is 24 bits and saturates at 16,777,215.
* Dispatcher and merge unit. A dropped segment sets a flag that goes with the next hand-out, and
  that segment's ``START`` marks every stack entry unknown and takes its depth unchecked.

The existing run ``reset_cfg`` failed on the mended RTL until the testbench's merge model took
the fifth rule: it expected resolution 3 for a return after the segments dropped during the
reset, where the specification now gives 2. The reference model takes the 24-bit count and the
dropped-segment rule as well, and ``make cases`` leaves every earlier case unchanged.

Checks on the bench at commit bddc768:

* ``make bench``: 17 of 17 runs pass in 17.7 s together, ``loss_count`` the longest at 3.7 s.
  ``make bench-4state``: 17 of 17 in 18.9 s on four cores. ``make unit``: 43 tests pass.
* Sign-off runs S21 (tile) and S22 (top), ``--only mutants,coverage,bench``: the tile catches
  26 of 30 mutants and 19 of 20 in control logic, with 99.5% of lines and 97.4% of branches;
  the top 29 of 30 and 20 of 20, with 98.3% and 97.5%. These are the same mutants and counts
  as before the mend. ``rtl_simulation_s`` reads 25.1 s (tile) and 23.9 s (top) against 40 s.

Two weaknesses stay. The one-``LOSS`` check of ``decode_gap`` also passes on the old RTL, whose
dispatcher already ignored drops inside a run of losses, so it guards against a regression
only. ``line_buffer`` reaches the hazard only because the walker replaces the eligible slot used
longest ago, and a different order within the specification would pass it without reaching it
(testbench notes, Known gaps).

Tile edge
---------

The mended RTL synthesizes to 27,240 cells and 10,355 um2 with the SRAMs (10,336 um2 and 26,983
cells before), 0.2% more. The floorplan then sized the tile for 54% at the start and rounded the
edge up one 0.432 um step, to 139.968 um. From the same netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Edge 139.968 um (computed)
     - Edge 139.536 um (fixed)
   * - Tile cells after layout
     - 34,517
     - 33,774
   * - Hold and timing repair
     - 4,028 and 2,168
     - 3,878 and 1,726
   * - Top die
     - 648.864 x 384.210 um
     - 647.136 x 383.400 um
   * - Flat timing after the ECO rounds
     - +4.2 ps at SS (``fill_rdata[0]`` to ``u_fill_engine.r_data[0]``), under the 6 ps margin
     - see L14

The larger tile is over release 1.0's 33,945 cells, and the top's outline would have moved away
from the one that the integration notes give. The outline is part of the hand-off, so commit
65a394a fixes the edge at 139.536 um (``TILE_EDGE``). The floorplan prints the starting
utilization (54.01% now) and stops above 55%. With a 125.064 um edge it stopped at 67.4%.

Layout L14
----------

Layout L14 is ``make -f flow/Makefile tile-final top-final eco THREADS=8`` at commit 65a394a,
built twice on different machines with the same results; the second build took 9 min 39 s from
an empty build folder. Release 1.0's figures are run R4's, L13's are the previous record's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R4)
     - L13
     - L14
   * - Tile cells (design, timing, hold repair)
     - 33,945 (4, 1,948, 3,962)
     - 33,777 (14, 1,941, 3,554)
     - 33,774 (5, 1,726, 3,878)
   * - Top cells (design, timing, hold repair)
     - 92,975 (24,418, 15,633, 3,996)
     - 75,395 (1,007, 22,680, 4,224)
     - 77,361 (425, 25,201, 3,682)
   * - Top flops
     - 16,828
     - 16,828
     - 17,010
   * - Tile setup SS, hold FF, layout report
     - +13.6, +12.5 ps (L2)
     - +20.2, +13.0 ps
     - +21.7, +12.9 ps
   * - Top setup SS, hold FF, layout report
     - see R4
     - +20.5, +11.3 ps
     - +29.5, +13.4 ps
   * - Global-route overflow, tile and top
     - 51, 1,524
     - 59, 2,895
     - 91, 1,583
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - SLVT share in the layout report, tile and top
     - 7.6%, 13.0%
     - 5.5%, 10.4%
     - 8.4%, 11.8%
   * - ECO rounds, cells changed (layout count)
     - tile 0.168%, top 0.185% (sign-off)
     - tile 0.27% and 0.36%, top 0.42% and 0
     - tile 86 and 55 cells (0.24% and 0.16%), top 27 (0.03%) and 0
   * - Flat timing after round 1, SS setup and FF hold
     - +7.8, +12.5 ps
     - -7.0 ps in a tile
     - +1.2 ps (tile 5, ``u_parser.group[1]`` to ``u_parser.u_atoms.bits[126]``), +12.9 ps
   * - Flat timing after the ECO rounds, SS setup and FF hold
     - +7.8, +12.5 ps
     - +16.7, +11.3 ps
     - +8.5, +12.9 ps

The top's 182 more flops are the mends' 24-bit counts and the dropped-segment flags. After
round 1 the tile ended at +5.9 ps in its own report while flat timing read +1.2 ps inside tile
5, so round 2 repaired the tile to 11 ps (the 6 ps flat margin plus the 4.7 ps gap), and flat
timing then read +8.5 ps. The top's round 2 changed nothing.

Partial sign-off runs on L14 in this checkout: S23, the top's ``--only slack,electrical,power``
(2,906 s on 6 threads): electrical passed 13 of 13 items, slack 36 of 36 with setup +32.8 ps at
SS and hold +13.1 ps at FF, and power read 8.95 mW at TT for the top's own cells, and on the previous machine the tile's ``--only slack,electrical`` (setup +30.5 ps,
hold +12.7 ps, both passed).

Run R6
------

R6 was ``make signoff THREADS=8 SIGNOFF_RECORD=1`` in a fresh clone of commit b1d3267 with an
empty build/, started at 11:06. It rebuilt L14 exactly (``tile-final`` 125 s, ``top-final``
322 s, ``eco`` 261 s, the same cells, slacks and ECO rounds). The tile's sign-off then failed one
item in 1,938 s, and the top's the same item:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 48 s
           fail bench/runs: 17 runs (at most 12)
   SIGNOFF FAIL tdu_tile (not signed off): 27 passed; failed: design; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command allows a bench twelve runs, and the five fault tests had made it
seventeen. Every other check of the tile passed, among them bench (20 items), mutants, coverage,
slack, electrical, routing, DRC and LVS; at the top, bench, equivalence, coverage, crossings,
placement, gatesim, grid and mutants had passed when R6 was stopped at 12:08. Commit d6891f7 runs
the five tests after the merge run in its simulation (``+then``, testbench notes, section Runs),
each from its own case, a power-on reset and the same random seed. With it the run list is
twelve, the design check passes, ``make bench`` passes its twelve runs and ``make bench-4state``
its twelve in 29 s, and each of the five tests, run after the merge run, still fails on commit
0de965a's RTL with the messages above.

Run R7
------

R7 is ``make signoff THREADS=8 SIGNOFF_RECORD=1`` in a fresh clone of commit d6891f7 with an
empty build/, started at 12:09 on the same 15-core, 47 GB machine. It ended, uninterrupted,
after 16,411 s (4 h 34 min), and rebuilt L14 exactly. Its summary:

.. code-block:: text

   tile-final         pass    141 s     971 MB  build/own/tile-final.log
   signoff-tile       pass   1933 s   11757 MB  build/own/signoff-tile.log
   top-final          pass    327 s    3028 MB  build/own/top-final.log
   eco                pass    236 s    3447 MB  build/own/eco.log
   signoff-tile-eco   pass   2176 s   11154 MB  build/own/signoff-tile-eco.log
   signoff-top        pass   7048 s   28185 MB  build/own/signoff-top.log
   signoff-top-eco    pass   7279 s   29715 MB  build/own/signoff-top-eco.log
   floorplan          pass     16 s     740 MB  build/own/floorplan.log
   routed-layers      pass     30 s      22 MB  build/own/routed-layers.log
   scan-shift         FAIL      5 s       2 MB  build/own/scan-shift.log
   flat-timing        pass     15 s    1152 MB  build/own/flat-timing.log
   vt-share           pass      5 s       2 MB  build/own/vt-share.log
   cell-classes       pass     11 s      16 MB  build/own/cell-classes.log
   cell-classes-eco   pass      5 s       2 MB  build/own/cell-classes-eco.log
   eco-equiv          pass      5 s       2 MB  build/own/eco-equiv.log
   routed-layers-eco  pass     30 s      22 MB  build/own/routed-layers-eco.log
   scan-shift-eco     FAIL     11 s      61 MB  build/own/scan-shift-eco.log
   flat-timing-eco    pass     15 s    1334 MB  build/own/flat-timing-eco.log
   vt-share-eco       pass      5 s       2 MB  build/own/vt-share-eco.log
   bad-inputs         pass    121 s     973 MB  build/own/bad-inputs.log
   ir-budget          pass      5 s       2 MB  build/own/ir-budget.log
   ir-budget-eco      pass      5 s       2 MB  build/own/ir-budget-eco.log
   views              pass    110 s    1381 MB  build/own/views.log
   views-check        pass    879 s    1778 MB  build/own/views-check.log
   22 passed, 2 failed, 16411 s in all

The sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS tdu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdu_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tdu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Both ``scan-shift`` steps failed in the chain tracer, before any simulation:

.. code-block:: text

   scan chains: FAIL, chain 16: 0 scan loads after 605 flops on net _00804_: []

The net is the QN of ``u_fill_engine.fill_data[19]``, which timing repair made drive a
``CKINVDCx20`` (``rebuffer46471``) ahead of three inverters, one of which leads on to the next
scan input. The tracer followed only cells named ``INV``, ``BUF`` and ``HB``, so the chain ended
there for it, while the chain itself is whole. Commit 27c7c5e takes ``CKINV`` cells as inverters.
Run on R7's routed netlists of both revisions, the check then traced all 19 chains (chains 16 and
17 hold 8,438 flops each, the top's 17,010 flops in all with chain 18) and shifted its pattern
through each in 8,694 cycles, with the same result for the ECO revision. The tile's chains passed
in R7 itself.

Release 1.0 (R4) against R7:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R4)
     - R7
   * - Tile cells (design, timing, hold repair)
     - 33,945 (4, 1,948, 3,962)
     - 33,774 (5, 1,726, 3,878)
   * - Top cells (design, timing, hold repair)
     - 92,975 (24,418, 15,633, 3,996)
     - 77,361 (425, 25,201, 3,682)
   * - Power at TT: block, tile, top's own
     - 273.2, 33.05, 8.81 mW
     - 273.9, 33.12, 8.95 mW
   * - ECO power at TT: block, tile
     - 279.0, 33.74 mW
     - 279.7, 33.81 mW
   * - Global-route overflow, tile and top
     - 51, 1,524
     - 91, 1,583
   * - Tile setup SS and hold FF in sign-off, base and ECO
     - +19.9, +12.1 ps; +16.3, +12.1 ps
     - +30.5, +12.7 ps; +20.3, +12.7 ps
   * - Top setup SS and hold FF in sign-off, base and ECO
     - +25.5, +12.9 ps; +10.6, +12.9 ps
     - +32.8, +13.1 ps; +28.1, +13.1 ps
   * - Flat timing, SS setup and FF hold, base and ECO
     - +13.6, +12.5 ps; +7.8, +12.5 ps
     - +21.7, +12.9 ps; +8.5, +12.9 ps
   * - ECO changed cells in sign-off, tile and top
     - 0.168%, 0.185%
     - 0.444%, 0.035%
   * - Static drop, worst rail, tile and top, base and ECO
     - 0.40%, 1.47%; 0.41%, 1.50%
     - 0.401%, 1.467%; 0.412%, 1.498%
   * - SLVT share, tile and top, base and ECO
     - 7.6%, 13.0%; 7.7%, 13.0%
     - 8.4%, 11.8%; 8.6%, 11.8%
   * - Coverage of lines and branches, tile and top
     - 99.546%, 97.423%; 97.635%, 96.690%
     - 99.546%, 97.423%; 98.309%, 97.527%
   * - Mutants, tile and top
     - 26 of 30 and 19 of 20; 29 of 30 and 20 of 20
     - 26 of 30 and 19 of 20; 29 of 30 and 20 of 20
   * - Port skew and clock skew at the top
     - 18.8, 41.5 ps
     - 23.6, 67.6 ps
   * - Step times: tile-final, top-final, eco
     - 131, 533, 115 s
     - 141, 327, 236 s
   * - Step times: sign-off of tile, tile ECO, top, top ECO
     - 1,422, 1,806, 6,713, 6,050 s
     - 1,933, 2,176, 7,048, 7,279 s
   * - Whole run
     - 14,326 s, all 24 steps passed
     - 16,411 s, 22 of 24 steps passed (both scan-shift steps failed)

The top's own power rose by 0.14 mW (1.6%) over release 1.0's and by 0.22 mW over L13's 8.73 mW.
The mends added 182 flops at the top, and its timing repair put 2,521 more buffers than on L13,
so the target of a top's own power below release 1.0's is missed on L14. The top's clock skew
rose to 67.6 ps, and its port skew, which sign-off bounds at 53.3 ps, to 23.6 ps.

Run R8 (release 1.1)
--------------------

R8 is ``make signoff THREADS=8 SIGNOFF_RECORD=1`` in a fresh clone of commit e42f2f7 with an
empty build/, started at 17:13 on the same 15-core, 47 GB machine. It ended, uninterrupted, after
14,224 s (3 h 57 min) with every step passing, so commit e42f2f7 is release 1.1. Its summary:

.. code-block:: text

   tile-final         pass     95 s    1193 MB  build/own/tile-final.log
   signoff-tile       pass   1566 s   12998 MB  build/own/signoff-tile.log
   top-final          pass    226 s    3022 MB  build/own/top-final.log
   eco                pass    196 s    3116 MB  build/own/eco.log
   signoff-tile-eco   pass   1867 s   12651 MB  build/own/signoff-tile-eco.log
   signoff-top        pass   6380 s   26996 MB  build/own/signoff-top.log
   signoff-top-eco    pass   6173 s   29037 MB  build/own/signoff-top-eco.log
   floorplan          pass     15 s     740 MB  build/own/floorplan.log
   routed-layers      pass     25 s      22 MB  build/own/routed-layers.log
   scan-shift         pass     11 s     796 MB  build/own/scan-shift.log
   flat-timing        pass     15 s    1281 MB  build/own/flat-timing.log
   vt-share           pass      5 s       2 MB  build/own/vt-share.log
   cell-classes       pass      5 s       2 MB  build/own/cell-classes.log
   cell-classes-eco   pass      5 s       2 MB  build/own/cell-classes-eco.log
   eco-equiv          pass      5 s       2 MB  build/own/eco-equiv.log
   routed-layers-eco  pass     26 s      22 MB  build/own/routed-layers-eco.log
   scan-shift-eco     pass     10 s    1392 MB  build/own/scan-shift-eco.log
   flat-timing-eco    pass     15 s    1323 MB  build/own/flat-timing-eco.log
   vt-share-eco       pass      5 s       2 MB  build/own/vt-share-eco.log
   bad-inputs         pass    116 s    1323 MB  build/own/bad-inputs.log
   ir-budget          pass      5 s       2 MB  build/own/ir-budget.log
   ir-budget-eco      pass      5 s       2 MB  build/own/ir-budget-eco.log
   views              pass     95 s    1379 MB  build/own/views.log
   views-check        pass    758 s    1778 MB  build/own/views-check.log
   24 passed, 0 failed, 14224 s in all

The sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS tdu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdu_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tdu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

R8 rebuilt L14 exactly. The ECO rounds changed the same cells (tile 86 and 55, top 27 and 0),
the figures that its ``--record`` wrote to runs/signoff.csv equal R7's to the last digit, and
every figure of the table above (slack, power, drop, coverage, mutants, skew, SLVT share, flat
timing and the views' slack) reads the same, so the R7 column is also R8's but for the times
and the scan shift check. Both scan shift steps passed with the mended tracer:

.. code-block:: text

   SCAN SHIFT PASS: 2 chains, 4011 cycles
   tdu chain 16: 8438 flops, not inverting
   tdu chain 17: 8438 flops, inverting
   SCAN SHIFT PASS: 19 chains, 8694 cycles

The step times differ from R7's only by the host: the sign-off of the tile, its ECO revision,
the top and the top's ECO revision took 1,566, 1,867, 6,380 and 6,173 s, against R7's 1,933,
2,176, 7,048 and 7,279 s, and the layout steps 95, 226 and 196 s against 141, 327 and 236 s.
