Tile edge from the netlist
==========================

The first tile floorplan used the plan's edge of about 127 um. The floorplan check holds the
starting utilization (cells after the scan swap, taps and macros over the core) to 54%, and it
failed twice as the RTL settled:

.. list-table::
   :header-rows: 1

   * - Tile netlist
     - Cells
     - Utilization at the fixed edge
     - Check
   * - first full tile
     - 23,173
     - 58.9%
     - fail
   * - after a walker change
     - 27,540
     - 49.6% (at the edge resized for the previous netlist)
     - fail

The plan's edge assumed about 3,160 um2 of logic beside the 5,547.7 um2 of macros, and the tile's
logic measures about 4,440 um2. We made the floorplan size the tile from its own netlist on every
run: the square core that gives 54% utilization, plus a 0.54 um margin, rounded up to the 0.432 um
site and M5 track (flow/scripts/tile_size.tcl). At 24,601 cells that gives 137.376 um and 54.2%,
and the top's die follows from the tile's abstract.
