source [file join [file dirname [info script]] scan_swap.tcl]

# The floorplan step repairs timing without the list of cells not to use.
set_dont_use $::env(DONT_USE_CELLS)

# TILE EDGE
# The tile is square and sized for 54% utilization at the start: cells after
# the scan swap and the SRAMs over the core, with the taps adding a few tenths
# of a point. The edge is rounded up to 0.432 um (site and M5 track), so that
# the top can place the tile on its own tracks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set utilization 0.54
set margin 0.54
set grid 0.432
set core [expr {sqrt($area / $utilization)}]
set edge [expr {ceil(($core + 2 * $margin) / $grid) * $grid}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $edge $edge]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$edge - $margin}] [expr {$edge - $margin}]]
puts [format "tile size: %.0f um2 of cells and SRAMs, edge %.3f um" $area $edge]
