set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc tile_span {number} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "tdu_tile" && [regexp {(\d+)} [$inst getName] -> found] && $found == $number} {
            set box [$inst getBBox]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    error "top pins: no tile $number"
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# INTERFACE EDGES
# Trace and the core clock enter at the spine's west end, the fill port leaves
# north over tile 5 and the register and test ports south over tile 1, both on
# M7 across the tile. Results leave east from the strip, above the keep-out.
lassign [tile_span 0] x0 y0 x1 spine_y0
lassign [tile_span 4] x0 spine_y1 x1 y1
set middle [expr {($spine_y0 + $spine_y1) / 2.0}]
set_io_pin_constraint -pin_names core_clk -region [format "left:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
set_io_pin_constraint -pin_names [port_names {trc_* core_rst_n}] -region [format "left:%.3f-%.3f" [expr {$spine_y0 + 2.0}] [expr {$spine_y1 - 2.0}]]

lassign [tile_span 5] x0 y0 x1 y1
set_io_pin_constraint -pin_names [port_names {fill_*}] -region [format "top:%.3f-%.3f" [expr {$x0 + 2.0}] [expr {$x1 - 2.0}]]

lassign [tile_span 1] x0 y0 x1 y1
set_io_pin_constraint -pin_names [port_names {cfg_* scan_* test_*}] -region [format "bottom:%.3f-%.3f" [expr {$x0 + 2.0}] [expr {$x1 - 2.0}]]

set_io_pin_constraint -pin_names [port_names {res_*}] -region [format "right:%.3f-%.3f" 54.0 [expr {$die_y1 - 2.0}]]
