# Core clock skew across the hierarchy: the latest minus the earliest arrival
# of the core clock's rising edge over every flop and memory clock pin of the
# top and of every lane copy, timed flat, against the specification's 100 ps.
# Arrivals are taken without the OCV derates, which flat timing applies.
set limit 100.0
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

proc skew_fail {message} {
  puts "skew: FAIL, $message"
  exit 1
}

unset_timing_derate
set label "[setting FLAT_CORNER]"

# ARRIVALS
set sinks [all_registers -rise_clock [get_clocks core_clk] -clock_pins]
if {![llength $sinks]} {
  skew_fail "$label: no register is clocked by core_clk"
}
set arrivals {}
set levels {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  set name [get_full_name $pin]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    skew_fail "$label: no clock arrival at $name ($arrival)"
  }
  lappend arrivals [list $name $arrival]
  set level top
  foreach lane $lanes {
    if {[string first "$lane/" $name] == 0} {
      set level $lane
      break
    }
  }
  dict lappend levels $level $arrival
}
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] earliest_pin earliest
lassign [lindex $arrivals end] latest_pin latest
set skew [expr {$latest - $earliest}]

# REPORT
# Each level's earliest, mean and latest arrival show where the spread lies.
puts [format "%s: %d clock pins of core_clk, %d memories among them" $label [llength $arrivals] \
  [llength [lsearch -all -regexp [lmap pin $sinks {get_property [get_property $pin instance] ref_name}] {^fake}]]]
foreach level [lsort [dict keys $levels]] {
  set values [dict get $levels $level]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "  %-18s %6d pins  earliest %7.1f  mean %7.1f  latest %7.1f ps" $level [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
puts [format "  earliest %7.1f ps at %s" $earliest $earliest_pin]
puts [format "  latest   %7.1f ps at %s" $latest $latest_pin]

set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
if {[llength $without]} {
  puts [format "skew: FAIL, %s %.1f ps without parasitics for %s" $label $skew [join $without { and }]]
  exit 1
}
puts [format "skew: %s, %s %.1f ps, limit %.0f ps" $verdict $label $skew $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
