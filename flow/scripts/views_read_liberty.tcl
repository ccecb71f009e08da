proc fail {message} {
    puts "views: FAIL $message"
    exit 1
}

foreach liberty $::env(CHECK_LIBERTY) {
    read_liberty $liberty
}
read_verilog $::env(CHECK_WRAPPER)
link_design $::env(CHECK_MACRO)_wrapper
set view [lindex $::env(CHECK_LIBERTY) end]
set cell [get_lib_cells -quiet */$::env(CHECK_MACRO)]
if {[llength $cell] != 1} {
    fail "$view defines no single cell $::env(CHECK_MACRO)"
}

# PINS AGAINST THE ABSTRACT
set pins [lsort [lmap pin [get_pins u_view/*] { string range [get_full_name $pin] [string length u_view/] end }]]
set in [open $::env(CHECK_PINS)]
set abstract [lsort [split [string trim [read $in]] \n]]
close $in
set signals [lsearch -all -inline -not -regexp $pins {^(VDD|VSS)$}]
if {$signals ne $abstract} {
    set missing [lmap pin $abstract { expr {$pin in $signals ? [continue] : $pin} }]
    set extra [lmap pin $signals { expr {$pin in $abstract ? [continue] : $pin} }]
    fail "pins differ from the abstract: not in Liberty [lrange $missing 0 9], not in LEF [lrange $extra 0 9]"
}
set arcs [llength [$cell timing_arc_sets]]
if {$arcs == 0} {
    fail "$view has no timing arc"
}
puts "views: [file tail $view] read, [llength $signals] pins as in the abstract, $arcs arc sets"

if {$::env(CHECK_TIMING) eq "none"} {
    exit 0
}

# PORT BUDGETS
# The model's arcs count from its clock pins, and the budgets from the mean
# clock arrival at the level's own registers. Each port path is therefore
# moved by that mean of its clock: an input launches later and an output is
# captured later. Paths between the two clocks are bounded without clock
# latency and stay as they are. The model already holds the derates, which the
# constraints would otherwise apply twice.
source $::env(CHECK_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

set check $::env(CHECK_TIMING)
set delay [dict get {setup max hold min} $check]
set sign [dict get {setup 1 hold -1} $check]
set paths [find_timing_paths -path_delay $delay -group_path_count 10000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    fail "no constrained path"
}
set pin_worst {}
set worst {}
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set clock [get_name [get_property $path endpoint_clock]]
    if {$pin_worst eq {} || $slack < $pin_worst} {
        set pin_worst $slack
        set pin_endpoint $end
    }
    if {$clock eq [get_name [get_property $path startpoint_clock]] && [dict exists $::env(CHECK_REFERENCE) $clock]} {
        set arrival [dict get $::env(CHECK_REFERENCE) $clock]
        if {![string match u_view/* $start]} {
            set slack [expr {$slack - $sign * $arrival}]
        } elseif {![string match u_view/* $end]} {
            set slack [expr {$slack + $sign * $arrival}]
        }
    }
    if {$worst eq {} || $slack < $worst} {
        set worst $slack
        set endpoint $end
    }
}
report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -digits 1
puts [format "views: %s %s from the clock pins, worst slack %.1f ps at %s" $::env(CHECK_CORNER) $check $pin_worst $pin_endpoint]
set verdict [expr {$worst >= 0 ? "pass" : "FAIL"}]
puts [format "views: %s %s against the mean arrival (%s), worst slack %.1f ps at %s, %d paths: %s" $::env(CHECK_CORNER) \
    $check [string map {"\n" ", "} [string trim $::env(CHECK_REFERENCE)]] $worst $endpoint [llength $paths] $verdict]
if {$verdict ne "pass"} {
    exit 1
}
