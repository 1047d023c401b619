source [file join [file dirname [info script]] .. flow handoff common.tcl]

set mode [setting PATHS_MODE]
set corner [setting PATHS_CORNER]
set check [setting PATHS_CHECK]
set side [dict get {setup max hold min} $check]

# FINAL DATABASE
read_libraries [setting PATHS_LIBERTY]
read_db [readable [setting PATHS_DB]]
read_spef [readable [setting PATHS_SPEF]]
set design [current_design]
check_parasitics "$design $corner"

# CONSTRAINTS
# The mode's own constraints, with the clock tree counted as built for the
# port budgets, as at sign-off.
set ::clock_tree_built 1
read_sdc [readable [setting PATHS_SDC]]
set_propagated_clock [all_clocks]

set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
if {![llength $paths]} {
  handoff_fail "$design $mode $corner: no constrained $check path"
}

set out [open [setting PATHS_OUT] w]
puts $out [format "%s, %s mode, %s %s: WNS %.1f ps, TNS %.1f ps" $design $mode $corner $check \
  [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
puts $out ""

# TEN WORST ENDPOINTS
puts $out [format "%9s  %-9s  %s" "Slack" "Clock" "Endpoint (startpoint)"]
foreach path [lrange $paths 0 9] {
  set clock [get_property $path endpoint_clock]
  puts $out [format "%9.1f  %-9s  %s (%s)" [get_property $path slack] \
    [expr {$clock eq "NULL" ? "-" : [get_name $clock]}] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
puts $out ""

# WORST PATH
set worst [lindex $paths 0]
with_output_to_variable report {
  report_checks -from [get_property $worst startpoint] -to [get_property $worst endpoint] -path_delay $side \
    -group_path_count 1 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
}
puts $out [string trim $report]
close $out
puts [format "paths: %s %s %s %s worst %.1f ps" $design $mode $corner $check [get_property $worst slack]]
