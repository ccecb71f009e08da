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

# KEEP-OUT
# The abstract obstructs each occupied layer over the whole block. The chip
# places and wires its process monitor in the keep-out below M8, so the
# obstructions of those layers leave its corner open.
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set keep_out $::env(VIEW_KEEP_OUT)
set keep_x0 [expr {$width - $keep_out}]
set open_layers $::env(VIEW_OPEN_LAYERS)
set in [open $::env(VIEW_OUT).tmp]
set out [open $::env(VIEW_OUT) w]
set obstruction 0
set layer {}
set split 0
while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set obstruction 1
    }
    if {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        puts $out $line
        continue
    }
    if {$obstruction && $layer in $open_layers
            && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]
            && $x1 > $keep_x0 && $y0 < $keep_out} {
        set pieces {}
        if {$x0 < $keep_x0} {
            lappend pieces [list $x0 $y0 $keep_x0 $y1]
        }
        if {$y1 > $keep_out} {
            lappend pieces [list [expr {max($x0, $keep_x0)}] $keep_out $x1 $y1]
        }
        foreach piece $pieces {
            puts $out "$head[join [lmap value $piece {format %g $value}] { }]$tail"
        }
        incr split
        continue
    }
    puts $out $line
}
close $in
close $out
file delete $::env(VIEW_OUT).tmp
if {$split == 0} {
    error "views: no obstruction below M8 reached the keep-out"
}
puts "views: $split obstructions opened over the $keep_out um keep-out on $open_layers"
puts "views: $::env(VIEW_OUT)"
