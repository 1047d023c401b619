# SPINE REGIONS OF THE EIGHT-LANE TOP
source $::env(TOP_FLOW)/spine.tcl

# AHB BLOCK
# From the spine's centre to below the channel between lanes 0 and 1, on the
# north side, clear of the upper lanes' pin strip.
set upper_lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lzc_lane" && [$inst getOrient] ne "MX"} {
        lappend upper_lanes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set upper_lanes [lsort -integer -index 0 $upper_lanes]
if {[llength $upper_lanes] < 2} {
    error "spine_lanes8.tcl: fewer than two lanes in the upper row"
}
set first_channel [expr {([lindex $upper_lanes 0 1] + [lindex $upper_lanes 1 0]) / 2}]

set group [$block findGroup ahb]
if {$group eq "NULL"} {
    error "spine_lanes8.tcl: no AHB region (spine.tcl)"
}
set ahb_cells [$group getInsts]
set region [$group getRegion]
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
spine_region ahb [list [expr {$first_channel - [um 40]}] [expr {$high - $strip - [um 24]}] \
    [expr {$first_channel + [um 40]}] [expr {$high - $strip}]] $ahb_cells
