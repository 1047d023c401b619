# LANE CLOCK PINS
# The tree builder balances a lane's clock pin against the top's registers
# only roughly (the lanes next to the root came 40 ps early), and the lanes'
# own registers spread 50 to 60 ps behind the pin at SS. Each lane's pin is
# delayed by buffers in front of it, about 26 ps each, while the middle of its
# registers' arrivals (pin plus the view's min_ and max_clock_tree_path) stands
# more than half a buffer before the top registers' mean at the slow corner.
# With estimated wires the top registers read 20 to 40 ps later against the
# lane pins than once extracted (runs top-10 and top-11), so the pins are
# aimed 20 ps earlier than that.
source $::env(TOP_FLOW)/report_stage.tcl

set balance_buffer BUFx4_ASAP7_75t_L
set balance_limit 6
set extraction_offset 20.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [top_lane_insertion $::env(TOP_LANE_SLOW_LIB)] earliest latest
set registers [dict get [::clock_arrival::sinks core_clk] slow]
set target [expr {[::clock_arrival::mean $registers] - ($earliest + $latest) / 2.0 - $extraction_offset}]
puts [format "clock_balance.tcl: top registers at %.1f ps, lane pins aimed at %.1f ps" \
    [::clock_arrival::mean $registers] $target]

set index 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set lane [$inst getName]
    set pin [get_pins $lane/clk]
    set box [[$inst findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set arrival [top_clock_arrival $pin slow]
    set before $arrival
    set added 0
    while {$target - $arrival > 13 && $added < $balance_limit} {
        insert_buffer -buffer_cell $balance_buffer -load_pins $pin -location [list $x $y] \
            -buffer_name lane_clock_delay_$index -net_name lane_clock_delay_$index
        incr index
        incr added
        estimate_parasitics -placement
        set arrival [top_clock_arrival $pin slow]
    }
    puts [format "clock_balance.tcl: %s clock pin %.1f ps, %d buffers, now %.1f ps" $lane $before $added $arrival]
}
detailed_placement
estimate_parasitics -placement
