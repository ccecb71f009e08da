proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Nets of the tree below NET that clock registers, reached through buffers
# and inverters, each with its driver and whether it is inverted.
proc clock_leaves {net} {
    set leaves {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inverted
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKBUF|HB)} $master]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue [list $next $inverted]
                }
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {!$inverted}]]
                }
            } elseif {[string match SDF* $master]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves [list $net $inverted]
        }
    }
    return $leaves
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside the register leaf of its clock
# whose driver is nearest, fed from that leaf's input net and of the same
# cell, so it is clocked with the registers around it. An SRAM clock pin
# loads 25 fF: hung on the leaf itself, it took the leaf's registers to
# 160 ps of clock slew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_buffers {}
foreach entry $::sram_clock_pins {
    lassign $entry iterm net_name
    set root [$block findNet $net_name]
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set best {}
    set best_distance {}
    foreach leaf [clock_leaves $root] {
        lassign $leaf net inverted
        if {$inverted} continue
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq {}} continue
        lassign [centre [$driver getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        error "post cts: no register leaf of $net_name for [[$iterm getInst] getName]"
    }

    # One buffer for each SRAM, shared by its clock pins.
    set sram [[$iterm getInst] getName]
    if {![dict exists $sram_buffers $sram]} {
        set name "clkbuf_sram_[dict size $sram_buffers]"
        set buffer [odb::dbInst_create $block [$best getMaster] $name]
        $buffer setLocation {*}[$best getLocation]
        $buffer setPlacementStatus PLACED
        set input {}
        foreach candidate [$best getITerms] {
            if {[$candidate isInputSignal]} {
                set input [$candidate getNet]
            }
        }
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        foreach candidate [$buffer getITerms] {
            if {[$candidate isInputSignal]} {
                $candidate connect $input
            } elseif {[$candidate isOutputSignal]} {
                $candidate connect $output
            }
        }
        dict set sram_buffers $sram $output
        puts [format "post cts: %s for %s, beside %s (%.1f um)" $name $sram [$best getName] [expr {$best_distance / double($dbu)}]]
    }
    $iterm connect [dict get $sram_buffers $sram]
}
global_connect
detailed_placement

source [file join [file dirname [info script]] scan_reorder.tcl]

# REPAIR
# Port budgets count from the mean arrival at the registers, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
