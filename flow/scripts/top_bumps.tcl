read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y [expr {[$die yMax] / double($dbu)}]

# BUMPS
# Each rail has a bump every 50 um in both directions, VSS halfway between
# the VDD bumps. The M9 straps of one rail stand 25 um apart, so every other
# strap carries bumps. A bump is given as five points along its strap under
# a 16 um pad, since one point alone reads twice the drop of a pad.
set pitch 50.0
set pad 16.0
set lines {}
foreach net {VDD VSS} shift {0 1} {
    set xs {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend xs [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
        }
    }
    set xs [lsort -real -unique $xs]
    set points {}
    for {set column $shift} {$column < [llength $xs]} {incr column 2} {
        set x [lindex $xs $column]
        for {set y [expr {$pitch / 2 + $shift * $pitch / 2}]} {$y + $pad / 2 <= $die_y} {set y [expr {$y + $pitch}]} {
            foreach step {-2 -1 0 1 2} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step * $pad / 4}]]
            }
        }
    }
    lappend lines "sources.$net = \[[join $points {, }]\]"
    puts "bumps: $net [expr {[llength $points] / 5}] bumps on [llength $xs] straps"
}
set out [open $::env(BUMP_FILE) w]
puts $out "\[power\]"
puts $out [join $lines \n]
close $out
