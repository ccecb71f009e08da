foreach liberty $::env(VIEW_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(VIEW_DB)

# The port budgets count from the mean clock arrival at the level's own
# registers, with the port drivers of the constraints, and the timing model's
# arcs count from its clock pins. The mean goes beside the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set reference [open $::env(VIEW_OUT) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $reference [format "%s %s %.1f" $name $::env(VIEW_CORNER) [mean_clock_arrival $name]]
}
close $reference
puts "views: $::env(VIEW_OUT)"
