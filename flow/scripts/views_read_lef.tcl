read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_CELL_LEF) {
    read_lef $lef
}
read_lef $::env(CHECK_LEF)

set db [ord::get_db]
set master [$db findMaster $::env(CHECK_MACRO)]
if {$master eq "NULL"} {
    error "views: no macro $::env(CHECK_MACRO) in $::env(CHECK_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# ONE INSTANCE IN A SMALL DIE
set margin [expr {20 * $dbu}]
set def [open $::env(CHECK_DEF) w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN view_check ;"
puts $def "UNITS DISTANCE MICRONS $dbu ;"
puts $def "DIEAREA ( 0 0 ) ( [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] ) ;"
puts $def "COMPONENTS 1 ;\n- u_view $::env(CHECK_MACRO) + PLACED ( $margin $margin ) N ;\nEND COMPONENTS"
puts $def "END DESIGN"
close $def
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set inst [$block findInst u_view]
set box [$inst getBBox]
set die [$block getDieArea]
if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "views: u_view lies outside the die"
}
puts [format "views: %s %.3f x %.3f um, class %s, placed at (%.3f, %.3f)" $::env(CHECK_MACRO) \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [$master getType] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]

# PINS
set signal_layers {}
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            dict incr layers [[$geometry getTechLayer] getName]
            incr shapes
        }
    }
    if {$shapes == 0} {
        error "views: pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getName] [list [$mterm getSigType] $layers]
    } else {
        lappend signals [$mterm getName]
        foreach layer [dict keys $layers] {
            dict incr signal_layers $layer
        }
    }
}
puts "views: [llength $signals] signal pins, by layer: $signal_layers"
foreach net {VDD VSS} type {POWER GROUND} {
    if {![dict exists $supplies $net]} {
        error "views: no supply pin $net"
    }
    lassign [dict get $supplies $net] found layers
    if {$found ne $type} {
        error "views: $net is $found, not $type"
    }
    puts "views: $net $found shapes by layer: $layers"
    foreach layer $::env(CHECK_SUPPLY_LAYERS) {
        if {![dict exists $layers $layer]} {
            error "views: $net has no shape on $layer"
        }
    }
}
set pins [open $::env(CHECK_PINS) w]
puts $pins [join [lsort $signals] \n]
close $pins

# OBSTRUCTIONS
set obstructions {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
        dict incr obstructions [$layer getName]
    }
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
        error "views: an obstruction on [$layer getName] leaves the macro"
    }
}
if {![dict size $obstructions]} {
    error "views: no obstruction"
}
puts "views: obstructions by layer: $obstructions"

# KEEP-OUT
# No obstruction and no pin of the block below M8 may reach into the chip's
# keep-out at the southeast corner.
if {[info exists ::env(CHECK_KEEP_OUT)] && $::env(CHECK_KEEP_OUT) ne ""} {
    set keep_out [expr {round($::env(CHECK_KEEP_OUT) * $dbu)}]
    set keep_x0 [expr {$width - $keep_out}]
    set shapes {}
    foreach box [$master getObstructions] {
        lappend shapes [list obstruction $box]
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list "pin [$mterm getName]" $box]
            }
        }
    }
    set inside 0
    foreach shape $shapes {
        lassign $shape kind box
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $::env(CHECK_OPEN_LAYERS)} continue
        if {[$box xMax] > $keep_x0 && [$box yMin] < $keep_out} {
            if {$inside < 5} {
                puts [format "views: %s on %s reaches the keep-out (%.3f %.3f %.3f %.3f)" $kind [$layer getName] \
                    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            }
            incr inside
        }
    }
    if {$inside} {
        error "views: $inside shapes below M8 in the keep-out"
    }
    puts "views: keep-out $::env(CHECK_KEEP_OUT) x $::env(CHECK_KEEP_OUT) um open on $::env(CHECK_OPEN_LAYERS)"
}
