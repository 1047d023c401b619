# Placed top: cell count and area, slow-corner slack with the worst paths and
# their lengths, and congestion from a global route that is not kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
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
report_checks -path_delay max -scene slow -group_path_count 40 -endpoint_path_count 1 \
    -format end >> $out.slack.rpt

# WORST PATHS AND THEIR LENGTH
# Distance from the launching pin to the capturing pin, to tell long hops on
# the spine from deep logic.
proc location {pin} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set name [get_full_name $pin]
    if {[string match */* $name]} {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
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

# CONGESTION
global_route -congestion_report_file $out.congestion.rpt -allow_congestion -verbose

# PICTURE
write_def $::env(RESULTS_DIR)/3_place.def
