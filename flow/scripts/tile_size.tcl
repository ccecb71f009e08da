source [file join [file dirname [info script]] scan_swap.tcl]

# The floorplan step repairs timing without the list of cells not to use.
set_dont_use $::env(DONT_USE_CELLS)

# TILE EDGE
# The tile's outline is part of what chip integration receives, so its edge is
# fixed at the size that the frozen netlist gave for 54% utilization at the
# start: cells after the scan swap and the SRAMs over the core, the edge
# rounded up to 0.432 um (site and M5 track) so that the top can place the tile
# on its own tracks. A netlist that no longer fits at 55% stops the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set edge $::env(TILE_EDGE)
set margin 0.54
set core [expr {$edge - 2 * $margin}]
set utilization [expr {$area / ($core * $core)}]
if {$utilization > 0.55} {
    error [format "tile size: %.0f um2 of cells and SRAMs fill %.1f%% of the %.3f um tile" $area [expr {100 * $utilization}] $edge]
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $edge $edge]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$edge - $margin}] [expr {$edge - $margin}]]
puts [format "tile size: %.0f um2 of cells and SRAMs, edge %.3f um, %.2f%% at the start" $area $edge [expr {100 * $utilization}]]
