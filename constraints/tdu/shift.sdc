source /opt/signoff/sdc.tcl

# CLOCKS, SCAN SHIFT
# Both clocks shift at 100 MHz; each chain keeps to one clock.
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name cfg_clk -period $period [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CLOCK CROSSINGS
# The clocks stay asynchronous in shift; no chain crosses between them, and the
# functional crossings keep the bound of the functional mode.
set_max_delay -ignore_clock_latency $period -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# OPERATING MODE
# Shift holds scan enable and test mode high, so every scan flop loads its scan
# input and the resets come straight from their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The register port and its chain count from cfg_clk, all other ports from core_clk.
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set budget [expr {0.40 * $period}]

set cfg_in [get_ports {cfg_rst_n cfg_req cfg_we cfg_addr* cfg_wdata* scan_in[18]}]
set cfg_out [get_ports {cfg_ack cfg_rdata* cfg_err scan_out[18]}]
set_input_delay {*}$cfg_outside -max $budget $cfg_in
set_input_delay {*}$cfg_outside -min 0 $cfg_in
set_output_delay {*}$cfg_outside -max $budget $cfg_out
set_output_delay {*}$cfg_outside -min 0 $cfg_out

set core_in [get_ports {core_rst_n trc_* fill_arready fill_rvalid fill_rdata* fill_rresp* fill_rlast fill_rid* res_tready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set core_out [get_ports {fill_arvalid fill_araddr* fill_arlen* fill_arsize* fill_arburst* fill_arid* fill_rready res_tvalid res_tdata* res_tkeep* res_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay {*}$core_outside -max $budget $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max $budget $core_out
set_output_delay {*}$core_outside -min 0 $core_out
