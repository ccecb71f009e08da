source [file join [file dirname [info script]] scan_swap.tcl]

# The floorplan step repairs timing without the list of cells not to use.
set_dont_use $::env(DONT_USE_CELLS)

# DIE
# Four tiles of edge T and three channels c in a row, the east strip K beside
# them, and two tile rows around the spine S with a pin margin m at the north
# and south edges: (4T + 3c + K) x (2T + S + 2m), the height in whole rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge {}
foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster tdu_tile]
    if {$master ne "NULL"} {
        set edge [expr {[$master getWidth] / double($dbu)}]
    }
}
set row 0.27
set width [expr {4 * $edge + 3 * $::env(TILE_CHANNEL) + $::env(STRIP_WIDTH)}]
set height [expr {ceil((2 * $edge + $::env(SPINE_HEIGHT) + 2 * $::env(PIN_MARGIN)) / $row) * $row}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "top size: tile edge %.3f um, die %.3f x %.3f um" $edge $width $height]
