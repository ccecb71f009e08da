set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc micron {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# FIND THE TILES
# Tiles go by the number in their instance path: 0 to 3 in the south row,
# 4 to 7 in the north row, west to east.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tdu_tile"} continue
    if {![regexp {(\d+)} [$inst getName] -> number]} {
        error "top floorplan: no tile number in [$inst getName]"
    }
    dict set tiles $number $inst
}
if {[dict size $tiles] != 8} {
    error "top floorplan: expected eight tiles, found [dict size $tiles]"
}

# TILE ROWS
# Two rows of four on either side of the spine; the north row is mirrored so
# that both rows face the spine with their pin edge. Tile edge and pitch are
# multiples of 0.432 um (site and M5 track), which keeps the tiles' pins on the
# top's tracks. The rows stand 2.16 um inside the north and south edges, where
# the pin placer finds no slots over a block that touches the edge.
set edge [micron [[[dict get $tiles 0] getMaster] getWidth]]
set channel $::env(TILE_CHANNEL)
set spine $::env(SPINE_HEIGHT)
set margin $::env(PIN_MARGIN)
set pitch [expr {$edge + $channel}]
set spine_y0 [expr {$margin + $edge}]
set spine_y1 [expr {$spine_y0 + $spine}]

dict for {number inst} $tiles {
    set column [expr {$number % 4}]
    if {$number < 4} {
        set y $margin
        set orient R0
    } else {
        set y $spine_y1
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list [expr {$column * $pitch}] $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# CELL AREA
# Rows stay only in the spine and in the east strip above the keep-out, so
# no cell or tap lands in a channel between tiles or in the keep-out. The
# strip's rows end the pin margin below the north edge: a row on the edge put
# its rail, and the grid's via stack up to M7 on it, 27 nm past the die.
set strip_x0 [expr {4 * $edge + 3 * $channel}]
set keep_out $::env(KEEP_OUT)
set keep_x0 [expr {$die_x1 - $keep_out}]
set allowed [list \
    [list 0.0 $spine_y0 $strip_x0 $spine_y1] \
    [list [expr {$strip_x0 + 1.08}] [expr {$keep_out + 1.08}] $die_x1 [expr {$die_y1 - $margin}]]]

foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set top [$box yMax]
    set pieces {}
    foreach area $allowed {
        lassign [lmap value $area {expr {round($value * $dbu)}}] x0 y0 x1 y1
        if {$y < $y0 || $top > $y1} continue
        set first [expr {max(0, ($x0 - [$box xMin] + $site_width - 1) / $site_width)}]
        set last [expr {min([$row getSiteCount], ($x1 - [$box xMin]) / $site_width)}]
        if {$last > $first} {
            lappend pieces [list [expr {[$box xMin] + $first * $site_width}] [expr {$last - $first}]]
        }
    }
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece x count
        odb::dbRow_create $block ${name}_$index $site $x $y $orient HORIZONTAL $count $site_width
        incr index
    }
}

# KEEP-OUT
# The process monitor's corner: no cells, and no wires below M8.
create_blockage -region [list $keep_x0 0.0 $die_x1 $keep_out]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {round($keep_x0 * $dbu)}] 0 [expr {round($die_x1 * $dbu)}] [expr {round($keep_out * $dbu)}]
}

puts "top floorplan: tile edge $edge um, channels $channel um, spine $spine um, strip [format %.3f [expr {$die_x1 - $strip_x0}]] um"
