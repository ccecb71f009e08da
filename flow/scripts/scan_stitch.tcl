set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band 5.0

# The clock port that reaches a clock pin, through buffers, inverters and clock gates.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        if {$next eq {} || $next eq "NULL"} {
            return {}
        }
        set net $next
    }
    return {}
}

proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Flops ordered as a U along the longer side of their box: out along one half,
# back along the other, in bands that alternate their direction, so the chain
# starts and ends at the end nearest the scan pins.
proc u_order {flops start_x start_y band} {
    set points {}
    foreach inst $flops {
        lappend points [concat [list $inst] [centre $inst]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set long 1
    set short 2
    if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
        set long 2
        set short 1
    }
    set start [expr {$long == 1 ? $start_x : $start_y}]
    set low [tcl::mathfunc::min {*}[lmap point $points {lindex $point $long}]]
    set high [tcl::mathfunc::max {*}[lmap point $points {lindex $point $long}]]
    set forward [expr {abs($start - $low) <= abs($start - $high)}]
    set sorted [lsort -real -index $short $points]
    set half [expr {[llength $sorted] / 2}]
    set order {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction [list $forward [expr {!$forward}]] {
        set bands {}
        foreach point $part {
            set key [expr {int(floor(([lindex $point $long] - $low) / $band))}]
            dict lappend bands $key $point
        }
        set keys [lsort -integer [dict keys $bands]]
        if {!$direction} {
            set keys [lreverse $keys]
        }
        set up 1
        foreach key $keys {
            set members [lsort -real -index $short [dict get $bands $key]]
            if {!$up} {
                set members [lreverse $members]
            }
            foreach point $members {
                lappend order [lindex $point 0]
            }
            set up [expr {!$up}]
        }
    }
    return $order
}

# SCAN FLOPS BY CLOCK
set by_clock {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq {}} {
        error "scan stitch: no clock port reaches [$inst getName]"
    }
    dict lappend by_clock $root $inst
}

# CHAINS
# SCAN_CHAINS lists clock:index pairs; chains of one clock share its flops
# in equal runs along the longer side of their box.
set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock index
    dict lappend chains $clock $index
}
dict for {clock flops} $by_clock {
    if {![dict exists $chains $clock]} {
        error "scan stitch: [llength $flops] flops on $clock, which has no chain"
    }
}

set first_stage_pattern {*stage1*}
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
    set first_stage_pattern $::env(SCAN_SYNC_FIRST)
}

dict for {clock indexes} $chains {
    if {![dict exists $by_clock $clock]} {
        error "scan stitch: no scan flops on $clock"
    }
    set flops [dict get $by_clock $clock]
    set points [lmap inst $flops {concat [list $inst] [centre $inst]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set count [llength $indexes]
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [lindex $indexes $chain]
        set from [expr {$chain * [llength $sorted] / $count}]
        set to [expr {($chain + 1) * [llength $sorted] / $count - 1}]
        set members [lmap point [lrange $sorted $from $to] {lindex $point 0}]

        set in_port [$block findBTerm "scan_in\[$index\]"]
        set out_port [$block findBTerm "scan_out\[$index\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            error "scan stitch: chain $index has no scan_in or scan_out port"
        }
        # Pins are placed after this step, so the chains start from where the
        # scan pins will go: under the tile named by SCAN_START_TILE on the south
        # edge, else at the middle of the north edge.
        if {[info exists ::env(SCAN_START_TILE)]} {
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] eq "tdu_tile" && [regexp {(\d+)} [$inst getName] -> number] && $number == $::env(SCAN_START_TILE)} {
                    set box [$inst getBBox]
                    set start_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                    set start_y [expr {[[$block getDieArea] yMin] / double($dbu)}]
                }
            }
        } else {
            set die [$block getDieArea]
            set start_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
            set start_y [expr {[$die yMax] / double($dbu)}]
        }
        set order [u_order $members $start_x $start_y $band]

        # A synchronizer's first stage must not drive the scan output, so it
        # trades places with the flop before it.
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [string match $first_stage_pattern [[lindex $order $last] getName]]} {
            set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
            incr last -1
        }
        if {[string match $first_stage_pattern [[lindex $order end] getName]]} {
            error "scan stitch: chain $index would end on a synchronizer's first stage"
        }

        set previous [port_net "scan_in\[$index\]"]
        foreach inst $order {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [output_net $inst QN]
        }

        # The RTL ties the scan output low; that tie goes once nothing else uses it.
        set old [$out_port getNet]
        if {$old ne "NULL"} {
            $out_port disconnect
            if {[llength [$old getBTerms]] == 0} {
                set loads 0
                set ties {}
                foreach iterm [$old getITerms] {
                    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                        lappend ties [$iterm getInst]
                    } else {
                        incr loads
                    }
                }
                if {$loads == 0} {
                    foreach tie $ties {
                        odb::dbInst_destroy $tie
                    }
                    odb::dbNet_destroy $old
                }
            }
        }
        $out_port connect $previous
        puts "scan stitch: chain $index on $clock, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
    }
}
