First full sign-off of both levels
==================================

Both levels were taken from RTL to GDS with ``make -f flow/Makefile tile-final`` and ``top-final``
at commit bffdf78 (run L1: tile in 1.5 minutes, top in 5.6), and the sign-off command ran in full on
each, one at a time (run S1, tile, 17 minutes; run S2, top, 96 minutes, 8 jobs each).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Cells
     - Setup (ps, SS)
     - Hold (ps, FF)
     - Passed
     - Failed
   * - S1
     - tdu_tile
     - 33,691
     - +31.0
     - +9.7
     - 20
     - bench, coverage, mutants, gatesim, structure, routing, electrical, record
   * - S2
     - tdu
     - 89,767 own
     - +25.6
     - +10.5
     - 16
     - bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, power, ir, drc,
       electrical, levels, record

Lines from the reports::

    S1 FAIL  electrical  slew/func/SS: 10 pins over; worst rebuffer5147/A 0.3925 ns (at most 0.32)
    S1 FAIL  routing     rules/Metal_Spacing/M4: VDD and net4251 at 97.404 82.944 um
    S2 FAIL  equiv       1 of 4440 macro inputs differ from the synthesised netlist: u_tile5/lrsp_data[4]
    S2 FAIL  drc         rule/V6.S.1-2-3: 82212 of 'Min. spacing between V6 : 45nm'
    S2 FAIL  electrical  slew/func/SS: 374 pins over; worst .../SE 0.3522 ns (at most 0.32)

The bench, coverage and gatesim failures of S1 came from the reset_core run, whose bench expected
no loss at the end of the trace. The testbench was corrected in commit 5791ed2, after which its
runs pass. The tile's slew misses are on the scan enable tree, which the functional constraints
hold constant, so repair had left it alone. The layout now times scan enable against its port
budget (commit 679e231); the tile was laid out again with it (slow setup +12.3 ps, fast hold
+10.4 ps in the flow's final report) but was not signed off again. The top's faults in equiv,
rtl, gatesim, power and ir all point at one tile input after layout and are not traced yet.
Every open check is listed in signoff/pending.
