source /opt/signoff/sdc.tcl

# CORE CLOCK
set period 1066.7
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 32 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OPERATING MODE
# Scan enable and test mode are 0 in the functional mode. Scan enable only
# changes with the clocks slow, between shift and capture, and its trees through
# both levels would not fit one core period. The scan inputs stay timed, so
# the chains still get hold repair.
# The layout times scan enable against its port budget instead (SCAN_EN_TIMED),
# because repair leaves a constant net's slew alone and its tree then broke
# the slew limit. The views keep it constant.
if {![info exists ::env(SCAN_EN_TIMED)] || [info exists ::env(TIMING_VIEWS)]} {
    set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# PORT DRIVERS AND LOADS
# Timing views are written without drivers (TIMING_VIEWS set), because the
# model would count the clock port's driver into every arc.
if {![info exists ::env(TIMING_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
# Every port is registered inside the tile and faces one registered hop of the
# spine, so the wire and the far flop get 40% of the period on each side.
set outside [at_mean_arrival core_clk]
set far_side [expr {0.40 * $period}]

proc port_budget {inputs outputs} {
    upvar 1 outside outside far_side far_side
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $far_side [get_ports $inputs]
        set_input_delay {*}$outside -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $far_side [get_ports $outputs]
        set_output_delay {*}$outside -min 0 [get_ports $outputs]
    }
}

# reset, scan and configuration
port_budget {core_rst_n scan_en test_mode scan_in* tile_id* cfg_cov_en cfg_cov_base* stat_clear} {scan_out* stat_fetch_max* tile_busy}

# segment input
port_budget {seg_valid seg_first seg_last seg_data* seg_len* seg_cut} {seg_release}

# walker line fetch
port_budget {lreq_ready lrsp_*} {lreq_valid lreq_line* lreq_slot*}

# bank request and response
port_budget {breq_valid breq_line* breq_walker* breq_slot* brsp_ready} {breq_ready brsp_valid brsp_walker* brsp_slot* brsp_beat brsp_err brsp_data*}

# bank miss and fill
port_budget {miss_ready fill_*} {miss_valid miss_line*}

# coverage update, write and read
port_budget {cov_ready covw_* covr_valid covr_addr*} {cov_valid cov_addr* cov_mask* covr_data_valid covr_data*}

# result records
port_budget {rec_ready} {rec_valid rec_data*}
