source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set faults {}

# CONSTRAINTS THAT MATCH NOTHING
# The committed SDC is read again with each query made strict, because the
# flow's own copy has already dropped what matched nothing.
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ::strict_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::strict_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(FLOW_SDC)
foreach query $queries {
    rename $query {}
    rename ::strict_$query $query
}
foreach miss $::unmatched {
    lappend faults "constraint matches nothing: $miss"
}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
set report [with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops -no_input_delay -no_output_delay
}]
set text [string trim $text]
if {$text ne ""} {
    puts $text
    lappend faults "check_setup reports gaps in the constraints"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
        lappend faults "macro $name stands in [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name leaves the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open
            if {$open <= 10} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
if {$open} {
    lappend faults "$open supply pins unconnected"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName]} message]} {
        lappend faults "grid of [$net getName]: $message"
    }
}

# VERDICT
foreach fault $faults {
    puts "CHECK FAIL: $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "CHECK PASS: constraints, macros and supplies of [$block getName]"
