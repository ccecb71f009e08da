proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

foreach liberty $::env(CHECK_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_MACRO)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

# REFERENCE PINS
# The written constraints resolve each clock's port budgets to the register
# clock pin nearest the SS mean. At this corner that pin's clock arrival, early
# and late, is set against this corner's own mean.
set in [open $::env(CHECK_SDC)]
set text [read $in]
close $in
set references [lsort -unique [regexp -all -inline {\-clock \[get_clocks \{[^\}]+\}\] -m[a-z]+ -add_delay -reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if {![llength $references]} {
    fail "no reference pin in [file tail $::env(CHECK_SDC)]"
}
set pairs {}
foreach reference $references {
    regexp {get_clocks \{([^\}]+)\}.*get_pins \{([^\}]+)\}} $reference -> clock pin
    dict set pairs $clock $pin
}
dict for {clock pin} $pairs {
    if {![dict exists $::env(CHECK_REFERENCE) $clock]} {
        fail "no $::env(CHECK_CORNER) mean for $clock"
    }
    set mean [dict get $::env(CHECK_REFERENCE) $clock]
    with_output_to_variable report [list report_arrival -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        fail "no rising $clock arrival at $pin: $report"
    }
    puts [format "views: %s %s reference %s arrives %.1f to %.1f ps, midpoint %+.1f ps from the mean of %.1f ps" \
        $::env(CHECK_CORNER) $clock $pin $early $late [expr {($early + $late) / 2 - $mean}] $mean]
}
