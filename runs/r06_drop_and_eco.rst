The top's drop, the fill port's inputs and the first ECO round
===============================================================

The top was the one level not signed off: its static drop at the tiles read 2.72% on VSS
against its 2% share (run S9). We rebuilt the top grid's M8 and M9 mesh and the bump list, which
brought the drop to 1.35%. The same run read the fill port's inputs 12.9 ps short, where the
layout had read +18.0 ps, and the layout now times them inside their budget. The ECO revision
at 968.75 MHz started with one round on each level.

Drop at the top
---------------

Run S9 gave the drop with the M9 bumps as supplies:

.. code-block:: text

   drop/VDD  error  power.sources: ['M9', 8.2, 367.0] lies on no wire of VDD
   drop/VSS  fail   2.7233 % (at most 2), 19.1 mV at u_tile0 (69.768, 70.86)

The analysis takes each tile's whole current (33.1 mW, 47 mA) at its supply pins. From there it
climbs the top's M7 straps to an M8 and M9 mesh of 1.6 um straps at a 25 um pitch, and runs
along the M9 straps to bumps 50 um apart. M9 is 0.4 ohm a square, so a strap of 1.6 um is
0.25 ohm/um: the strap at x = 80 um carried 1.5 mA over the 20 um between u_tile0 and its
bump, about 7.5 mV of the 19.1 mV. The bump generator took every other M9 strap of a rail and
did not check that a point lay on a wire, so one VDD point fell beyond a strap's end.

* The M8 and M9 straps are now 1.8 um at a 6.25 um pitch, a third of each layer a rail, below
  1.805 um where the two-cut rule starts (the deck's limit is 2 um).
* Bumps stand on a fixed 50 um grid per rail, VSS offset by half a pitch. Each is given as points
  4 um apart on every strap of its rail under its 16 um pad, and the generator stops if a pad
  has no strap of its rail.

Run S11 on layout L6 (same grid as L7):

.. code-block:: text

   PASS  grid    7 of 7 items passed, 2318 s
   drop/VDD pass 0.96886 % (at most 2), 6.78 mV at u_tile0 (69.768, 71.244)
   drop/VSS pass 1.3469 % (at most 2), 9.43 mV at u_tile0 (69.768, 70.86)

The cost is the check's time: the mesh's via arrays hold about 4.4 million cuts, and the grid
check took 39 minutes where it took 6. A layout with at most 4 x 4 cuts at each crossing (L8)
came out of the flow with different placement and routing and read -0.0 ps of setup, against
+19.1 ps for L7, so we kept the full arrays.

Fill port inputs
----------------

Run S11 also timed the same layout:

.. code-block:: text

   fail setup/func/SS: -0.012884 ns (at least 0), fill_rdata[116] to u_fill_engine.r_data[116]$_DFF_P_/D;
        8 of 38245 endpoints miss, by 0.03513 ns in all

The layout's own report had read +18.0 ps. The fill pins stand on the north edge, a tile's
height (about 140 um of M7) from the spine where their first buffer can stand. Sign-off read the
outside driver (``BUFx4``) into that wire as 76 ps (run S6); the layout's timer read the same
stage as 25 ps, because it takes the wire's resistance as shielding most of its capacitance.
The layout now adds ``LAYOUT_INPUT_MARGIN`` (25 ps) to those inputs' budget; sign-off reads the
constraints without it. Layout L7: setup +19.1 ps, hold +13.2 ps, 91,342 cells. Its full run
S12 passed every check:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3012 s
   PASS  ir           2 of 2 items passed, 5525 s
   figures: ... power_mw=273.11 period_ns=1.0667 setup_slack_ns=0.016778 hold_slack_ns=0.01273 ...
   SIGNOFF PASS tdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path at SS is still a fill input (``fill_rdata[66]``), now at +16.8 ps. The
output path from tile 7's scan output to ``scan_out[14]``, which the layout reads as its worst
at the ECO period, reads +64.7 ps here: for output ports the layout's timer is the more
pessimistic one.

ECO round 1
-----------

The round repairs setup on the routed database under the 1,032.3 ps constraints, with sizing,
threshold swaps, buffers and pin swaps only (specification, ECO revision).

* Tile: the frozen tile read -20.8 ps (TNS -211.7 ps, 62 ends) at the new period. The round
  resized 51 cells (43 threshold swaps) and swapped pins on 6, and the layout read +6.0 ps.
  Run S10: SIGNOFF PASS, setup +13.9 ps, hold +12.1 ps, frozen table unchanged in ports,
  logic, clock tree, pins and outline, 52 cells changed (0.15%). The first try padded 284 hold
  ends that met their margin with 136 buffers; hold repair now takes only the ends that miss.
* Top: the first try on layout L6 added 664 buffers for the router's own slew rounds and 830 for
  setup and resized 1,547 cells, over the 3% that the round may change, and still missed by
  0.5 ps. The limit rounds are now left out, since the period moves neither slew nor
  capacitance and sign-off passes both. On L7 the round read -9.3 ps before (TNS -26.3 ps) and
  -1.4 ps after, at ``scan_out[14]``, whose path runs from tile 7's scan output across the die
  to the south edge; it resized 12 cells and added 20 buffers. Sign-off reads that path far
  better, and run S14 passed every check:

  .. code-block:: text

     PASS  frozen       6 of 6 items passed, 464 s
     PASS  slack        36 of 36 items passed, 3210 s
     figures: ... power_mw=278.86 period_ns=1.0323 setup_slack_ns=0.004733 hold_slack_ns=0.012731 ... eco_changed_pct=0.083186
     SIGNOFF PASS tdu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

  The frozen check counts 20 cells added, 35 resized and 21 moved, 76 of 91,362 (0.08%). The
  ECO netlists of both levels are proved equal to the frozen ones, register by register. Flat
  timing on the ECO results reads +0.8 ps of setup (at ``scan_out[14]``) and +12.5 ps of hold;
  the thin flat setup margin is on the output whose path the layout's timer reads worst.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Result
   * - L6
     - 4ce8868 (grid only)
     - tdu
     - routed with the dense mesh, setup +18.0 ps, hold +13.0 ps, 94,028 cells
   * - S11
     - 4ce8868 (grid only)
     - tdu
     - grid, ir, slack and electrical on L6: drop 1.35% VSS, 0.97% VDD; setup -12.9 ps
   * - L7
     - 4ce8868
     - tdu
     - routed, setup +19.1 ps, hold +13.2 ps, 91,342 cells, 68.3%
   * - L8
     - not committed
     - tdu
     - at most 4 x 4 cuts a crossing: setup -0.0 ps, 97,097 cells; dropped
   * - S12
     - 4ce8868
     - tdu
     - full sign-off of L7: SIGNOFF PASS, setup +16.8 ps, hold +12.7 ps, drop 1.35%
   * - E1
     - 22715a0
     - tdu_tile
     - ECO round 1: -20.8 ps to +6.0 ps, 52 cells changed
   * - S10
     - 22715a0
     - tdu_tile
     - ECO sign-off: SIGNOFF PASS, setup +13.9 ps, hold +12.1 ps
   * - E2
     - 22f2726
     - tdu
     - ECO round 1 on L7: -9.3 ps to -1.4 ps, 32 cells changed
   * - S13
     - 22f2726
     - tdu
     - ECO slack and electrical on E2: setup +4.7 ps, hold +12.7 ps
   * - S14
     - 22f2726
     - tdu
     - ECO full sign-off: SIGNOFF PASS, 76 cells changed (0.08%), drop 1.38%
