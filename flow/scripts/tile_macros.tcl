set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# FIND THE MACROS
# Of the three 256x128, the two whose path names the data are the cache
# halves; the third is the segment buffer.
set wide [instances_of fakeram_256x128]
set results [instances_of fakeram_256x64]
set tags [instances_of fakeram7_256x32]
set coverage [instances_of fakeregfile_128x64]
if {[llength $wide] != 3 || [llength $results] != 1 || [llength $tags] != 1 || [llength $coverage] != 1} {
    error "tile macros: expected three 256x128, one 256x64, one 256x32 and one 128x64, found [llength $wide], [llength $results], [llength $tags], [llength $coverage]"
}
set data [lmap inst $wide {expr {[string match -nocase *data* [$inst getName]] ? $inst : [continue]}}]
if {[llength $data] != 2} {
    error "tile macros: expected two cache data halves among [lmap inst $wide {$inst getName}]"
}
set segment [lsearch -all -inline -not -exact $wide [lindex $data 0]]
set segment [lindex [lsearch -all -inline -not -exact $segment [lindex $data 1]] 0]

# MACRO BAND
# Three facing pairs along the south core edge, flush west. Each pair turns its
# pin edges (left edge in R0) towards a common pin channel; the short macros
# stand at the top of the band, next to the logic.
set band_depth 84.0
set channel 6.48
set gap 1.08

set pairs [list \
    [list $segment [lindex $results 0]] \
    [list [lindex $data 0] [lindex $data 1]] \
    [list [lindex $tags 0] [lindex $coverage 0]]]

set x $core_x
foreach pair $pairs {
    lassign $pair left right
    lassign [master_size $left] width height
    place_macro -macro_name [$left getName] -orientation MY \
        -location [list $x [expr {$core_y + $band_depth - $height}]]
    set x [expr {$x + $width + $channel}]
    lassign [master_size $right] width height
    place_macro -macro_name [$right getName] -orientation R0 \
        -location [list $x [expr {$core_y + $band_depth - $height}]]
    set x [expr {$x + $width + $gap}]
}
set band_width [expr {$x - $gap - $core_x}]

foreach inst [concat $wide $results $tags $coverage] {
    $inst setPlacementStatus FIRM
}

# BAND KEEP-OUT
# Rows over the band are cut back to its east edge and a blockage covers it, so
# no tap or cell lands in a pin channel or in the narrow pockets under the
# short macros.
set band_x0 [$core xMin]
set band_y0 [$core yMin]
set band_x1 0
set band_y1 0
foreach inst [concat $wide $results $tags $coverage] {
    set box [$inst getBBox]
    set band_x1 [expr {max($band_x1, [$box xMax])}]
    set band_y1 [expr {max($band_y1, [$box yMax])}]
}
set clearance [expr {round(1.08 * $dbu)}]
set cut_x [expr {$band_x1 + $clearance}]
set cut_y [expr {$band_y1 + $clearance}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $cut_y || [$box xMin] >= $cut_x} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set first [expr {($cut_x - [$box xMin] + $site_width - 1) / $site_width}]
    set count [expr {[$row getSiteCount] - $first}]
    set name [$row getName]
    set orient [$row getOrient]
    set x [expr {[$box xMin] + $first * $site_width}]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$count > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $site_width
    }
}
create_blockage -region [list [expr {$band_x0 / double($dbu)}] [expr {$band_y0 / double($dbu)}] [expr {$cut_x / double($dbu)}] [expr {$cut_y / double($dbu)}]]

puts "tile macros: band [format %.2f $band_width] x [format %.2f $band_depth] um at ($core_x, $core_y)"

# REGISTER FILE SUPPLY BARS
# The router reads a copy of the register file's abstract whose M4 supply bars
# start 0.12 um in (see the make file), because signal pins stand in front of
# some bars. The kit's bars start 0.048 um in, and M4 wants 0.072 um from a
# wide shape even at a zero run length, so a wire end outside the edge on a
# bar's track, or on the track that touches it, could come too close to the
# real bar. The same holds for a track 0.024 um or 0.048 um beside the bar at
# the corner (0.053 um and 0.067 um from the bar's end for a wire that stops at
# the edge). These obstructions hold every track that lies closer to a bar than
# 0.072 um clear from 0.024 um outside the edge to 0.048 um in, except where a
# signal pin stands, so that a wire on it stops 0.096 um short of the bar.
set m4 [[ord::get_db_tech] findLayer M4]
set track [expr {round(0.048 * $dbu)}]
set wire [expr {round(0.024 * $dbu)}]
set reach [expr {round(0.072 * $dbu)}]
set obstructions 0
foreach inst $coverage {
    if {[$inst getOrient] ne "R0"} {
        error "tile macros: the register file's bar obstructions assume R0, found [$inst getOrient]"
    }
    lassign [$inst getOrigin] ox oy
    set master [$inst getMaster]
    set pin_spans {}
    set bars {}
    foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} continue
                if {$type ne "POWER" && $type ne "GROUND" && [$box xMin] == 0} {
                    lappend pin_spans [list [$box yMin] [$box yMax]]
                } elseif {$type eq "POWER" || $type eq "GROUND"} {
                    lappend bars [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    if {[llength $bars] == 0 || [llength $pin_spans] == 0} {
        error "tile macros: found [llength $bars] supply bars and [llength $pin_spans] edge pins on the register file's M4"
    }
    foreach bar $bars {
        lassign $bar b0 b1
        # tracks [m * track, m * track + wire] less than 0.072 um from the bar
        set first [expr {int(floor(($b0 - $reach - $wire) / double($track)))}]
        set last [expr {int(ceil(($b1 + $reach) / double($track)))}]
        for {set m $first} {$m <= $last} {incr m} {
            set t0 [expr {$m * $track}]
            set t1 [expr {$t0 + $wire}]
            if {max($b0 - $t1, $t0 - $b1) >= $reach} continue
            set pinned 0
            foreach span $pin_spans {
                if {[lindex $span 0] < $t1 && [lindex $span 1] > $t0} { set pinned 1 }
            }
            if {$pinned} continue
            odb::dbObstruction_create $block $m4 [expr {$ox - $wire}] [expr {$oy + $t0}] \
                [expr {$ox + 2 * $wire}] [expr {$oy + $t1}]
            incr obstructions
        }
    }
}
puts "tile macros: $obstructions M4 obstructions in front of the register file's supply bars"
