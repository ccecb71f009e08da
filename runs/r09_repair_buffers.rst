Repair buffers and the top's outline (layout L11)
=================================================

Release 1.0 (commit 27a0d39, run R4) grew the top from 47,474 cells at synthesis to 92,975 after
layout. This record finds what the repair buffers of both levels fix, removes the ones that no
limit asks for, and closes two faults of the top's outline. Layout L11 was built from commit
e5b4dcf with ``make -f flow/Makefile tile-final top-final eco`` on 8 threads, and layout L12 the
same way from commit 4517877, after a partial sign-off of L11 found the top's ``test_mode`` tree
over the slew limit. Neither is signed off, so release 1.1 is not yet made.

Trials at global route
----------------------

Each trial ran the top from the same floorplan to global route (``5_1_grt``), with the tile of
release 1.0's settings. Cells exclude taps and fill. Slack is the layout's own at SS after the
repair that follows global routing, and overflow is its last global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells
     - Design repair
     - Timing repair
     - Hold
     - Overflow
     - WNS (ps), failing ends
   * - 1.0's settings
     - 91,981
     - 23,601
     - 15,633
     - 3,819
     - 1,615
     - -30.1, 2
   * - A: crosstalk cures off
     - 77,015
     - 1,690
     - 23,301
     - 4,224
     - 1,296
     - -4.6, 1
   * - B: A, placement keeps no buffers
     - 69,678
     - 6,733
     - 10,723
     - 3,406
     - 9,536
     - -71.2, 95
   * - C: A, hold margin 4 ps
     - 76,405
     - 1,631
     - 22,644
     - 4,192
     - 2,436
     - -19.3, 2
   * - D: A, placement buffers off nets under 8 loads and 180 um
     - 78,494
     - 2,244
     - 23,323
     - 4,630
     - 1,523
     - -11.9, 1
   * - E: A, placement buffers off nets under 24 loads and 180 um
     - 78,718
     - 1,893
     - 23,171
     - 5,555
     - 2,116
     - +6.9, 0

* Design repair. After global routing the repair put 22,297 buffers on 21,390 nets, 18,861 of
  them for the router's crosstalk cures (RSZ-9972: nets into or over blocks, edges of 71 ps), and
  2,308 as long wires of the same cures. Only 53 nets broke a slew limit. With the cures off
  (trial A) it put 322 buffers on 320 nets. Setup repair then added about 7,700 buffers where the
  sharp edges had given time, and the top still ended 14,966 cells smaller.
* Timing-driven placement. Its buffers (about 22,150 in trial A) sit on 480 nets of 24 loads or
  more, 1,586 of 8 to 23, 459 that span over 180 um and 5,155 small nets. Trial B kept none of
  them and missed the clock by 136 ps after the tree, with 9,536 overflow. Trials D and E took
  out the trees on nets under 8 or 24 loads and within 180 um (10,637 and 12,920 buffers):
  setup repair after placement and after the tree put as many back, and hold repair 400 to
  1,300 more. The placement's buffers are therefore those that the paths need, and they stay.
* Hold. The tile's 3,017 hold buffers after the tree sit at the SRAMs' inputs (2,074, the
  macros' hold time of about 50 ps), at registers behind input ports (745, whose budget is a
  minimum delay of 0 from the mean clock arrival) and at scan inputs (208). The top's 4,224 in
  trial A sit at registers fed by tile outputs (1,149), by its own logic (1,101), by input ports
  (860) and at scan inputs (1,088). The top's tree spans 335 to 672 ps (337 ps of skew), because
  the tree builder clocks the crossbar's registers up to 144 ps after the tiles' own. A hold
  margin of 4 ps instead of 10 ps took 32 buffers off the top and added 55 to the tile (run
  with the margin on the make command line), so the margin is not the cause and stays.

Changes
-------

* ``tools/pre_place.tcl`` turns the crosstalk cures off before timing-driven placement
  (trial A). The tile came out of global routing identical with it.
* ``flow/scripts/pre_resize.tcl`` repairs the placement for slew, load and a wire length of 200 um,
  with 10% of each limit in hand (specification, Cell counts).
* The east strip's rows end 2.16 um below the north edge. The top row had run to the edge, so
  its M1 and M2 rails lay across it and the grid's via stack up to M7 ended 27 nm past it. The
  routed-layers check now fails on any shape outside the die, and does so on a DEF whose die is
  10 nm short. The top's GDS now measures 647.136 x 383.400 um on every layer.
* The abstract leaves the keep-out open on M1 to M7 (integration notes, Outline, pins and
  layers).

Layout L11
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R4)
     - L11
   * - Tile cells (design, timing, hold repair)
     - 33,945 (4, 1,948, 3,962)
     - 33,136 (8, 1,696, 3,367)
   * - Top cells (design, timing, hold repair)
     - 92,975 (24,418, 15,633, 3,996)
     - 73,879 (841, 21,352, 3,513)
   * - Tile setup SS, hold FF, layout report
     - +13.6, +12.5 ps (L2)
     - +29.4, +11.1 ps
   * - Top setup SS, hold FF, layout report
     - see R4
     - +22.0, +13.1 ps
   * - Global-route overflow, tile and top
     - 51, 1,524
     - 18, 1,966
   * - Router violations
     - 0, 0
     - 0, 0
   * - ECO round, tile and top changed
     - 0.168%, 0.185%
     - 0.01% (5 cells), 0.69% (569 cells)
   * - Flat timing after the ECO, SS setup and FF hold
     - +7.8, +12.5 ps
     - +6.2, +11.1 ps
   * - Top SLVT share, base and ECO
     - see R4
     - 6.8%, 7.1%

The top's cells by class come from ``make -f flow/signoff.mk cell-classes`` on L11.

Sign-off of L11, slack and electrical only
------------------------------------------

``signoff run --only slack,electrical`` on each level (3,168 s at the top on 6 threads):

.. code-block:: text

   tdu_tile  SIGNOFF PARTIAL  2 passed; setup_slack_ns=0.03712 hold_slack_ns=0.010321
   tdu       FAIL  electrical   11 of 13 items passed
             fail slew/func/SS: 5 pins over; worst rebuffer44002/A 0.3297 ns (at most 0.32),
                  rebuffer25830/A 0.3295 ns (at most 0.32)
             setup_slack_ns=0.03121 hold_slack_ns=0.012563

The five pins are the loads of ``net685``, a BUFx2 with six loads and 38.6 fF of wire behind
the ``test_mode`` port, which both modes hold at 0. The repair leaves a constant net alone, so
the router's timer read no slew there at all (0 ps at the driver), where sign-off judges 330 ps.
In release 1.0 the crosstalk cures had buffered it by chance. Not run on L11: the rest of
sign-off, power (so the top's own power against 1.0's is not measured), drop, DRC, LVS and the
own checks other than routed layers.

Layout L12
----------

``flow/scripts/pre_resize.tcl`` now takes ``test_mode`` off case analysis for the placement's
repair and puts it back after. The tile came out identical to L11 (33,136 cells, the same
slacks). The top:

.. list-table::
   :header-rows: 1

   * - Figure
     - L11
     - L12
   * - Top cells (design, timing, hold repair)
     - 73,879 (841, 21,352, 3,513)
     - 73,375 (944, 20,689, 3,763)
   * - Top setup SS, hold FF, layout report
     - +22.0, +13.1 ps
     - +28.4, +10.1 ps
   * - Global-route overflow, router violations
     - 1,966, 0
     - 2,357, 0
   * - Worst slew at SS on the router's extraction, with test_mode and scan_en timed
     - 352.7 ps (test_mode tree)
     - 278.3 ps (limit 320)
   * - Top SLVT share
     - 6.8%
     - 10.2%
   * - ECO round 1, tile and top changed
     - 0.01%, 0.69%
     - 0.01%, 0.03%
   * - Flat timing after the ECO, SS setup and FF hold
     - +6.2, +11.1 ps
     - +6.2, +10.1 ps

The slew row comes from the routed database read at SS with the router's SPEF and the case
analysis on ``test_mode`` and ``scan_en`` taken off, so that the constant trees are timed as
sign-off judges them. It is not sign-off's extraction, and no sign-off has run on L12.

Run R5
------

R5 is ``make signoff THREADS=8 SIGNOFF_RECORD=1`` in a fresh clone of commit 70ca7c8 (layout L12)
with an empty build/, beside the checkout so that ``lock`` compares, started at 16:39:18 on a
15-core, 47 GB machine whose kernel counted no steal time. It rebuilt L12 exactly: the tile with
33,136 cells, the top with 73,375 cells at setup +28.4 ps and hold +10.1 ps in the layout
report, the same ECO round (5 and 28 cells changed) and flat timing after it at +6.2 ps (SS) and
+10.1 ps (FF), and the same layout picture.

.. list-table::
   :header-rows: 1

   * - Step
     - R4 (release 1.0)
     - R5
   * - ``tile-final``
     - pass, 131 s
     - pass, 206 s, 1.1 GB
   * - ``top-final``
     - pass, 533 s
     - pass, 563 s, 3.2 GB
   * - ``eco``
     - pass, 115 s
     - pass, 201 s, 3.9 GB
   * - ``signoff-tile``
     - pass, 1,422 s
     - FAIL, 3,182 s, 12.8 GB
   * - ``signoff-top``
     - pass, 6,713 s
     - stopped after 23 minutes, 9 checks passed and none failed
   * - ``signoff-tile-eco``
     - pass, 1,806 s
     - stopped after 23 minutes, 14 checks passed (electrical and slack among them) and none
       failed

The tile's sign-off passed 27 checks and failed one:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1394 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VSS and brsp_data[79] at 97.404 83.220 um
   SIGNOFF FAIL tdu_tile (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures otherwise: setup +37.1 ps at SS, hold +10.3 ps at FF, 33.09 mW at TT (release 1.0:
33.05 mW). The fault lies at the register file's edge. ``brsp_data[79]`` ends 0.001 um inside
the macro on the M4 track 0.024 um below a VSS bar; the kit's abstract, which sign-off reads,
starts that bar 0.048 um in, so the two shapes stand 0.053 um apart corner to corner, where a
wide shape on M4 wants 0.072 um at any run length. The router reads a copy whose bars start
0.12 um in, and the obstructions that keep wires off the real bars covered only the tracks that
overlap or touch a bar. Release 1.0's tile (L2) had no wire there, and L11 and L12 were never
judged by the routing check before R5. R5 was stopped at 17:58, since the tile could not sign
off and the sign-off runs took 1.6 to 2.2 times R4's time on this machine, so the run would not
have ended within five hours either.

Layout L13
----------

Commit ee72c35 extends the tile's M4 obstructions in front of the register file's bars to
every track that lies closer than 0.072 um to a bar (the tracks that overlap or touch it, the
one 0.024 um below and the one 0.048 um above), and leaves the register file's clock pins open as
well as its signal pins (a first try left an obstruction on ``rclk``'s track, and the router
reported one short against it). The tile has 309 obstructions instead of L12's 186,
and routed with 0 violations. ``signoff run signoff/tdu_tile.toml --only routing,drc`` passed
on it (routing 395 s, drc 935 s). The top was then built against the new tile's views, and the
ECO rounds with commit ff58dd8 (specification, ECO revision). Built with
``make -f flow/Makefile tile-final top-final eco`` on 8 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R4)
     - L12
     - L13
   * - Tile cells (design, timing, hold repair)
     - 33,945 (4, 1,948, 3,962)
     - 33,136 (8, 1,696, 3,367)
     - 33,777 (14, 1,941, 3,554)
   * - Top cells (design, timing, hold repair)
     - 92,975 (24,418, 15,633, 3,996)
     - 73,375 (944, 20,689, 3,763)
     - 75,395 (1,007, 22,680, 4,224)
   * - Tile setup SS, hold FF, layout report
     - +13.6, +12.5 ps (L2)
     - +29.4, +11.1 ps
     - +20.2, +13.0 ps
   * - Top setup SS, hold FF, layout report
     - see R4
     - +28.4, +10.1 ps
     - +20.5, +11.3 ps
   * - Global-route overflow, tile and top
     - 51, 1,524
     - 18, 2,357
     - 59, 2,895
   * - Router violations, tile and top
     - 0, 0
     - 0, 0
     - 0, 0
   * - SLVT share, tile and top (own check)
     - 7.6%, 13.0%
     - 10.3%, 10.2%
     - 5.5%, 10.4%
   * - Flat timing on the base, SS setup and FF hold
     - +13.6, +12.5 ps
     - not run
     - +20.0, +11.3 ps
   * - ECO rounds, cells changed
     - tile 0.168%, top 0.185% (sign-off)
     - tile 0.01%, top 0.03%
     - tile 0.27% and 0.36% (rounds 1 and 2), top 0.42% and 0
   * - Flat timing after the ECO rounds, SS setup and FF hold
     - +7.8, +12.5 ps
     - +6.2, +10.1 ps
     - +16.7, +11.3 ps
   * - ECO SLVT share, tile and top
     - 7.7%, 13.0%
     - not run
     - 5.9%, 10.5%

The top synthesized against L13's tile views has 47,072 cells. In the ECO, the tile's first
round (97 cells) ended at +5.7 ps in its own report, but a path of tile 6, from
``u_walker.u_records.count[1]`` to ``u_results.stored[8]``, read -7.0 ps in flat timing. The
rounds had repaired the tile again to the same 5 ps and changed nothing, so the round now repairs
the tile to the flat margin plus that difference (19 ps), which took 127 more cells.

Sign-off of L13 (run S20)
-------------------------

Each run below is ``signoff run`` in this checkout on L13's build, started by hand while the
others ran (so their times are not those of a ``make signoff``), without ``--record``:

.. list-table::
   :header-rows: 1

   * - Level, revision
     - Command, time
     - Result
   * - tile, base
     - ``signoff/tdu_tile.toml -j 4``, 3,039 s
     - SIGNOFF PASS, 29 passed. Setup +28.9 ps (SS), hold +12.3 ps (FF), 33.10 mW at TT, drop
       0.401%, 0 DRC violations in 40 windows
   * - tile, ECO
     - ``signoff/tdu_tile_eco.toml -j 4``
     - SIGNOFF FAIL on ``record`` alone, 29 passed: the changed share, 0.666%, is compared with
       release 1.0's recorded 0.168% and differs by more than its tolerance. Setup +25.9 ps,
       hold +12.3 ps, 33.79 mW, drop 0.412%
   * - top, base
     - ``signoff/tdu.toml -j 11``, from 18:21, 13,666 s
     - SIGNOFF FAIL, 27 passed; failed electrical, levels and record. Setup +28.6 ps (SS), hold
       +10.9 ps (FF); LVS, grid, drop, 507 DRC windows, slack, power and crossings passed.
       ``electrical`` passed its 13 checks but failed the pending item, because signoff/pending
       still listed the top's slew miss of L11 (``nothing fails under the pending row
       tdu:electrical: remove the row``); the row is now removed. ``levels`` read the tile's
       report from the partial routing run's folder (``build/signoff/fix-tile/report.json says
       PARTIAL``), which a clean build does not hold, so the tiles' power was not added and
       ``power_mw`` reads 8.73 mW, the top's own. ``record`` compared the cell area (11,882
       against 13,516 um2) and that power with release 1.0's
   * - top, ECO
     - ``signoff/tdu_eco.toml --only electrical,slack,frozen,power -j 6``, from 21:25
     - ``frozen`` passed; the rest was still running when this record was written

The top's own power at TT is therefore 8.73 mW on L13, against release 1.0's 8.81 mW (R4's
273.23 mW less eight tiles at 33.05 mW); with eight L13 tiles at 33.10 mW the block would draw
about 273.5 mW. The ``record`` check compares a run's figures with runs/signoff.csv, which holds
release 1.0's (R4). A ``make signoff SIGNOFF_RECORD=1`` writes the new figures there, so the release run does
not meet this miss; the tile's base run passed ``record`` within its tolerances.

What is still open for release 1.1: one uninterrupted ``make signoff THREADS=8 SIGNOFF_RECORD=1``
from a fresh clone of a commit that builds L13, within five hours, with the top's ECO revision
judged in full. R5's steps took 1.6 to 2.2 times R4's on this machine (the tile's sign-off 3,182 s
against 1,422 s), and the top's base run above took over 3.5 hours alone, so on this machine the
run would not end within five hours.
