silverweed-tdu sign-off checks
==============================

Both levels of the decoder, the tile ``tdu_tile`` and the top ``tdu`` with its eight tile
instances, are judged by the sign-off command, configured in signoff/. A few targets lie outside
what it measures, and we check them with short scripts of our own. Each reads the routed results
in build/<level>/final, and each has been seen to fail on a bad input.

Running them
------------

``make signoff`` (tests/signoff.sh) rebuilds both levels of both revisions from the RTL, runs
the sign-off command on each, runs our own checks and writes the hand-off views. Steps whose
inputs are ready run side by side where the memory allows:

.. list-table::
   :header-rows: 1

   * - Stage
     - Steps
   * - 1
     - ``tile-final``: the tile from synthesis to GDS and its views
   * - 2
     - ``signoff-tile`` (5 jobs), beside ``top-final`` and then ``eco``, the ECO rounds of
       both levels with their flat criterion (specification, ECO revision)
   * - 3
     - ``signoff-top`` and then ``signoff-top-eco`` (11 jobs each), beside
       ``signoff-tile-eco`` (4 jobs) and, on its cores once it ends, our own checks one after
       another (``floorplan``, ``routed-layers``, ``scan-shift``, ``flat-timing``,
       ``vt-share``, ``cell-classes``, ``cell-classes-eco``, ``eco-equiv``, the ECO revision's
       routed layers, scan shift, flat timing at least 6 ps at SS and SLVT share, and
       ``bad-inputs``), then ``views`` and ``views-check``
   * - 4
     - ``ir-budget`` and ``ir-budget-eco``, which read the sign-off reports

The two runs of the top never overlap, because each needs most of the machine's memory, and
the top's ECO run waits for the tile's, whose power it reads. Layout steps use ``THREADS`` (8
by default). Our own checks and the views need only the layouts, so they no longer wait for the
top's runs. In runs R1 and R2 (commits 8d80cc3 and d01da1c) the own checks ran beside the
top's ECO run with 12 jobs, and the views came after it.

Every step runs even when one before it fails. Each step's log goes to build/own/<step>.log, and
build/own/steps holds its verdict, its wall time and the peak memory of its whole process tree
(tests/peak_memory.py, which sums the resident memory of the step's processes every 5 s). The
run ends with a table of the steps with these three figures and a line ``N passed, N failed``,
and it exits non-zero when any step failed. With ``SIGNOFF_RECORD=1`` the sign-off runs also
write their figures to runs/signoff.csv. Setting ``SIGNOFF_STEPS`` to a list of step names runs
only those steps, which is useful between layouts.

Time and memory
~~~~~~~~~~~~~~~

The sign-off runs below are those of ``make signoff`` with ``THREADS=8``, with the wall time and
the peak resident memory of each run's process tree as the summary gives them. R8 (commit
e42f2f7, layout L14) is release 1.1's run, which ended uninterrupted in 14,224 s, and R7 (commit
d6891f7) built the same layouts in 16,411 s. R4 (commit 27a0d39) is release 1.0's
run, which ended, uninterrupted, in 14,326 s. R1, R2 and R3 (commits 8d80cc3, d01da1c
and b6c8cd0) built release 1.0's layouts with R4's figures but were stopped, and S16 is the top's
ECO run made by hand in R2's clone. R2's host lost about 16% of its processor time to other
guests, and R3's lost under 1% but still took 1.6 to 2.2 times R1's time for the same step, so
wall times are the host's as much as the design's.

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Jobs
     - R8 time
     - R8 peak
     - R4 time
     - R4 peak
     - Earlier runs, time and peak
   * - ``tdu_tile``
     - 5
     - 1,566 s
     - 13.0 GB
     - 1,422 s
     - 10.8 GB
     - R7 1,933 s and 11.8 GB, R1 1,697 s and 13.5 GB, R2 3,036 s and 10.9 GB, R3 2,729 s and 13.3 GB
   * - ``tdu_tile_eco``
     - 4
     - 1,867 s
     - 12.7 GB
     - 1,806 s
     - 11.5 GB
     - R7 2,176 s and 11.2 GB, R1 1,876 s and 11.2 GB, R2 4,112 s and 11.5 GB, R3 4,159 s and 12.2 GB
   * - ``tdu``
     - 11
     - 6,380 s
     - 27.0 GB
     - 6,713 s
     - 28.0 GB
     - R7 7,048 s and 28.2 GB, R1 6,234 s and 27.3 GB, R3 12,202 s and 28.4 GB (R2 stopped at 6,300 s, 27.0 GB)
   * - ``tdu_eco``
     - 11
     - 6,173 s
     - 29.0 GB
     - 6,050 s
     - 31.9 GB
     - R7 7,279 s and 29.7 GB, S16 13,247 s and 30.3 GB with 13 jobs (R1 and R3 stopped before it ended)

In R4 the machine's memory in use peaked at 36.2 GB, when the tile's ECO run and the top's base
run started together, against 31.1 GB in R3 (the kernel's count every 30 s).

The top's run holds most of the machine's 47 GB, so the two runs of the top never overlap. The
layout steps peak at 1.1 GB (``tile-final``), 4.0 GB (``top-final``) and 4.2 GB (``eco``) in R2 and R4,
at 1.0, 3.0 and 3.4 GB in R7, and at 1.2, 3.0 and 3.1 GB in R8.
A step shorter than the 5 s sampling interval can read far too low (2 MB for ``vt-share`` in R1).

Each script also has a target of its own:

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Limit
     - Source
   * - ``make scan-shift``
     - a pattern shifted through every chain of both routed levels
     - each pattern out after exactly the chain's length, with one inversion per chain
     - specification, Clocks and resets (every flop is a scan flop), and interface document, Top
       ports (19 chains)
   * - ``make flat-timing``
     - setup at SS and hold at FF over the top with every tile expanded
     - worst slack at least 0 ps
     - requirements, Targets (timing at SS with hold also at FF, setup positive flat across the
       hierarchy)
   * - ``make vt-share``
     - SLVT cells among the standard cells of each level
     - at most 32% a level
     - requirements, Targets, and architecture plan, Clocks, scan and power
   * - ``make ir-budget``
     - the static drop that the sign-off command reports for each level
     - 1.0% of the supply in the tile, 2.0% at the top
     - architecture plan, Clocks, scan and power (3% a rail, shared between the levels)
   * - ``make routed-layers``
     - every cell and routed shape in the final DEF of each level
     - no shape above M6 in the tile, no signal shape above M7 at the top, and no cell and no
       shape below M8 in the keep-out
     - specification, Floorplan (Tile and Top)

``make own-checks`` runs the five. ``make bad-inputs`` runs each of them on a bad input and
passes only when every one of them fails there. The floorplan targets (utilization, keep-out,
pin sides, macro orientation, chains and routing layers) are checked by flow/check_floorplan.py
in ``tile-check`` and ``top-check`` of the layout make file, which ``make signoff`` calls.

A check that cannot run fails: a missing or unreadable file, a netlist statement that the parser
does not know, a chain that cannot be traced, a report without the figure, or a tool that stops.

Scan shift
----------

The chains are traced in the routed netlist itself (flow/scan_chains.py). From each
``scan_in`` pin the trace follows buffers and inverters (``BUF``, ``HB``, ``INV`` and the clock
inverters ``CKINV``, which timing repair also uses) to exactly one scan input, then the scan
flop's QN, and so on to the ``scan_out`` pin of the same index. At the top, a chain that enters a
tile continues with that tile's chain, traced the same way in the tile's netlist. Every scan flop
must be on exactly one chain. The trace gives each chain's length and whether it inverts.

The testbench (tb/scan_shift_tb.sv) holds ``scan_en`` and ``test_mode`` at 1, ties the other
inputs low and the resets high, and clocks ``core_clk`` and ``cfg_clk`` together at 100 MHz.
Each chain gets its own pseudo-random pattern. The check reads 256 bits at ``scan_out`` and
passes a chain only when they arrive exactly the traced length after they went in, inverted as
the trace says. A failing chain is reported with the delay at which its pattern did appear, if
it appeared at all.

The cells are the kit's RVT simulation models. The LVT and SLVT cells of the netlists are mapped
onto them by small wrapper modules that the trace script writes, and the SRAMs use the models in
tb/models. The simulation has no delays. A clock that reached one flop later than the one before
it would let data shift through both in one edge, and the pattern would then arrive early, so a
pass also shows that no chain races in that way. Shift timing itself is left to the sign-off
command's ``shift`` mode.

Flat timing
-----------

The top's routed netlist is linked with the tile's routed netlist as the model of every tile
instance. Each instance reads the tile's extracted parasitics under its own path, and the top
reads its own. One session analyzes one corner: setup at SS and hold at FF, in the functional
mode.

The top's port budgets are set against the mean clock arrival at its own registers. Linked flat,
the tiles' registers would join that mean and move every port budget by about 40 ps. The flat
run therefore reads the constraints that the flow wrote for the routed top, in which the
reference pins are already fixed, with their library names removed so that each corner takes its
own port driver. With the hand-written constraints read directly, the worst setup slack at SS
was -40.7 ps at ``res_tdata[88]`` where the top alone has +11.1 ps. The log lists the drivers
without parasitics, which should be tie cells and unused SRAM outputs only.

SLVT share
----------

The share is counted over the standard cells of each level's final DEF: masters that end in
``_SL`` against all ASAP7 standard cells. Fill, decap and tap cells are left out because they
are physical only, which gives the higher share. Macros and the tile instances are not standard
cells, so the top's figure covers the top's own logic.

ECO equivalence
---------------

``make -f flow/Makefile eco-equiv`` proves each level's ECO netlist equal to its frozen netlist,
register by register, with the SRAMs and, at the top, the tile instances compared at their pins.
The scan chains are compared too, since both netlists hold them. It fails unless the prover
returns a pass.

Routed layers
-------------

The floorplan check reads the placed DEF, before the router has drawn anything, so
flow/check_routed.py reads each level's final DEF as well. It streams the file line by line,
because the top's DEF is about 270 MB. In the tile every net must stay on M1 to M6, special nets
and pins included. At the top only the special nets VDD and VSS may use M8 and M9. The keep-out
is the square of ``KEEP_OUT`` (50 um) at the southeast corner of the die area that the DEF
states, and no cell and no shape below M8 may reach into it.

A via is counted on every layer that it touches, its cut layer included. A V7 via joins M7 and
M8, so on a signal net it is a shape above M7, and in the keep-out it is a shape below M8. A V8
via is neither. The layers and size of each via come from the DEF's own via definitions or from
the technology LEF. Wires are taken with their width, cells with the size of their LEF macro and
the tile instances with the tile's abstract.

Each level prints one line with its counts and the highest layer that its signal and supply nets
use. The check fails on a shape out of place, an unplaced cell, a missing file, a DEF without
its COMPONENTS, PINS, NETS or SPECIALNETS section, a section that holds a different count than
its header states, and any line that it cannot parse. ``ROUTED_TILE_DEF``, ``ROUTED_TOP_DEF``
and ``ROUTED_TILE_LEF`` name other files, and ``make signoff`` runs it on both revisions.

On the routed DEFs of both revisions both levels pass. The top has no cell and no shape below M8
in the keep-out, and 176 shapes from M8 up (the M8 and M9 straps and their vias). A whole run
takes about 4 s for the tile and 20 s for the top.

IR budget
---------

The script reads the figure ``ir_drop_pct`` of the ``ir`` check from the sign-off command's
report.json for each level (build/signoff/tdu_tile and build/signoff/tdu after ``make
signoff``). It fails when the report, the check or the figure is missing, or when the figure is
over the budget. ``IR_TILE_REPORT`` and ``IR_TOP_REPORT`` name other reports.

Continuous integration
----------------------

``make ci`` runs parts of the sign-off command at every landing. Besides the lock, design,
bench and mutation checks, it runs the coverage check at both levels, each into its own folder
under build/signoff. After the layout steps, the early run judges each level on its placed DEF
(build/tdu_tile/placed.def and build/tdu/placed.def, which ``ci-top`` writes). The top's early
run read the synthesized netlist before, where no taps can be judged.

We ran the coverage checks alone with 4 cores. The top took 103 s and the tile 65 s, and both
passed 3 of 3 items. CI took about 16 minutes before these steps (966 s), so it now needs about
19 minutes. The top's early run on the placed DEF of layout L9 passed its five checks in
133 s, where it took 52 s on the netlist, so CI comes to about 20 minutes.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Seen
   * - scan shift
     - the tile's netlist with the scan enable of its first scan flop tied low
     - chain 0 fails because its pattern never arrives, and chain 1 passes
   * - scan shift
     - a netlist that does not exist
     - fails before the simulation
   * - flat timing
     - SS setup with a limit of 1,000 ps
     - fails at the worst path
   * - flat timing
     - FF hold without the tile's parasitics file
     - the layout tool stops at ``read_spef``, and the check fails
   * - SLVT share
     - a limit of 1%
     - both levels fail
   * - SLVT share
     - the tile's DEF cut off inside its components
     - fails, no end of the COMPONENTS section
   * - IR budget
     - the tile's report against a budget of 0%
     - fails
   * - IR budget
     - the tile's report without the figure
     - fails, no ``ir_drop_pct``
   * - ECO equivalence
     - the tile's ECO netlist with one ``AND2x2`` turned into ``OR2x2``
     - fails, not equivalent
   * - ECO equivalence
     - a netlist that does not exist
     - fails before the proof
   * - routed layers
     - the tile's DEF with one signal via from M5 to M6 turned into one from M6 to M7
     - fails, one shape above M6
   * - routed layers
     - the tile's DEF cut off inside its nets
     - fails, no ``END NETS``
   * - routed layers
     - a DEF that does not exist
     - fails before reading
   * - routed layers
     - the top's DEF with one signal wire moved to M8
     - fails, one signal shape above M7
   * - routed layers
     - the top's DEF with one cell placed in the middle of the keep-out
     - fails, one cell in the keep-out
   * - routed layers
     - the top's DEF with one supply via from M8 to M9 in the keep-out turned into one from M7
       to M8
     - fails, one shape below M8 in the keep-out
