source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Cells as the round found them; fill is left out.
proc is_fill {inst} {
    string equal [[$inst getMaster] getType] CORE_SPACER
}
set before [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}

# START
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_start.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}
puts "eco: round $::env(ECO_ROUND) before"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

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

# CHANGED CELLS
set added 0
set resized 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master location
    incr kept
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$location ne [$inst getLocation]} {
        incr moved
    }
}
set removed [expr {[dict size $before] - $kept}]
set changed [expr {$added + $resized + $moved + $removed}]
puts [format "eco: round %s changed %d of %d cells (%.2f%%): %d added, %d resized, %d moved, %d removed" \
    $::env(ECO_ROUND) $changed [dict size $before] [expr {100.0 * $changed / [dict size $before]}] \
    $added $resized $moved $removed]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
