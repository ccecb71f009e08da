# TIMING BY CORNER
# The stock report reads the extracted parasitics for one corner only, which
# leaves hold at FF a few ps off, so each corner reads them again.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

proc corner_slack {delay corner} {
    set worst {}
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
    }
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    list $worst $total
}

foreach corner $::env(CORNERS) {
    foreach delay {max min} {
        lassign [corner_slack $delay $corner] worst total
        puts [format "final: %s %s worst slack %.1f ps, total negative slack %.1f ps" \
            $corner [dict get {max setup min hold} $delay] $worst $total]
    }
}
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes [lindex $::env(CORNERS) end] -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -setup
report_clock_skew -hold

# CELLS AND AREA
# Cells count without fill, decap and taps; utilization counts cells, taps
# and macros over the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set fast_cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[string match TAPCELL* $name] || [$master getType] eq "BLOCK"} continue
    incr cells
    if {[string match *_SL $name]} {
        incr fast_cells
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts [format "final: %d cells, %d SLVT (%.1f%%)" $cells $fast_cells [expr {100.0 * $fast_cells / $cells}]]
puts [format "final: utilization %.1f%%, die %.3f x %.3f um" [expr {100.0 * $area / $core_area}] \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
