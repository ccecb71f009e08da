Closure in one run
==================

Every level of both revisions had read SIGNOFF PASS, but in separate runs on layouts made step
by step (runs S7, S10, S12 and S14), and ``make signoff`` had never run end to end. Run one
after another its steps came to about seven hours, most of it in the top's grid and drop checks
on the 4.4 million cuts of the M8 and M9 mesh. We cut the grid's via arrays, gave the top's global route the
tracks that are there, made the ECO round stop on flat timing, and let steps run side by side.

Grid cuts
---------

Each M8 and M9 crossing now has at most 4 x 4 cuts (``add_pdn_connect -max_rows 4 -max_columns
4``), about 2.8 million fewer cuts. Layout L9 came out of the flow with the placement and routing
of L7 (setup +19.0 ps, hold +13.2 ps, 91,342 cells). Layout L8, which had read -0.0 ps with the
same cuts, differed from L7 in placement as well, so its slack was the flow's spread on a changed
layout and not an effect of the cuts.

Global route
------------

The top's global route ended 20,687 over its capacity on L7, in the spine between x = 200 and
450 um, while the detailed router found tracks and left no violation. The platform holds back a
quarter of every layer for pin access, and above M3 the top has no cell pins. The top now holds
back a tenth of M4 to M7 (flow/scripts/top_fastroute.tcl), and layout L10 ended 1,524 over
(M2 653, M6 577), at the tile pin edges on the spine, with no router violation.

ECO criterion
-------------

Round E2 ended at -1.4 ps in the layout's own report and +0.8 ps in flat timing, at
``scan_out[14]``. The tile had timed its scan outputs with the top's own 40% outside, leaving no
share for the top's wire to the south pads (192 ps from a north tile) or the tile's later clock
(35 ps). The ECO patch gives the tile's scan outputs 230 ps more outside, and each round now
stops on flat timing at SS with 6 ps to spare and hold at FF (specification, ECO revision). The
trial round E3 on L9 read +7.8 ps flat at SS and +12.5 ps at FF.

Steps side by side
------------------

``make signoff`` runs steps whose inputs are ready side by side (sign-off document, Running
them). The top's two sign-off runs never overlap, because run S15 had reached 22.5 GB when it
was stopped and the machine holds 47 GB. Every step's verdict, wall time and the peak resident
memory of its process tree go into the summary.

Run R1
------

R1 is ``make signoff THREADS=8 SIGNOFF_RECORD=1`` in a fresh clone of commit 8d80cc3 with an
empty build/, on the 15-core, 47 GB machine, started at 06:34. A restart of the machine at about
09:40 stopped it in its last lane, during the top's ECO sign-off, so R1 is not the uninterrupted
run the release needs; its figures below are those of the steps that ended. The clone stood
outside the checkout's usual place, so the sign-off command found no locked limits to compare
(``lock`` not applicable). The limits files are the locked ones unchanged, and
``signoff run --only lock`` passes on both levels in the checkout.

R1 rebuilt the tile as layout L2 (33,945 cells, setup +19.9 ps, hold +12.1 ps in sign-off) and
the top as layout L10 (global route 1,524 over, 0 router violations, 92,975 cells). Its ECO
rounds met their criterion in one round at each level (specification, ECO revision).

Run R2
------

R2 is the same command in a fresh clone of commit d01da1c with an empty build/, placed beside
the checkout so that the sign-off command compared the locked limits (``lock`` passes on every
level). It started at 09:39:51 with ``THREADS=8``. Every step repeated R1's figures exactly, the
layouts, the ECO rounds and the tile's sign-off reports included, but each took 1.8 to 2.2 times
as long. The host lost about 16% of its processor time to other guests (the kernel's steal
count over one minute), and layout steps ran at about half of R1's speed.

.. list-table::
   :header-rows: 1

   * - Step
     - R1 verdict, time, peak
     - R2 verdict, time, peak
   * - ``tile-final``
     - pass, 120 s, 1.0 GB
     - pass, 277 s, 1.1 GB
   * - ``top-final``
     - pass, 588 s, 4.0 GB
     - pass, 1,157 s, 4.0 GB
   * - ``eco``
     - pass, 151 s, 4.0 GB
     - pass, 262 s, 4.2 GB
   * - ``signoff-tile``
     - pass, 1,697 s, 13.5 GB
     - pass, 3,036 s, 10.9 GB
   * - ``signoff-tile-eco``
     - pass, 1,876 s, 11.2 GB
     - pass, 4,112 s, 11.5 GB
   * - ``signoff-top``
     - pass, 6,234 s, 27.3 GB
     - stopped at 6,300 s, 27.0 GB so far
   * - ``signoff-top-eco``
     - stopped by the restart
     - not started
   * - own checks of both revisions
     - pass, 13 steps of 5 s to 95 s
     - not started
   * - ``ir-budget``, ``views``, ``views-check``
     - not started
     - not started

At R2's pace the run would have taken about 7.5 hours, against the 5 hours that the run must
keep to and the working session that holds it. The top's sign-off queued its grid check behind
the DRC windows, and grid and drop are the longest chain of that run, so its grid started only
after 5,600 s (in R1 it had ended at 821 s). Half-way through the top's base sign-off, R2 was
stopped, since R1 had already signed off that layout and the top's ECO revision had never
ended a sign-off. That run and the views were then started by hand in R2's clone.

From R2's summary:

.. code-block:: text

   tile-final         pass    277 s    1087 MB
   top-final          pass   1157 s    3978 MB
   eco                pass    262 s    4195 MB
   signoff-tile       pass   3036 s   10933 MB
   signoff-tile-eco   pass   4112 s   11529 MB
   round 1 flat: SS setup worst slack 7.8 ps at u_tile5/u_parser.u_atoms.bits[147]$_DFFE_PP_/D
   round 1 flat: FF hold worst slack 12.5 ps at u_tile4/u_bank.fill_buffer[78]$_DFF_P_/SI
   SIGNOFF PASS tdu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdu_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From S16's report:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 11160 s
   PASS  routing      6 of 6 items passed, 12820 s
   PASS  drc          3 of 3 items passed, 13247 s
           note: the deck ran on 507 of the die's 2535 windows; --seed draws others
   SIGNOFF PASS tdu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The rest by hand in R2's clone
------------------------------

After R2 was stopped, the steps that it had not reached ran in its clone on its layouts, with
the same commands that ``make signoff`` gives them:

* S16, ``signoff run signoff/tdu_eco.toml -j 13 --record``, the top's ECO revision, started at
  12:21 and alone on the machine but for the steps below, read SIGNOFF PASS after 13,247 s
  (3 h 41 min) at a peak of 30.3 GB. Setup +10.6 ps at SS, hold +12.9 ps at FF, 0.185% of the
  top's cells changed, power 279.0 mW, drop VDD 1.06% and VSS 1.495% at ``u_tile0``, no DRC
  violation in its 507 windows.
* V1, ``make views`` (5.5 min, 1.6 GB) and then ``make views-check`` (15 min, 1.4 GB) with two
  threads, from 12:22. Every view of both levels and revisions read back, and the top's models
  met their port budgets against the mean clock arrival (base setup +75.1 ps at SS, ECO
  +62.6 ps, hold +35.9 ps at FF).
* Our own 13 checks (``SIGNOFF_STEPS`` with a log folder of their own), from 12:46, in 545 s.
  All passed with R1's figures: flat timing +13.6 ps at SS (``scan_out[6]``) and +12.5 ps at FF
  on the base, SLVT 7.6% in the tile and 13.0% at the top, every chain shifted out after
  exactly its length, the ECO netlists proved equal to the frozen ones, and 16 bad inputs failed
  as they must. The largest step was ``flat-timing`` at 1.5 GB.

``ir-budget`` never ran on the base revision, because neither R1's nor R2's clone holds the top's
base sign-off report any more (R1's build folder was lost at the restart, and R2's run was
stopped before its report). On the ECO revision it ran after S16 and passed, with the tile at
0.403% and 0.412% against its 1% and the top at 1.495% against its 2%.

What is still open is one uninterrupted ``make signoff`` that ends inside five hours. At R1's
pace the steps come to about four hours, with the own checks and the views now beside the top's
sign-off runs. The top's two sign-off runs, which cannot overlap, take about 3.5 hours of it.

Run R3
------

R3 is ``make signoff THREADS=8 SIGNOFF_RECORD=1`` in a fresh clone of commit b6c8cd0 with an
empty build/, beside the checkout so that ``lock`` compares, started at 16:41:48. It is the
first run with the schedule of commit 4261e45. The host lost under 1% of its time to steal on
average (the kernel's count every 30 s), but ran every step 1.6 to 2.2 times slower than R1's
host. Every figure so far equals R1's.

.. list-table::
   :header-rows: 1

   * - Step
     - R1 time
     - R3 verdict, time, peak
   * - ``tile-final``
     - 120 s
     - pass, 196 s, 1.2 GB
   * - ``top-final``
     - 588 s
     - pass, 990 s, 4.0 GB
   * - ``eco``
     - 151 s
     - pass, 298 s, 4.3 GB
   * - ``signoff-tile``
     - 1,697 s
     - pass, 2,729 s, 13.3 GB
   * - ``signoff-tile-eco``
     - 1,876 s
     - pass, 4,159 s, 12.2 GB
   * - ``signoff-top``
     - 6,234 s
     - pass, 12,202 s, 28.4 GB
   * - 13 own checks, ``views``, ``views-check``
     - 5 s to 95 s each
     - pass, 10 s to 242 s each, ``views`` 277 s, ``views-check`` 777 s, at most 1.6 GB
   * - ``signoff-top-eco``
     - not ended (restart)
     - started at 20:53, stopped with the working session at about 21:30 after 13 checks had
       passed and none had failed (``rtl`` at 1,559 s)
   * - ``ir-budget``, ``ir-budget-eco``
     - not started
     - not started

The own checks and the views ran beside the top's base sign-off and had all passed by 19:11, so
the new schedule worked as planned. The machine's memory in use peaked at 31.1 GB (19:00, the
top's sign-off beside the own checks). The top's base run read SIGNOFF PASS with R1's figures:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 11541 s
   PASS  routing      6 of 6 items passed, 12185 s
   SIGNOFF PASS tdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-top        pass  12202 s   28417 MB  build/own/signoff-top.log
   SIGNOFF PASS tdu_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's sign-off is what holds the run. Its timing audits run one process a mode and corner
on a single thread, and for the top each took 20 to 30 minutes (shift at SS from 19:30 to
19:53, func at SS from 20:02 to 20:32). For those stretches the machine's load was 1.0. At the
base run's pace the ECO run would have ended at about 00:15 to 00:30, so R3 would have taken about
7.6 hours, against the 5 hours allowed and beyond the working session, which stopped it. The two top runs cannot be overlapped to
win that time back, because each peaks at 28 to 30 GB on a 47 GB machine.

At R1's host speed the same schedule comes to about four hours. The next attempt should first
time ``tile-final`` (R1 120 s, R3 196 s) and start the run only on a host at R1's pace.

Run R4
------

R4 is ``make signoff THREADS=8 SIGNOFF_RECORD=1`` in a fresh clone of commit 27a0d39 with an
empty build/, beside the checkout so that ``lock`` compares, started at 22:13:46 on a newly
started machine (15 cores, 47 GB). ``tile-final`` took 131 s against R1's 120 s, so the host
ran at R1's pace, and the run went on. It ended after 14,326 s (3 h 59 min) with all 24 steps
passed and every level of both revisions at SIGNOFF PASS. Every figure equals R1's, and those of
S16 for the top's ECO revision.

.. list-table::
   :header-rows: 1

   * - Step
     - R1 time
     - R4 verdict, time, peak
   * - ``tile-final``
     - 120 s
     - pass, 131 s, 1.1 GB
   * - ``top-final``
     - 588 s
     - pass, 533 s, 4.0 GB
   * - ``eco``
     - 151 s
     - pass, 115 s, 4.2 GB
   * - ``signoff-tile``
     - 1,697 s
     - pass, 1,422 s, 10.8 GB
   * - ``signoff-tile-eco``
     - 1,876 s
     - pass, 1,806 s, 11.5 GB
   * - ``signoff-top``
     - 6,234 s
     - pass, 6,713 s, 28.0 GB
   * - ``signoff-top-eco``
     - not ended (restart)
     - pass, 6,050 s, 31.9 GB
   * - 13 own checks
     - 5 s to 95 s each
     - pass, 5 s to 110 s each, at most 1.5 GB
   * - ``views``, ``views-check``
     - not started
     - pass, 141 s and 412 s, 1.4 and 1.6 GB
   * - ``ir-budget``, ``ir-budget-eco``
     - not started
     - pass, 5 s each

The summary of the run:

.. code-block:: text

   tile-final         pass    131 s    1058 MB
   signoff-tile       pass   1422 s   10813 MB
   top-final          pass    533 s    3995 MB
   eco                pass    115 s    4208 MB
   signoff-tile-eco   pass   1806 s   11519 MB
   signoff-top        pass   6713 s   28011 MB
   signoff-top-eco    pass   6050 s   31915 MB
   floorplan          pass     15 s     416 MB
   routed-layers      pass     35 s      22 MB
   scan-shift         pass     16 s    1449 MB
   flat-timing        pass     20 s    1377 MB
   vt-share           pass      5 s       2 MB
   cell-classes       pass      5 s       2 MB
   cell-classes-eco   pass      6 s       2 MB
   eco-equiv          pass     10 s     702 MB
   routed-layers-eco  pass     35 s      22 MB
   scan-shift-eco     pass     15 s     729 MB
   flat-timing-eco    pass     21 s    1453 MB
   vt-share-eco       pass      5 s       2 MB
   bad-inputs         pass    110 s    1322 MB
   ir-budget          pass      5 s       2 MB
   ir-budget-eco      pass      5 s       2 MB
   views              pass    141 s    1441 MB
   views-check        pass    412 s    1637 MB
   24 passed, 0 failed, 14326 s in all
   real 238m45.945s
   user 1429m11.920s
   sys 33m26.355s

The sign-off runs end as follows:

.. code-block:: text

   SIGNOFF PASS tdu_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdu_tile_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  ir           2 of 2 items passed, 6262 s
   PASS  routing      6 of 6 items passed, 6701 s
   SIGNOFF PASS tdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  ir           2 of 2 items passed, 5774 s
   PASS  routing      6 of 6 items passed, 6037 s
   SIGNOFF PASS tdu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The tile's sign-off reads setup +19.9 ps and hold +12.1 ps, its ECO revision +16.3 ps and +12.1 ps
with 0.168% of its cells changed. The top reads +25.5 ps and +12.9 ps, 273.2 mW and a drop of 1.465%
(VSS at ``u_tile0``), and its ECO revision +10.6 ps and +12.9 ps with 0.185% of its cells changed,
279.0 mW and 1.495%. Flat timing across the hierarchy reads +13.6 ps at SS and +12.5 ps at FF on the
base, and +7.8 ps and +12.5 ps after the ECO round (6 ps required). The views read back with V1's
figures (the top's models at +75.1 ps setup and +35.9 ps hold against the mean arrival, ECO +62.6 ps
and +35.9 ps). The figures that the run wrote to runs/signoff.csv in its clone equal those
committed, so the sign-off command's ``record`` check compares R4's figures.

The machine's memory in use peaked at 36.2 GB at 22:50, when the tile's ECO sign-off and the top's
base sign-off started together, and the top's ECO sign-off reached 31.9 GB in its own processes. The
host lost under 0.1% of its time to steal. The two top runs, one after the other, were again the
longest chain: 6,713 s and 6,050 s of the run's 14,326 s (3 h 59 min).

R4 is the release run: release 1.0 is commit 27a0d39. The commits after it change
only this record, the documents and signoff/pending.
