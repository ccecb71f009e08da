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

# The written constraints must stand alone, with no helper of the flow.
foreach helper {at_mean_arrival mean_clock_arrival} {
    if {[info commands $helper] ne ""} {
        fail "[file tail $::env(CHECK_SDC)] defines $helper"
    }
}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    fail "no constrained path"
}
set path [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 1]
puts [format "views: %s read, clocks %s, SS setup %.1f ps at %s" [file tail $::env(CHECK_SDC)] $clocks \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
