source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement
set out $::env(REPORTS_DIR)/top_place

# CELLS AND AREA
set block [ord::get_db_block]
set cells 0
set area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set file [open $out.cells.rpt w]
puts $file [format "standard cells (taps left out): %d, area %.1f um2" $cells $area]
close $file
report_design_area >> $out.cells.rpt
report_cell_usage >> $out.cells.rpt

# SLACK
report_worst_slack -max > $out.slack.rpt
report_tns -max >> $out.slack.rpt
report_worst_slack -min >> $out.slack.rpt
report_checks -path_delay max -scene slow -group_path_count 40 -endpoint_path_count 1 \
    -format end >> $out.slack.rpt

# WORST PATHS AND THEIR LENGTH
# Manhattan distance from the launching pin to the capturing pin, to tell long
# hops on the spine from deep logic.
proc location {pin} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set name [get_full_name $pin]
    if {[string match */* $name]} {
        set box [[sta::sta_to_db_pin $pin] getBBox]
    } else {
        set box [[$block findBTerm $name] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
set file [open $out.hops.rpt w]
puts $file [format "%-9s %-9s %-60s %-60s" "slack/ps" "length/um" start end]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path endpoint]]
    lassign [location [$path startpoint]] x0 y0
    lassign [location [$path endpoint]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set slack [sta::time_sta_ui [$path slack]]
    puts $file [format "%-9.1f %-9.1f %-60s %-60s" $slack $length $start $end]
}
close $file
report_checks -path_delay max -scene slow -group_path_count 3 -fields {fanout capacitance slew} \
    -digits 1 > $out.paths.rpt

# SPINE HOPS
# Worst path of each register-to-register hop that crosses the spine: the
# cycles of a window read from the lane's request to its response, the
# window writes from the splitter, and the stitcher's reads of the lanes.
set hops {
    "read 0-1 request to column"   {*u_lane*/clk}                {u_crossbar.column_*}
    "read 1-2 column to arbiter"   {u_crossbar.column_*}         {u_crossbar.g_* u_crossbar.select_* u_crossbar.bkq_* u_crossbar.xrs_credit*}
    "read 2-3 grant to bank lane"  {u_crossbar.bkq_*}            {*u_lane*/bkq_*}
    "read 5-6 bank lane to column" {*u_lane*/clk}                {u_crossbar.bank_*}
    "read 6-7 column to return"    {u_crossbar.bank_*}           {u_crossbar.return_*}
    "read 7-8 return to column"    {u_crossbar.return_*}         {u_crossbar.xrs_*}
    "read 8-9 column to lane"      {u_crossbar.xrs_*}            {*u_lane*/xrs_*}
    "write, splitter to lane"      {u_splitter.*}                {*u_lane*/wr_*}
    "stitcher, lane to group"      {*u_lane*/clk}                {u_stitcher.*.group_*}
    "stitcher, west group onward"  {u_stitcher.*.group_west*}    {u_stitcher.*}
}
set file [open $out.spine.rpt w]
puts $file [format "%-30s %9s %10s  %s" hop "slack/ps" "length/um" "start -> end"]
foreach {hop from to} $hops {
    set from_objects [expr {[string match */* [lindex $from 0]] ? [get_pins $from] : [get_cells $from]}]
    set to_objects [expr {[string match */* [lindex $to 0]] ? [get_pins $to] : [get_cells $to]}]
    set path [lindex [find_timing_paths -from $from_objects -to $to_objects -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        puts $file [format "%-30s %9s" $hop "no path"]
        continue
    }
    lassign [location [$path startpoint]] x0 y0
    lassign [location [$path endpoint]] x1 y1
    puts $file [format "%-30s %9.1f %10.1f  %s -> %s" $hop [sta::time_sta_ui [$path slack]] \
        [expr {abs($x1 - $x0) + abs($y1 - $y0)}] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
close $file

# CONGESTION
# The global route is not kept.
global_route -congestion_report_file $out.congestion.rpt -allow_congestion -verbose

# SLACK ON THE GLOBAL ROUTE
# The placement estimate prices every wire at one average layer; the global
# route puts the long spine wires on M4 to M7, which are less resistive.
estimate_parasitics -global_routing
report_worst_slack -max > $out.slack_routed.rpt
report_tns -max >> $out.slack_routed.rpt
report_checks -path_delay max -scene slow -group_path_count 40 -endpoint_path_count 1 \
    -format end >> $out.slack_routed.rpt
report_checks -path_delay max -scene slow -group_path_count 1 -fields {fanout capacitance slew} \
    -digits 1 > $out.paths_routed.rpt

# PICTURE
write_def $::env(RESULTS_DIR)/3_6_place_repair_timing.def
