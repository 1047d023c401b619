# LANES
# With n columns, lanes 0 to n-1 stand in the upper row from west to east and
# the rest in the lower row from east to west, so every handoff goes to a
# neighbour. With an odd count the lower row's west place stays free for the
# splitter (spine.tcl). The lower row is mirrored about the x axis, so that
# the pin edge of every lane (its south edge) faces the spine between the rows.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lzc_lane"} {
        regexp {(\d+)\D*$} [$inst getName] -> number
        lappend lanes [list $number $inst]
    }
}
set lanes [lsort -integer -index 0 $lanes]
set columns [expr {([llength $lanes] + 1) / 2}]

set master [[lindex $lanes 0 1] getMaster]
set lane_width [expr {double([$master getWidth]) / $units}]
set lane_height [expr {double([$master getHeight]) / $units}]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]

set channel $::env(TOP_LANE_CHANNEL_UM)
set spine $::env(TOP_SPINE_HEIGHT_UM)

# Rows are centred on the die; x on the placement site, y on the row height.
set span [expr {$columns * $lane_width + ($columns - 1) * $channel}]
set west [expr {round(($die_width - $span) / 2 / 0.054) * 0.054}]
set upper [expr {round(($die_height + $spine) / 2 / 0.27) * 0.27}]
set lower [expr {round(($die_height - $spine) / 2 / 0.27) * 0.27 - $lane_height}]

foreach lane $lanes {
    lassign $lane number inst
    if {$number < $columns} {
        set column $number
        set y $upper
        set orientation R0
    } else {
        set column [expr {2 * $columns - 1 - $number}]
        set y $lower
        set orientation MX
    }
    set x [expr {$west + $column * ($lane_width + $channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts "lane $number: [$inst getName] at ($x, $y) $orientation"
}
