# One corner only: with the fast corner loaded too, the budgets' reference pin
# was chosen over both, and its clock came 46 ps after the mean at SS.
foreach liberty $::env(VIEW_SLOW_LIBERTY) {
    read_liberty $liberty
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The reference pins of the port budgets are resolved here, so the written
# constraints no longer need the helper that the mode's own file sources.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_OUT).tmp

# Library names come off the port drivers, so each corner takes its own cell.
set in [open $::env(VIEW_OUT).tmp]
set text [read $in]
close $in
set out [open $::env(VIEW_OUT) w]
puts -nonewline $out [regsub -all { -library \S+} $text {}]
close $out
file delete $::env(VIEW_OUT).tmp
puts "views: $::env(VIEW_OUT)"
