# Flat timing of the engine in one mode at one corner: the top's netlist with
# every lane copy linked in, each level with its own parasitics. Setup and
# hold slack must not be negative. The FLAT_* settings come from
# scripts/own_checks.mk, and skew.tcl sources this file for the loading alone.

proc flat_fail {message} {
  puts "flat timing: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    flat_fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    flat_fail "cannot read $path"
  }
  return $path
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set label "$mode $corner"

# LIBRARIES AND NETLISTS
foreach liberty [setting FLAT_LIBERTY] {
  read_liberty [readable $liberty]
}
read_verilog [readable [setting FLAT_LANE_NETLIST]]
read_verilog [readable [setting FLAT_TOP_NETLIST]]
link_design lzc_top

set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "lzc_lane"} {
    lappend lanes [get_full_name $cell]
  }
}
if {![llength $lanes]} {
  flat_fail "the top netlist holds no lzc_lane instance"
}
puts "$label: [llength $lanes] lanes, [join [lsort $lanes] {, }]"

# A cell that no Liberty file holds would be linked as an empty box and
# drop out of timing. Only physical cells may be such boxes.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ni {NULL ""}} continue
  set master [get_property $cell ref_name]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  dict incr boxes $master
}
if {[dict size $boxes]} {
  flat_fail "cells without a Liberty view: $boxes"
}

# PARASITICS
# Each lane copy gets the lane's own SPEF under its instance path.
# A SPEF given as "none" leaves its level without parasitics, for trials
# only: the run then fails.
set without {}
set top_spef [setting FLAT_TOP_SPEF]
if {$top_spef eq "none"} {
  lappend without top
} else {
  read_spef [readable $top_spef]
}
set lane_spef [setting FLAT_LANE_SPEF]
if {$lane_spef eq "none"} {
  lappend without lanes
} else {
  foreach lane $lanes {
    read_spef -path $lane [readable $lane_spef]
  }
}

# PARASITIC COVERAGE
# Every driver that has loads must have parasitics. Drivers of unloaded nets
# (spare outputs of half adders, for one) have none and do not count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  flat_fail "no parasitic annotation report"
}
set bare 0
set listed [string range $annotation 0 [string first "Found $partial partially" $annotation]-1]
foreach name [lrange [split $listed \n] 1 end] {
  set name [string trim $name]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    flat_fail "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_fanout -from $net -pin_levels 1 -trace_arcs all]] == 0} continue
  incr bare
}
puts "$label: $unannotated drivers without parasitics, $bare of them with loads; $partial drivers with parasitics in part"
if {$bare && ![llength $without]} {
  flat_fail "$label: $bare drivers with loads have no parasitics"
}

# CONSTRAINTS
# The top's constraints with propagated clocks, the tree counted as built for
# the port budgets, as at sign-off.
set ::clock_tree_built 1
read_sdc [readable [setting FLAT_SDC]]
set_propagated_clock [all_clocks]

if {[info exists flat_load_only]} {
  return
}

# SLACK
set failures 0
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    flat_fail "$label $check slack unreadable ($worst, $total)"
  }
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %-5s WNS %9.1f ps  TNS %11.1f ps  %s" $label $check $worst $total $verdict]
  if {$verdict eq "FAIL"} {
    report_checks -path_delay $side -sort_by_slack -group_path_count 10 -format end
  }
}

if {[llength $without]} {
  flat_fail "$label timed without parasitics for [join $without { and }]"
}
if {$failures} {
  puts "flat timing: FAIL, $label"
  exit 1
}
puts "flat timing: PASS, $label"
