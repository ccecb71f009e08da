source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(REPORT_STAGE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {![string match 3_* $::env(REPORT_STAGE)]} {
    set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

# SUMMARY
puts "setup at the slow corner, hold at the fast one"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# WORST PATHS
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
