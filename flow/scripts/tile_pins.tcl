set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set middle [expr {($die_x0 + $die_x1) / 2.0}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# INTERFACE GROUPS
# Every pin is on the north edge, which faces the spine; the tile is mirrored
# in the north row, so west to east is the same order in both rows. The
# groups follow the macro pairs below them, and the clock sits at the middle.
set west_groups [list \
    [port_names {seg_*}] \
    [port_names {rec_*}] \
    [port_names {lreq_* lrsp_*}] \
    [port_names {core_rst_n scan_* test_mode tile_id* cfg_* stat_* tile_busy}]]
set east_groups [list \
    [port_names {breq_* brsp_* miss_* fill_*}] \
    [port_names {cov_* covw_* covr_*}]]

proc pin_count {groups} {
    set count 0
    foreach group $groups {
        incr count [llength $group]
    }
    return $count
}

# Each side of the clock is divided in proportion to the pins of its groups.
proc constrain_side {groups from to} {
    set total [pin_count $groups]
    set start $from
    foreach group $groups {
        set end [expr {$start + ($to - $from) * [llength $group] / double($total)}]
        set_io_pin_constraint -pin_names $group -region [format "top:%.3f-%.3f" $start $end]
        set start $end
    }
}

set clock_room 1.0
set corner 2.0
constrain_side $west_groups [expr {$die_x0 + $corner}] [expr {$middle - $clock_room}]
constrain_side $east_groups [expr {$middle + $clock_room}] [expr {$die_x1 - $corner}]
set_io_pin_constraint -pin_names core_clk -region [format "top:%.3f-%.3f" [expr {$middle - $clock_room}] [expr {$middle + $clock_room}]]
