set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# The first Liberty file sets the units and the LVT flops and clock buffers;
# the SRAM views come last because they are in ns.
foreach lib $::env(SYNTH_LIBERTY) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}

# Scan flops and clock gates come in after synthesis only, DFFHQx4 has no scan
# twin, and the fractional drive strengths crowd the rows.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFF*_ASAP7_75t_R SDF*}

# SOURCES
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    set blackboxes $::env(SYNTH_BLACKBOXES)
}
set rtl_args {}
foreach module $blackboxes {
    lappend rtl_args -blackbox $module
}
read_rtl -top $top {*}$rtl_args {*}$::env(SYNTH_RTL)

# SYNCHRONIZERS
# The reset synchronizers are built apart, so that the test-mode bypass stays a
# plain mux behind the module's port. Flat, synthesis folds the raw reset into
# the logic that reads it, and case analysis on test_mode no longer cuts it.
set_keep_hierarchy -in_place {tdu_reset_sync* tdu_sync2*}

# REGISTERS
# Every register of the RTL keeps its flop and polarity, so the sign-off
# check of the RTL and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

# CONSTRAINTS
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat $out/$top.v
