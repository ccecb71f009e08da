source /opt/signoff/sdc.tcl

# CORE CLOCK
set core_period 1066.7
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# REGISTER PORT CLOCK
set cfg_period 10000
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CLOCK CROSSINGS
# The register port's handshake holds its data stable while request and
# acknowledge pass two-flop synchronizers, so paths between the two clocks are
# bounded to one core period, without a hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# The register port's reset also feeds a core_clk synchronizer, which clears the
# fill port's slice. That input is asynchronous there: it gets one core period
# past its own budget on cfg_clk, and no hold check.
set_max_delay -ignore_clock_latency [expr {0.45 * $cfg_period + $core_period}] -from [get_ports cfg_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports cfg_rst_n] -to [get_clocks core_clk]

# OPERATING MODE
# Scan enable and test mode are 0 in the functional mode, which also takes the
# reset bypasses out. Scan enable only changes with the clocks slow, between
# shift and capture, and its trees through both levels would not fit one core
# period. The scan inputs stay timed, so the chains still get hold repair.
# The layout times scan enable against its port budget instead (SCAN_EN_TIMED),
# because repair leaves a constant net's slew alone and its tree then broke
# the slew limit.
# Its budget is on core_clk, so the register port's cfg_clk flops are left
# out: repair still holds that branch inside the slew limit.
if {![info exists ::env(SCAN_EN_TIMED)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]
}
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# trace ingress, west edge, next to the PCS
set trace_in [get_ports {trc_valid trc_data*}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $trace_in
set_input_delay {*}$core_outside -min 0 $trace_in

# The core reset is asynchronous, but in the functional mode only its
# synchronizer's first stage reads it; it takes the trace port's budget.
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]

# fill port, north edge, across the die from the DRAM controller
# Its pins stand a tile's height from the spine, and the layout's timer reads
# the outside driver into that wire about 20 ps quicker than sign-off does, so
# the layout adds LAYOUT_INPUT_MARGIN to the inputs' budget.
set fill_in [get_ports {fill_arready fill_rvalid fill_rdata* fill_rresp* fill_rlast fill_rid*}]
set fill_out [get_ports {fill_arvalid fill_araddr* fill_arlen* fill_arsize* fill_arburst* fill_arid* fill_rready}]
set fill_margin 0
if {[info exists ::env(LAYOUT_INPUT_MARGIN)]} {
    set fill_margin $::env(LAYOUT_INPUT_MARGIN)
}
set_input_delay {*}$core_outside -max [expr {0.55 * $core_period + $fill_margin}] $fill_in
set_input_delay {*}$core_outside -min 0 $fill_in
set_output_delay {*}$core_outside -max [expr {0.55 * $core_period}] $fill_out
set_output_delay {*}$core_outside -min 0 $fill_out

# result stream, east edge
set result_in [get_ports res_tready]
set result_out [get_ports {res_tvalid res_tdata* res_tkeep* res_tlast}]
set_input_delay {*}$core_outside -max [expr {0.50 * $core_period}] $result_in
set_input_delay {*}$core_outside -min 0 $result_in
set_output_delay {*}$core_outside -max [expr {0.50 * $core_period}] $result_out
set_output_delay {*}$core_outside -min 0 $result_out

# register port, south edge, on its own clock
set register_in [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata*}]
set register_out [get_ports {cfg_ack cfg_rdata* cfg_err}]
set_input_delay {*}$cfg_outside -max [expr {0.45 * $cfg_period}] $register_in
set_input_delay {*}$cfg_outside -min 0 $register_in
set_output_delay {*}$cfg_outside -max [expr {0.45 * $cfg_period}] $register_out
set_output_delay {*}$cfg_outside -min 0 $register_out

# test ports, south edge; the register port's chain is on cfg_clk
set test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $test_in
set_input_delay {*}$core_outside -min 0 $test_in
set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $test_out
set_output_delay {*}$core_outside -min 0 $test_out
set_input_delay {*}$cfg_outside -max [expr {0.40 * $cfg_period}] [get_ports {scan_in[18]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$cfg_outside -max [expr {0.40 * $cfg_period}] [get_ports {scan_out[18]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[18]}]
