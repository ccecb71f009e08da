silverweed-tdu sign-off checks
==============================

Both levels of the decoder, the tile ``tdu_tile`` and the top ``tdu`` with its eight tile
instances, are judged by the sign-off command, configured in signoff/. A few targets lie outside
what it measures, and we check them with short scripts of our own. Each reads the routed results
in build/<level>/final, and each has been seen to fail on a bad input.

Running them
------------

``make signoff`` rebuilds both levels to GDS (``tile-final``, then ``top-final``), runs the
sign-off command on the tile and then on the top with 8 threads, and then runs the floorplan
check and the four scripts below. It then makes the ECO revision's round on each level
(``tile-eco``, ``top-eco``), runs the sign-off command on both ECO configurations, proves each ECO
netlist equal to its frozen netlist (``eco-equiv``) and runs the scan shift, flat timing, SLVT
share and IR budget scripts again on the ECO results, whose logs go to build/own-eco. Last come
the bad inputs. Every step runs even when one before it fails. The run ends
with a table of the steps and their verdicts and a line ``N passed, N failed``, and it exits
non-zero when any step failed. The logs go to build/own. Setting ``SIGNOFF_STEPS`` to a list of
step names runs only those steps, which is useful between layouts.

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

``make own-checks`` runs the four. ``make bad-inputs`` runs each of them on a bad input and
passes only when every one of them fails there. The floorplan targets (utilization, keep-out,
pin sides, macro orientation, chains and routing layers) are checked by flow/check_floorplan.py
in ``tile-check`` and ``top-check`` of the layout make file, which ``make signoff`` calls.

A check that cannot run fails: a missing or unreadable file, a netlist statement that the parser
does not know, a chain that cannot be traced, a report without the figure, or a tool that stops.

Scan shift
----------

The chains are traced in the routed netlist itself (flow/scan_chains.py). From each
``scan_in`` pin the trace follows buffers and inverters to exactly one scan input, then the scan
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

IR budget
---------

The script reads the figure ``ir_drop_pct`` of the ``ir`` check from the sign-off command's
report.json for each level (build/signoff/tdu_tile and build/signoff/tdu after ``make
signoff``). It fails when the report, the check or the figure is missing, or when the figure is
over the budget. ``IR_TILE_REPORT`` and ``IR_TOP_REPORT`` name other reports.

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
