# CHANNEL BLOCKAGES
# The rows in the channels between lanes hold their taps and keep the spine's
# logic out: soft blockages, since the taps are fixed cells in them.
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lzc_lane"} {
        set box [$inst getBBox]
        lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set lanes [lsort -integer -index 0 $lanes]

set blockages 0
foreach lane $lanes {
    lassign $lane x_min y_min x_max y_max
    set next {}
    foreach other $lanes {
        if {[lindex $other 1] == $y_min && [lindex $other 0] > $x_max} {
            if {$next eq {} || [lindex $other 0] < [lindex $next 0]} { set next $other }
        }
    }
    if {$next eq {}} continue
    set blockage [odb::dbBlockage_create $block $x_max $y_min [lindex $next 0] $y_max]
    $blockage setSoft
    incr blockages
}
if {$blockages != [llength $lanes] - 2} {
    error "channel_blockages.tcl: $blockages channels found for [llength $lanes] lanes"
}
puts "channel_blockages.tcl: $blockages channels blocked"
