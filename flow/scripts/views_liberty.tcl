foreach liberty $::env(VIEW_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(VIEW_DB)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_OUT)
puts "views: $::env(VIEW_OUT)"
