# PINS
# Data enters on the west edge and leaves on the east. The m_axis pins stand
# in the band of the spine, beside the stitcher. AHB, the resets and the test
# controls come in on the north edge, and the core clock at its centre.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set centre [expr {$die_width / 2}]
set spine $::env(TOP_SPINE_HEIGHT_UM)

set spine_low [expr {($die_height - $spine) / 2 + 2}]
set spine_high [expr {($die_height + $spine) / 2 - 2}]
set_io_pin_constraint -pin_names {m_axis_* scan_out*} -region right:$spine_low-$spine_high

# LANE COLUMNS
# Pins are constrained before the lanes are placed, so the columns are worked
# out as lanes.tcl places them, from the lane outline and count.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lzc_lane"} { lappend lanes $inst }
}
set master [[lindex $lanes 0] getMaster]
set lane_width [expr {double([$master getWidth]) / $units}]
set columns [expr {([llength $lanes] + 1) / 2}]
set free_places [expr {2 * $columns - [llength $lanes]}]
set channel $::env(TOP_LANE_CHANNEL_UM)
set span [expr {$columns * $lane_width + ($columns - 1) * $channel}]
set west [expr {round(($die_width - $span) / 2 / 0.054) * 0.054}]
set first_channel [expr {$west + $lane_width + $channel / 2}]

# With an odd lane count the splitter and the AHB block stand in the lower
# row's free place under the spine (spine.tcl). The s_axis pins come in on
# the west edge beside the splitter, and the AHB pins on the north edge over
# the channel between the first two upper lanes, which leads down to the
# AHB block. Otherwise the splitter stands at the spine's west end and the AHB
# block at the spine centre, below the centre channel.
if {$free_places} {
    set splitter_high [expr {($die_height - $spine) / 2 - 2}]
    set splitter_low [expr {$splitter_high - 60}]
    set_io_pin_constraint -pin_names {s_axis_*} -region left:$splitter_low-$splitter_high
    set_io_pin_constraint -pin_names {scan_in*} -region left:$spine_low-$spine_high
    set_io_pin_constraint -pin_names {ahb_*} -region top:[expr {$first_channel - 30}]-[expr {$first_channel + 30}]
    set_io_pin_constraint -pin_names {rst_n scan_en scan_mode} -region top:[expr {$centre - 60}]-[expr {$centre + 60}]
} else {
    set_io_pin_constraint -pin_names {s_axis_* scan_in*} -region left:$spine_low-$spine_high
    set_io_pin_constraint -pin_names {ahb_* rst_n scan_en scan_mode} -region top:[expr {$centre - 60}]-[expr {$centre + 60}]
}

# The core clock enters at the north centre, so that its tree runs down the
# centre channel to the middle of the spine and spreads east and west from there.
place_pin -pin_name clk -layer M5 -location [list $centre $die_height] \
    -pin_size {0.024 0.5} -force_to_die_boundary
