# LIBRARIES
foreach liberty $::env(FLAT_LIBERTY) {
    read_liberty $liberty
}
foreach lef $::env(FLAT_LEF) {
    read_lef $lef
}

# NETLISTS
# The tile's routed netlist defines the tile module for every tile instance.
# The hierarchy is kept so that each instance can take the tile's parasitics
# under its own path.
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)

# PARASITICS
# Each tile instance takes the tile's own extraction under its path, and the
# top's extraction adds the spine and the wires to the tile pins.
if {[llength $::env(FLAT_TILES)] == 0} {
    error "flat timing: no tile instances given"
}
foreach tile $::env(FLAT_TILES) {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# SLACK
set corner $::env(FLAT_CORNER)
set delay [dict get {setup max hold min} $::env(FLAT_CHECK)]
report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -fields {slew cap} -digits 1
set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    error "flat timing: no constrained path"
}
set worst {}
foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
        set startpoint [get_full_name [get_property $path startpoint]]
    }
}
set verdict [expr {$worst >= $::env(FLAT_MIN_SLACK) ? "pass" : "FAIL"}]
puts [format "flat: %s %s worst slack %.1f ps at %s from %s, limit %s ps: %s" $corner $::env(FLAT_CHECK) \
    $worst $endpoint $startpoint $::env(FLAT_MIN_SLACK) $verdict]
if {$verdict ne "pass"} {
    exit 1
}
