# The scan input's hold check stands whatever scan enable is, and a flop's
# clock-to-output at FF is shorter than the skew between two leaves of the
# tree. Chains stitched by placement alone then needed a hold buffer at most
# scan inputs, so each chain is stitched again here, leaf by leaf: the flops
# of one leaf in a row, and the leaves in order of distance. Every link goes
# straight from QN to SI again, and buffers left without loads are removed.
set block [ord::get_db_block]

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_repeater {inst} {
    regexp {^(BUF|CKBUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Scan inputs that NET reaches through buffers and inverters.
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[is_repeater $inst]} {
                set next [[output_iterm $inst] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return $found
}

# Nearest neighbour from X Y through ITEMS, each {object x y}.
proc nearest_order {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance {}
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order [lindex $item 0]
        set x [lindex $item 1]
        set y [lindex $item 2]
    }
    return $order
}

set first_stage_pattern {*stage1*}
if {[info exists ::env(SCAN_SYNC_FIRST)]} {
    set first_stage_pattern $::env(SCAN_SYNC_FIRST)
}

foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock index
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]

    # CHAIN AS STITCHED
    set loads [scan_loads [$in_port getNet]]
    if {[llength $loads] != 1} {
        error "scan reorder: scan_in\[$index\] reaches [llength $loads] scan inputs"
    }
    set head [[lindex $loads 0] getNet]
    set flops {}
    while {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        lappend flops $inst
        set loads [scan_loads [[$inst findITerm QN] getNet]]
    }
    if {[llength $loads]} {
        error "scan reorder: [[lindex $flops end] getName] reaches [llength $loads] scan inputs"
    }

    # Back from the scan output through the buffers that serve it alone, to the
    # first pin on a net with other loads: repair and port buffering may hang
    # the last flop's functional loads behind the output's buffers, and those
    # must stay on that flop.
    set tail [$out_port getNet]
    set tail_pin $out_port
    while 1 {
        set driver {}
        set loads [llength [$tail getBTerms]]
        foreach iterm [$tail getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq {} || ![is_repeater $driver] || $loads != 1} break
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set tail_pin $iterm
                set tail [$iterm getNet]
            }
        }
    }

    # ORDER BY LEAF
    set leaves {}
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [inst_centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set count [llength $members]
        lappend centres [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    # The first half of the leaves runs from the scan input, the second half
    # back from the scan output, so that the chain ends next to its output pin.
    set pin [$in_port getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set half [expr {([llength $centres] + 1) / 2}]
    set leaf_order [lrange [nearest_order $centres $x $y] 0 [expr {$half - 1}]]
    set rest [lmap item $centres {expr {[lindex $item 0] in $leaf_order ? [continue] : $item}}]
    set pin [$out_port getBBox]
    set out_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set out_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lappend leaf_order {*}[lreverse [nearest_order $rest $out_x $out_y]]

    set order {}
    foreach leaf $leaf_order {
        set members [lmap inst [dict get $leaves $leaf] {concat [list $inst] [inst_centre $inst]}]
        set part [nearest_order $members $x $y]
        lassign [inst_centre [lindex $part end]] x y
        lappend order {*}$part
    }

    # A synchronizer's first stage must not drive the scan output.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $first_stage_pattern [[lindex $order $last] getName]]} {
        set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
        incr last -1
    }

    # STITCH
    foreach inst $order {
        [$inst findITerm SI] disconnect
    }
    set previous $head
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $tail_pin disconnect
    $tail_pin connect $previous
    puts "scan reorder: chain $index, [llength $order] flops on [dict size $leaves] leaves"
}

# UNLOADED BUFFERS
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![is_repeater $inst] || [$inst isDoNotTouch]} continue
        set net [[output_iterm $inst] getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set changed 1
    }
}
puts "scan reorder: $removed buffers without loads removed"
