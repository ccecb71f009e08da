Runs
====

One row for each run that decided something. Slacks are at SS (setup) and FF (hold) with 5% OCV
and the specification's uncertainty; "ideal" means before the clock tree. Each run's record is
named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - P1
     - b103970
     - tdu_tile
     - floorplan check
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - 127 x 127 die
     - `tile edge <r01_tile_edge.rst>`_
   * - P2
     - b601f1e
     - tdu_tile
     - placement
     - +48.7 (ideal)
     - 0
     - n/a
     - not routed
     - n/a
     - 137.376 x 137.376 die, 54.2% utilization
     - `first placement <r02_first_placement.rst>`_
   * - P3
     - b601f1e
     - tdu
     - placement
     - -49.2 (ideal)
     - -138.3
     - n/a
     - not routed
     - n/a
     - 638.496 x 359.1 die
     - `first placement <r02_first_placement.rst>`_
   * - P4
     - 6089537
     - tdu
     - clock tree (trial)
     - -68.8
     - -4,079
     - +9.5
     - not routed
     - n/a
     - 638.496 x 359.1 die
     - `first placement <r02_first_placement.rst>`_
   * - B1
     - 423c0b6
     - tdu
     - RTL bench, workload
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `decode throughput <r03_throughput.rst>`_
   * - B2
     - 6826702
     - tdu
     - RTL bench, all runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `decode throughput <r03_throughput.rst>`_
   * - S1
     - bffdf78
     - tdu_tile
     - full sign-off
     - +31.0
     - 0
     - +9.7
     - log not kept
     - 1 (M4)
     - 139.536 x 139.536 die, 57.4% utilization
     - `first sign-off <r04_first_signoff.rst>`_
   * - S2
     - bffdf78
     - tdu
     - full sign-off
     - +25.6
     - 0
     - +10.5
     - log not kept
     - 82,212 (V6)
     - 647.136 x 383.4 die
     - `first sign-off <r04_first_signoff.rst>`_
   * - L2
     - 6adf4cf
     - tdu_tile
     - routed (layout report)
     - +13.6
     - 0
     - +12.5
     - global route 51, router 0 violations
     - 0 (router)
     - 139.536 x 139.536 die, 57.6% utilization, 33,945 cells
     - `second sign-off <r05_second_signoff.rst>`_
   * - L3
     - 6adf4cf
     - tdu
     - routed (layout report)
     - -250.8
     - -31,698
     - +13.5
     - global route 20,407, router 0 violations
     - 0 (router)
     - scan enable timed into cfg_clk flops
     - `second sign-off <r05_second_signoff.rst>`_
   * - L4
     - e15f110
     - tdu
     - routed (layout report)
     - +5.2
     - 0
     - +13.1
     - global route 20,802, router 0 violations
     - 0 (router)
     - 647.136 x 383.4 die, 68.4%, 93,964 cells
     - `second sign-off <r05_second_signoff.rst>`_
   * - S3
     - e15f110
     - tdu_tile
     - full sign-off
     - +19.9
     - 0
     - +12.1
     - n/a
     - 0
     - 24 pass; mutants 76.7%
     - `second sign-off <r05_second_signoff.rst>`_
   * - S4
     - ec57fdd
     - tdu_tile
     - full sign-off, recorded
     - +19.9
     - 0
     - +12.1
     - n/a
     - 0
     - 26 pass; mutants 76.7%
     - `second sign-off <r05_second_signoff.rst>`_
   * - S5
     - ec57fdd
     - tdu
     - full sign-off, stopped in DRC
     - -4.6
     - -9.9
     - n/a
     - global route 20,802, router 0 violations
     - not run
     - gatesim, power, ir, mutants, slack fail
     - `second sign-off <r05_second_signoff.rst>`_
   * - L5
     - 15eef95
     - tdu
     - routed (layout report)
     - +23.7
     - 0
     - +13.1
     - global route 20,802, router 0 violations
     - 0 (router)
     - 68.5%, 94,610 cells
     - `second sign-off <r05_second_signoff.rst>`_
   * - S6
     - 15eef95
     - tdu
     - full sign-off, recorded
     - +3.1
     - 0
     - +12.6
     - n/a
     - 0 (judged rules)
     - 23 pass; gatesim, power, ir, mutants, levels open
     - `second sign-off <r05_second_signoff.rst>`_
   * - S7
     - 6839249
     - tdu_tile
     - full sign-off, recorded
     - +19.9
     - 0
     - +12.1
     - n/a
     - 0
     - SIGNOFF PASS, 27 checks
     - `second sign-off <r05_second_signoff.rst>`_
   * - S8
     - 99bdb7a
     - tdu
     - bench to levels on the S6 layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - gatesim, power, mutants, levels pass; ir 51.5%
     - `second sign-off <r05_second_signoff.rst>`_
   * - S9
     - 2ef4a41
     - tdu
     - grid and ir on the S6 layout, bumps as supplies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - grid passes; VSS drop 2.72% (limit 2%); VDD not analysed (bump off its strap)
     - `second sign-off <r05_second_signoff.rst>`_
   * - L6
     - 4ce8868 without the fill input margin
     - tdu
     - routed (layout report), dense M8 and M9 mesh
     - +18.0
     - 0
     - +13.0
     - global route 19,869, router 0 violations
     - 0 (router)
     - 68.4%, 94,028 cells
     - `drop and ECO <r06_drop_and_eco.rst>`_
   * - S11
     - 4ce8868 without the fill input margin
     - tdu
     - grid, ir, slack and electrical on L6
     - -12.9
     - -35.1
     - +12.7
     - n/a
     - n/a
     - drop 1.35% VSS, 0.97% VDD (limit 2%); fill_rdata inputs short
     - `drop and ECO <r06_drop_and_eco.rst>`_
   * - L7
     - 4ce8868
     - tdu
     - routed (layout report)
     - +19.1
     - 0
     - +13.2
     - global route 20,687, router 0 violations
     - 0 (router)
     - 68.3%, 91,342 cells
     - `drop and ECO <r06_drop_and_eco.rst>`_
   * - L8
     - not committed
     - tdu
     - routed, at most 4 x 4 cuts a mesh crossing
     - -0.0
     - -0.0
     - +13.0
     - global route 21,666, router 0 violations
     - 0 (router)
     - 68.5%, 97,097 cells; dropped for L7
     - `drop and ECO <r06_drop_and_eco.rst>`_
   * - E1
     - 22715a0
     - tdu_tile
     - ECO round 1 at 1,032.3 ps (layout report)
     - -20.8 to +6.0
     - -211.7 to 0
     - +12.5
     - n/a
     - n/a
     - 52 cells changed (0.15%)
     - `drop and ECO <r06_drop_and_eco.rst>`_
   * - S10
     - 22715a0
     - tdu_tile
     - ECO full sign-off, recorded
     - +13.9
     - 0
     - +12.1
     - n/a
     - 0
     - SIGNOFF PASS, 29 checks
     - `drop and ECO <r06_drop_and_eco.rst>`_
   * - E2
     - 22f2726
     - tdu
     - ECO round 1 on L7 at 1,032.3 ps (layout report)
     - -9.3 to -1.4
     - -26.3 to -1.4
     - +13.2
     - n/a
     - n/a
     - 12 cells resized, 20 buffers added
     - `drop and ECO <r06_drop_and_eco.rst>`_
   * - S12
     - 4ce8868
     - tdu
     - full sign-off of L7, recorded
     - +16.8
     - 0
     - +12.7
     - n/a
     - 0 (judged rules)
     - SIGNOFF PASS, 29 checks; drop 1.35%, 273.1 mW
     - `drop and ECO <r06_drop_and_eco.rst>`_
   * - S13
     - 22f2726
     - tdu
     - ECO slack and electrical on E2
     - +4.7
     - 0
     - +12.7
     - n/a
     - n/a
     - slack and electrical pass at 1,032.3 ps
     - `drop and ECO <r06_drop_and_eco.rst>`_
   * - S14
     - 22f2726
     - tdu
     - ECO full sign-off of E2, recorded
     - +4.7
     - 0
     - +12.7
     - n/a
     - 0 (judged rules)
     - SIGNOFF PASS, 30 checks; 76 cells changed (0.08%); drop 1.38%; 278.9 mW
     - `drop and ECO <r06_drop_and_eco.rst>`_
   * - L9
     - 25f1e58
     - tdu
     - routed (layout report), at most 4 x 4 cuts a mesh crossing
     - +19.0
     - 0
     - +13.2
     - log not kept, router 0 violations
     - 0 (router)
     - 91,342 cells, placement as L7
     - `closure run <r07_closure_run.rst>`_
   * - S15
     - 25f1e58
     - tdu
     - full sign-off of L9, stopped by a machine restart
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - no verdict; peak at least 22.5 GB when stopped
     - `closure run <r07_closure_run.rst>`_
   * - E3
     - a07e89d
     - both
     - trial ECO round 1 on L9 at 1,032.3 ps, flat criterion
     - tile -84.2 to +7.8, top to +24.7; flat +7.8
     - tile -298.2 to 0
     - flat +12.5
     - n/a
     - n/a
     - 56 tile cells and 142 top cells changed
     - `closure run <r07_closure_run.rst>`_
   * - L10
     - 8d80cc3
     - tdu
     - routed (layout report), global route with the top's own layer adjustment
     - +11.4
     - 0
     - +13.1
     - global route 1,524, router 0 violations
     - 0 (router)
     - 92,975 cells, SLVT 13.0%
     - `closure run <r07_closure_run.rst>`_
   * - R1
     - 8d80cc3
     - both
     - ``make signoff`` from a fresh clone, stopped by a machine restart in the top's ECO sign-off
     - tile +19.9, ECO +16.3, top +25.5
     - 0
     - tile +12.1, top +12.9
     - global route 1,524 (L10), router 0 violations
     - 0 (sign-off)
     - tile 33,945 cells on 19,470 um2, top 92,975 cells
     - `closure run <r07_closure_run.rst>`_
   * - R2
     - d01da1c
     - both
     - ``make signoff`` from a fresh clone, the figures of R1 again, stopped in the top's base
       sign-off after 2 h 42 min at half of R1's pace
     - tile +19.9, ECO +16.3
     - 0
     - tile +12.1
     - as R1
     - 0 (sign-off, tile)
     - as R1
     - `closure run <r07_closure_run.rst>`_
   * - S16
     - d01da1c
     - tdu
     - SIGNOFF PASS of the top's ECO revision (L10 and round 1) in R2's clone, 30 checks
     - +10.6
     - 0
     - +12.9
     - as R1
     - 0 (sign-off)
     - 0.185% changed in sign-off, 279.0 mW, drop 1.495%
     - `closure run <r07_closure_run.rst>`_
   * - V1
     - d01da1c
     - both
     - hand-off views of R2's layouts written and read back (``make views``, ``make views-check``)
     - top's models +75.1, ECO +62.6, against the mean clock arrival
     - n/a
     - top's models +35.9
     - n/a
     - n/a
     - 12 files a level and revision
     - `closure run <r07_closure_run.rst>`_
   * - R3
     - b6c8cd0
     - both
     - ``make signoff`` from a fresh clone: layouts, both tile sign-offs, the top's base sign-off, own
       checks and views pass; stopped in the top's ECO sign-off, 7.6 h projected
     - tile +19.9, ECO +16.3, top +25.5
     - 0
     - tile +12.1, top +12.9
     - as R1
     - 0 (sign-off)
     - as R1, top drop 1.465%
     - `closure run <r07_closure_run.rst>`_
   * - S17
     - 222a33c
     - tdu_tile
     - sign-off command, bench, coverage and mutants only, with the walker case's four new segments
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 26 of 30 and 19 of 20, lines 99.546%, branches 97.423%
     - `testbench <r08_testbench.rst>`_
   * - S18
     - 222a33c
     - tdu
     - as S17, top
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 29 of 30 and 20 of 20, lines 97.635%, branches 96.690%
     - `testbench <r08_testbench.rst>`_
   * - B1
     - 979de3e
     - tdu
     - the bench's 12 runs in four states (``make bench-4state``)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12 of 12 pass, all 12 fail before the time-0 fix
     - `testbench <r08_testbench.rst>`_
   * - R4
     - 27a0d39
     - both
     - ``make signoff`` from a fresh clone, uninterrupted: 24 steps pass and every level of both
       revisions reads SIGNOFF PASS, in 14,326 s (release 1.0)
     - tile +19.9, ECO +16.3, top +25.5, ECO +10.6
     - 0
     - tile +12.1, top +12.9
     - global route tile 51, top 1,524; router 0 at both levels
     - 0 (sign-off)
     - as R1, top 273.2 mW and drop 1.465%, ECO 279.0 mW and 1.495%
     - `closure run <r07_closure_run.rst>`_
   * - L11
     - e5b4dcf
     - tdu_tile
     - routed (layout report), ECO round 1
     - +29.4
     - 0
     - +11.1
     - global route 18, router 0 violations
     - 0 (router)
     - 33,136 cells (release 1.0: 33,945); ECO 5 cells changed
     - `repair buffers <r09_repair_buffers.rst>`_
   * - L11
     - e5b4dcf
     - tdu
     - routed (layout report), ECO round 1, flat timing
     - +22.0
     - 0
     - +13.1
     - global route 1,966, router 0 violations
     - 0 (router)
     - 73,879 cells (release 1.0: 92,975); ECO 0.69% changed, flat +6.2 ps SS and +11.1 ps FF
     - `repair buffers <r09_repair_buffers.rst>`_
   * - S19
     - e5b4dcf
     - both
     - sign-off, slack and electrical only
     - tile +37.1, top +31.2
     - 0
     - tile +10.3, top +12.6
     - n/a
     - n/a
     - top electrical FAIL: 5 pins over the 320 ps slew limit, worst 329.7 ps
     - `repair buffers <r09_repair_buffers.rst>`_
   * - L12
     - 4517877
     - tdu
     - routed (layout report)
     - +28.4
     - 0
     - +10.1
     - global route 2,357, router 0 violations
     - 0 (router)
     - 73,375 cells; worst slew on the router's extraction 278.3 ps with test_mode timed; ECO
       0.03% changed, flat +6.2 ps SS and +10.1 ps FF
     - `repair buffers <r09_repair_buffers.rst>`_
   * - R5
     - 70ca7c8
     - both
     - make signoff (release attempt), stopped
     - tile +37.1
     - 0
     - tile +10.3
     - as L12
     - tile routing FAIL: 1 M4 spacing fault
     - layouts equal to L12; stopped at 17:58 after the tile's sign-off failed
     - `repair buffers <r09_repair_buffers.rst>`_
   * - L13
     - ff58dd8
     - tdu_tile
     - routed (layout report), ECO rounds 1 and 2
     - +20.2
     - 0
     - +13.0
     - global route 59, router 0 violations
     - 0 (router)
     - 33,777 cells; ECO 0.27% and 0.36% changed
     - `repair buffers <r09_repair_buffers.rst>`_
   * - L13
     - ff58dd8
     - tdu
     - routed (layout report), ECO round 1, flat timing
     - +20.5
     - 0
     - +11.3
     - global route 2,895, router 0 violations
     - 0 (router)
     - 75,395 cells; ECO 0.42% changed, flat +16.7 ps SS and +11.3 ps FF
     - `repair buffers <r09_repair_buffers.rst>`_
   * - S20
     - ff58dd8
     - both
     - sign-off of L13 (tile both revisions, top base, top ECO partly)
     - tile +28.9, ECO +25.9, top +28.6
     - 0
     - tile +12.3, ECO +12.3, top +10.9
     - n/a
     - tile 0 (40 windows), top 0 (507 windows)
     - tile PASS; tile ECO fails ``record`` only; top base +28.6 ps and +10.9 ps, fails the
       stale pending row, ``levels`` (a partial tile report) and ``record``; top's own power
       8.73 mW
     - `repair buffers <r09_repair_buffers.rst>`_
   * - B3
     - d6891f7
     - tdu
     - RTL bench, twelve runs with the five fault tests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a; each fault test fails on commit 0de965a's RTL
     - `decode faults <r10_decode_faults.rst>`_
   * - L14
     - 65a394a
     - tdu_tile
     - routed (layout report), ECO rounds 1 and 2
     - +21.7
     - 0
     - +12.9
     - global route 91, router 0 violations
     - 0 (router)
     - 33,774 cells, edge 139.536 um; ECO 0.24% and 0.16% changed
     - `decode faults <r10_decode_faults.rst>`_
   * - L14
     - 65a394a
     - tdu
     - routed (layout report), ECO rounds 1 and 2, flat timing
     - +29.5
     - 0
     - +13.4
     - global route 1,583, router 0 violations
     - 0 (router)
     - 77,361 cells; ECO 0.03% changed, flat +8.5 ps SS and +12.9 ps FF
     - `decode faults <r10_decode_faults.rst>`_
   * - S21
     - bddc768
     - tdu_tile
     - sign-off, mutants, coverage and bench only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 26 of 30 and 19 of 20, lines 99.5%, branches 97.4%
     - `decode faults <r10_decode_faults.rst>`_
   * - S22
     - bddc768
     - tdu
     - sign-off, mutants, coverage and bench only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - mutants 29 of 30 and 20 of 20, lines 98.3%, branches 97.5%
     - `decode faults <r10_decode_faults.rst>`_
   * - S23
     - 65a394a
     - tdu
     - sign-off of L14, slack, electrical and power only
     - +32.8
     - 0
     - +13.1
     - n/a
     - n/a
     - electrical 13 of 13; top's own power 8.95 mW at TT
     - `decode faults <r10_decode_faults.rst>`_
   * - R6
     - b1d3267
     - both
     - make signoff (release attempt), stopped
     - n/a
     - n/a
     - n/a
     - as L14
     - n/a
     - layouts equal to L14; design check failed at both levels: 17 bench runs, at most 12
     - `decode faults <r10_decode_faults.rst>`_
   * - R7
     - d6891f7
     - both
     - make signoff, uninterrupted
     - tile +30.5, ECO +20.3, top +32.8
     - 0
     - tile +12.7, ECO +12.7, top +13.1
     - as L14
     - 0 at both levels
     - SIGNOFF PASS at every level of both revisions (top ECO +28.1 ps and +13.1 ps); 22 of 24
       steps, scan-shift failed on a tracer fault (mended at 27c7c5e); 16,411 s
     - `decode faults <r10_decode_faults.rst>`_
   * - R8
     - e42f2f7
     - both
     - make signoff (release 1.1), uninterrupted
     - tile +30.5, ECO +20.3, top +32.8
     - 0
     - tile +12.7, ECO +12.7, top +13.1
     - as L14
     - 0 at both levels
     - SIGNOFF PASS at every level of both revisions (top ECO +28.1 ps and +13.1 ps); 24 of 24
       steps; recorded figures equal R7's; 14,224 s
     - `decode faults <r10_decode_faults.rst>`_
