Faults of the first sign-off and the second full runs
======================================================

The first full runs (S1, S2) left faults in equivalence, routing, scan enable slew, DRC,
structure and crossings. We traced each one, fixed it in the flow or the constraints, laid both
levels out again and signed them off again: the tile in runs S3, S4 and S7, the top in S5
(stopped during its DRC, see below), S6 and, for the checks that the testbench's last fix
touched, S8. The tile passes (S7). The top's full run S6 passed 23 checks.

Causes and fixes
----------------

* Equivalence at the top. Three tile inputs (``u_tile5/lrsp_data[17]``, ``u_tile0/lrsp_data[10]``
  and, in run S2, ``u_tile5/lrsp_data[4]``) were driven from the fill engine's data after layout.
  Each is the functional load of the flop that ends a top scan chain. Port buffering put that
  flop's functional loads behind the scan output's buffer, and the chain reorder after the clock
  tree then moved the buffer's input to the new last flop of the chain. The odb history showed
  the change between ``3_5_place_dp`` and ``4_1_cts``. The reorder now walks back from the scan
  output only through buffers that serve the output alone (commit 6adf4cf). equiv, rtl,
  structure and crossings pass since (run top-eq2).
* Register file supply bars in the tile. The router reads a copy of the register file's abstract
  whose M4 bars start 0.12 um in, and two wire ends outside the macro's edge came within 0.059 um
  of the real bars (0.072 um wanted at a zero run length). M4 obstructions now hold the bar
  tracks and the tracks touching them clear from 0.024 um outside the edge, except where a pin
  stands (186 obstructions). The router finished with no violation, and routing passes (S3).
* Scan enable slew. The functional constraints hold ``scan_en`` constant, so repair had left its
  trees alone (0.39 ns in the tile, 0.35 ns at the top, against 0.32). The layout now times scan
  enable against its port budget at both levels. At the top that first timed it into the
  register port's ``cfg_clk`` flops too, which read -250.8 ps and pulled repair off course
  (run L3); that branch is now a false path in the layout, and repair still holds its slew.
  electrical passes at both levels (S3, top-eq2, S5).
* V6 spacing at the top. The top grid's stack from the M2 rails to the M7 straps used the
  default cut pitch. It now takes the same cut pitch as the tiles' V6 arrays.
* Structure and crossings at the top. The constant outputs (fill address bits 4:0, burst fields,
  ``fill_arid[3]``, ``res_tkeep[7:0]``) and unread inputs (``cfg_wdata[15:10]``,
  ``fill_rid[3]``) are listed with their reasons. The register port's request, acknowledge and
  configuration-missing flag are listed as synchronisers, and the words they hold as qualified.
* Mutation runs. The mutation flow's front end turned two variable-start part-select writes into
  selects with a negative start, which its simulator shifts the wrong way, so every run failed
  with no mutant on. The two writes now go to constant positions (commit 6adf4cf, logic
  unchanged). The check then ran: the tile caught 23 of 30 drawn mutants, the top 24 of 30.
  New bench checks for the tile's survivors (a walk-time bound, the walker case's far-branch ring
  and 16 KB boundary, eight walkers on two coverage slices) bring the tile to 26 of 30, 86.7%
  (run tile-mut2, commit 84d9780); three of the four left change no output, and the fourth is
  an LRU tie that the specification leaves open (testbench notes).
* Port paths at the top. Run S5 missed setup by 4.6 ps on four ``fill_rdata`` inputs, whose
  paths carry six hold buffers. The layout's own extraction had read +5.2 ps. Repair after
  routing now aims 20 ps above zero at the top (run L5: +23.7 ps in the layout).
* Gate-level runs of the routed top. Every run failed in S5 and S6, while equivalence passed.
  The trace source and the register-port driver changed the inputs within the clock edge's own
  time step, from tasks. In the routed netlist every flop is a scan flop, and the simulator then
  kept the reset gate in front of ``in_valid`` and ``req_q`` as a net worked out before the
  bench's write, so those flops took ``trc_valid`` and ``cfg_req`` a cycle late while the data
  bits went straight in. A copy of both netlists dumped flop by flop showed the first difference
  at core cycle 139. The bench now changes its inputs 0.1 ns after the edge; the layout is
  unchanged.
* Flat timing. The layout now times scan enable, and the flow-written top constraints that the
  flat run reads carried no case analysis on it, so the flat run read -524.8 ps into a tile's
  SE pins. It now adds the functional mode's case analysis.
* Floorplan check. It followed a chain through buffers and inverters, but not through the
  clock-class inverter that repair put on the reset tree behind ``rst_n``, so it counted 1,694
  tile scan flops off the chains. It now follows those too, and both tile chains read 3,755
  flops.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Result
   * - L2
     - 6adf4cf
     - tdu_tile
     - routed, slow setup +13.6 ps, fast hold +12.5 ps, 33,945 cells, 57.6%, no router violation
   * - L3
     - 6adf4cf
     - tdu
     - routed, slow setup -250.8 ps (scan enable timed into ``cfg_clk`` flops)
   * - L4
     - e15f110
     - tdu
     - routed, slow setup +5.2 ps, fast hold +13.1 ps, 93,964 cells
   * - S3
     - e15f110
     - tdu_tile
     - full sign-off: setup +19.9 ps, hold +12.1 ps, 24 pass; mutants 76.7%, record not yet written
   * - S4
     - ec57fdd
     - tdu_tile
     - full sign-off with ``--record`` in ``make signoff``: the same figures, 26 pass; mutants open
   * - S5
     - ec57fdd
     - tdu
     - full sign-off in ``make signoff``, stopped during DRC once slack had failed: setup -4.6 ps
       (four ports), gatesim, power and ir fail on the routed netlist, mutants 80%
   * - L5
     - 15eef95
     - tdu
     - routed, slow setup +23.7 ps, fast hold +13.1 ps, 94,610 cells, 68.5%
   * - S6
     - 15eef95
     - tdu
     - full sign-off with ``--record``: setup +3.1 ps at SS, hold +12.6 ps at FF, 23 pass (DRC,
       LVS, routing, slack, electrical, equiv, rtl, crossings among them); gatesim, power and ir
       fail on the testbench race, mutants 80% on the bench before its new checks, levels open
   * - S7
     - 6839249
     - tdu_tile
     - full sign-off with ``--record``: **SIGNOFF PASS**, 27 checks, setup +19.9 ps, hold
       +12.1 ps, mutants 26 of 30
   * - S8
     - 99bdb7a
     - tdu
     - bench, coverage, mutants, gatesim, power, ir, levels and record on the S6 layout with the
       corrected testbench: bench, coverage, mutants (29 of 30), gatesim (24 runs), power
       (273.5 mW) and levels pass; ir fails at 51.5% of drop, with the grid fed only at its M8
       edge pins

Lines from the reports::

    S6 PASS  slack        36 of 36 items passed
    S6 PASS  drc          the deck ran on 507 of the die's 2535 windows (V6 markers gone)
    S6 figures: setup_slack_ns=0.003147 hold_slack_ns=0.012623 cell_area_um2=13823
    S7 SIGNOFF PASS tdu_tile: 27 passed

Own checks on layouts L2 and L5 (``make signoff`` steps, commit 99bdb7a): scan shift passes on
every chain of both levels, flat timing reads SS setup +13.6 ps and FF hold +12.5 ps, the SLVT
share is 7.6% in the tile and 13.6% at the top (limit 32%), the tile's IR drop is 0.401% (budget
1.0%), and the floorplan checks pass. The sign-off command read the top's setup 20 ps worse than
the layout's extraction (+3.1 ps against +23.7 ps), so the top's margin is thin.

The top's drop analysis had no supplies but the top's 30 M8 edge pins, so it read 51.5% of drop
on VDD at the tiles (run S8). The configuration now names the M9 bumps on their 50 um grid, which
the layout writes. With them (run S9, ``--only grid,ir``) the grid check passes and VSS drops
2.72% at ``u_tile0`` against the 2% limit, while VDD was not analysed: the bump list places a VDD
bump at (8.2, 367.0) um, where no VDD strap lies on M9. Both are open: the bump list must follow
the straps, and the grid over the tiles needs more strength or more bumps.

Not done: the ECO rounds toward 968.75 MHz have not started, and the top is not signed off.
