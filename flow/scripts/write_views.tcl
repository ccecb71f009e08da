source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# One corner a session: with several loaded, the fast view would get the slow
# clock-to-output. The constraints leave out the port drivers (TIMING_VIEWS),
# which the model would otherwise count into every arc.
set corner [lindex $::env(CORNERS) 0]
if {![string match 3_* $::env(VIEW_STAGE)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if {[string match 6_* $::env(VIEW_STAGE)]} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    if {[info exists ::clock_tree_built]} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Views are named by the kit's corner names, as sign-off reads them.
set name $::env(DESIGN_NAME)_[dict get {slow SS typical TT fast FF} $corner]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $name $::env(VIEW_DIR)/$name.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
