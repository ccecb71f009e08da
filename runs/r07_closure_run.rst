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

Release run R1
--------------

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
