# PINS IN BIT ORDER
# Every pin is placed here, before placement, and the placer's own pin
# placement is left out. Each bus runs in bit order along its edge, from south
# to north on the west and east edges and from west to east on the north edge,
# so that no bus crosses itself on its way in.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set centre [expr {$die_width / 2}]
set spine $::env(TOP_SPINE_HEIGHT_UM)

# Bits of a bus by name, in index order; a scalar port is its own bus.
proc bus {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set pin [$bterm getName]
        if {$pin eq $name} {
            return [list $pin]
        }
        if {[regexp {^(.*)\[(\d+)\]$} $pin -> base index] && $base eq $name} {
            lappend bits [list $index $pin]
        }
    }
    if {![llength $bits]} {
        error "pins_in_order.tcl: no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc bits {name first last} {
    lrange [bus $name] $first $last
}

# Pins at an even pitch on the layer's tracks, centred on a point of the edge.
proc place_edge {pins edge layer centre pitch} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set track_offset 0.012
    set track_pitch 0.048
    set first [expr {$centre - ([llength $pins] - 1) * $pitch / 2.0}]
    set index 0
    foreach pin $pins {
        set along [expr {$first + $index * $pitch}]
        set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list [expr {double([$die xMax]) / $units}] $along] }
            north { set location [list $along [expr {double([$die yMax]) / $units}]] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
    puts "pins_in_order.tcl: $edge edge, [llength $pins] pins on $layer from [lindex $pins 0] to [lindex $pins end]"
}

# LANE COLUMNS
# The lanes are not placed yet, so the first channel is found from the lane
# outline and count, as lanes.tcl places them.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lzc_lane"} { lappend lanes $inst }
}
set master [[lindex $lanes 0] getMaster]
set lane_width [expr {double([$master getWidth]) / $units}]
set columns [expr {([llength $lanes] + 1) / 2}]
set channel $::env(TOP_LANE_CHANNEL_UM)
set span [expr {$columns * $lane_width + ($columns - 1) * $channel}]
set west [expr {round(($die_width - $span) / 2 / 0.054) * 0.054}]
set first_channel [expr {$west + $lane_width + $channel / 2}]

# WEST EDGE
# The input stream and the scan inputs stand within the spine's height, beside
# the splitter at the spine's west end. The stream's control pins are at the
# middle of its data bus.
set spine_middle [expr {$die_height / 2}]
set west_pins [concat [bits scan_in 0 19] [bits s_axis_tdata 0 63] \
    [bus s_axis_tvalid] [bus s_axis_tready] [bus s_axis_tlast] \
    [bits s_axis_tdata 64 127] [bits scan_in 20 39]]
place_edge $west_pins west M4 $spine_middle 0.384

# EAST EDGE
# The output stream and the scan outputs, beside the stitcher at the spine's
# east end.
set east_pins [concat [bits scan_out 0 19] [bits m_axis_tdata 0 63] \
    [bus m_axis_tvalid] [bus m_axis_tready] [bus m_axis_tlast] [bus m_axis_tuser] \
    [bus m_axis_tkeep] [bits m_axis_tdata 64 127] [bits scan_out 20 39]]
place_edge $east_pins east M4 $spine_middle 0.336

# NORTH EDGE
# The AHB port over the channel between lanes 0 and 1, which takes its wires
# down to the AHB block in the spine. The core clock, the reset and the test
# controls at the centre, over the centre channel.
set ahb_pins [concat [bus ahb_hclk] [bus ahb_hresetn] [bus ahb_hsel] [bus ahb_htrans] \
    [bus ahb_hwrite] [bus ahb_hsize] [bus ahb_hready] [bus ahb_haddr] [bus ahb_hwdata] \
    [bus ahb_hrdata] [bus ahb_hreadyout] [bus ahb_hresp]]
place_edge $ahb_pins north M5 $first_channel 0.528
place_edge {scan_mode scan_en clk rst_n} north M5 $centre 1.2

# Every signal pin must have been placed once.
set placed [concat $west_pins $east_pins $ahb_pins {scan_mode scan_en clk rst_n}]
if {[llength [lsort -unique $placed]] != [llength $placed]} {
    error "pins_in_order.tcl: a pin is placed twice"
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        error "pins_in_order.tcl: [$bterm getName] is not placed"
    }
}
puts "pins_in_order.tcl: [llength $placed] pins placed"
