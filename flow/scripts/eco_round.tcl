source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set start_insts [llength [[ord::get_db_block] getInsts]]

# FILLERS OUT
remove_fillers

# REPAIR
# Sizing, threshold swaps and buffers only, on the routed wires; the clock
# tree, the pins and the macros stay where they are.
source $::env(ECO_REPAIR_TCL)

# FILLERS BACK
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: $start_insts instances at the start"
