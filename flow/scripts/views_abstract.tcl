read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer [[ord::get_db_tech] findLayer $::env(VIEW_SUPPLY_LAYER)]

# SUPPLY PINS
# The chip's bumps land on the top layer's straps, but the supply terminals
# hold only the grid's edge stubs. Each strap on that layer becomes a pin
# shape of its rail, in this session only.
foreach net {VDD VSS} {
    set bterm [lindex [[$block findNet $net] getBTerms] 0]
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $top_layer} continue
            odb::dbBox_create $bpin $top_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            incr straps
        }
    }
    if {$straps == 0} {
        error "views: no $net strap on $::env(VIEW_SUPPLY_LAYER)"
    }
    $bpin setPlacementStatus FIRM
    puts "views: $net pins on $straps $::env(VIEW_SUPPLY_LAYER) straps"
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT).tmp

# OBSTRUCTIONS
# Some M7 supply straps end 27 nm past the die's north edge, and the
# obstruction would follow them out of the macro's size. It is cut back to the
# die, so that abutting blocks do not overlap.
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set in [open $::env(VIEW_OUT).tmp]
set out [open $::env(VIEW_OUT) w]
set obstruction 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set obstruction 1
    }
    if {$obstruction && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        set x1 [expr {min($x1, $width)}]
        set y1 [expr {min($y1, $height)}]
        set line "$head$x0 $y0 [format %g $x1] [format %g $y1]$tail"
    }
    puts $out $line
}
close $in
close $out
file delete $::env(VIEW_OUT).tmp
puts "views: $::env(VIEW_OUT)"
