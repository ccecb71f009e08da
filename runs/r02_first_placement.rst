First placement of both levels
==============================

Both levels were placed at SS with scan flops, clock gates, 5% OCV and 32 ps of setup
uncertainty in, on the floorplan of the specification (tile 137.376 um, die 638.496 x 359.1 um).
The target for this stage is a WNS no worse than -53 ps (5% of the period).

.. list-table::
   :header-rows: 1

   * - Level
     - WNS
     - TNS
     - Worst path
   * - tdu_tile
     - +48.7 ps
     - 0
     - ``lrsp_data_q[29]`` to ``u_walker.g_slot[1].u_slot.first_target[13]``
   * - tdu
     - -49.2 ps
     - -138.3 ps
     - ``core_rst_n`` through ``u_core_reset_sync`` to the ``core_rst_n`` pins of u_tile4, u_tile0,
       u_tile1 and u_tile5

The top's four worst paths (-49.2, -47.9, -26.7 and -3.6 ps) all ran from the raw reset pin
around the reset synchronizer. Synthesis had built the test-mode bypass as one complex gate with a
consensus term (raw reset and second stage), so holding ``test_mode`` at 0 did not cut the raw
reset, and a functional-mode path ran from the pin straight to the tiles. The bypass is now a
library AND gate of ``test_mode`` and the raw reset (commit 8d6cdeb), which case analysis turns
constant. The next path, ``u_regport.u_core.fetch_q[4]`` to ``fetch_max[1]`` at -6.4 ps, had 22
logic levels in the maximum over eight tiles, and became a two-cycle tree of maxima (12 levels,
commit 9254b97).

A trial clock tree on an earlier top netlist (placement parasitics, so an estimate) gave -68.8 ps
setup, -4,079 ps TNS and +9.5 ps hold. Beside the reset paths, two inputs reached logic before
their first flop, against the rule that every port is registered at its unit's edge:

* ``fill_rvalid`` drove the fill engine's R clock gate: -119 ps. Every R pin now lands in a plain
  flop first (commit bc1aa5a).
* ``res_tready`` drove the merge unit's output and skid clock gates: -66 ps. It now reaches only the
  hold select of the output flops and the valid and skid flags, which the AXI4-Stream handshake
  needs in its own cycle (commit f1f712c).

The top's tree also needs the tile's views from after its own tree: with the placed views each
tile clock pin carried the whole clock net's load, and the slew reached 634 ps.

Not checked in these runs: hold at FF after the tree, routing and extracted parasitics.
