# PINS
# Data enters on the west edge and leaves on the east, both in the band of the
# spine, where the splitter and the stitcher sit. AHB, the resets and the test
# controls come in on the north edge over the centre channel, beside the AHB
# block at the spine centre.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set centre [expr {$die_width / 2}]
set spine $::env(TOP_SPINE_HEIGHT_UM)

set spine_low [expr {($die_height - $spine) / 2 + 2}]
set spine_high [expr {($die_height + $spine) / 2 - 2}]
set_io_pin_constraint -pin_names {s_axis_* scan_in*} -region left:$spine_low-$spine_high
set_io_pin_constraint -pin_names {m_axis_* scan_out*} -region right:$spine_low-$spine_high

set north_low [expr {$centre - 60}]
set north_high [expr {$centre + 60}]
set_io_pin_constraint -pin_names {ahb_* rst_n scan_en scan_mode} -region top:$north_low-$north_high

# The core clock enters at the north centre, so that its tree runs down the
# centre channel to the middle of the spine and spreads east and west from there.
place_pin -pin_name clk -layer M5 -location [list $centre $die_height] \
    -pin_size {0.024 0.5} -force_to_die_boundary
