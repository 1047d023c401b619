# The lane's views are release 1.0's in every release; the top's release and
# the rules of the flow that made it are given.
lassign $argv folder lane_run top_run top_release top_rules
if {$top_release eq ""} { set top_release 1.0 }
if {$top_rules eq ""} { set top_rules flow/top/top.mk }

proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

# VIEWS
set views {}
foreach level {lzc_lane lzc_top} {
  set flow [expr {$level eq "lzc_lane" ? "lane flow" : ($top_rules eq "flow/top/top.mk" ? "top flow" : "ECO flow")}]
  set rules [expr {$level eq "lzc_lane" ? "flow/lane/lane.mk" : $top_rules}]
  dict set views $level.gds [list $level "$flow, finish stage ($rules)"]
  dict set views $level.v [list $level "$flow, finish stage, scan chains stitched ($rules)"]
  dict set views $level.flow.sdc [list $level "$flow, functional constraints as written for the final database ($rules)"]
  foreach mode {func shift} {
    dict set views $level.$mode.sdc [list $level "flow/handoff/constraints.tcl from constraints/$level.$mode.sdc"]
  }
  foreach corner {SS FF TT} {
    dict set views ${level}_$corner.spef [list $level "flow/handoff/extract.tcl, $corner"]
  }
}
dict set views lzc_lane.lef {lzc_lane "lane views, slow corner session (flow/lane/lane.mk)"}
dict set views lzc_top.lef {lzc_top "flow/handoff/abstract.tcl"}
foreach {corner session} {SS slow FF fast TT typical} {
  dict set views lzc_lane_$corner.lib [list lzc_lane "lane views, $session corner session (flow/lane/lane.mk)"]
  dict set views lzc_top_$corner.lib [list lzc_top "flow/handoff/timing_model.tcl, $corner session"]
}
dict set views macro_map.rst {lzc_top "scripts/macro_map.py"}

# Every view must be there, and nothing else.
set present [lmap path [glob -nocomplain -types f -directory $folder *] {file tail $path}]
foreach name [dict keys $views] {
  if {$name ni $present || [file size [file join $folder $name]] == 0} {
    fail "$folder/$name is missing or empty"
  }
}
foreach name $present {
  if {![dict exists $views $name] && $name ne "manifest.csv"} {
    fail "$folder/$name is no hand-off view"
  }
}

set csv [open [file join $folder manifest.csv.new] w]
puts $csv "file,level,generator,release,run,sha256"
foreach name [lsort [dict keys $views]] {
  lassign [dict get $views $name] level generator
  set run [expr {$level eq "lzc_lane" ? $lane_run : $top_run}]
  set release [expr {$level eq "lzc_lane" ? "1.0" : $top_release}]
  set sha256 [lindex [exec sha256sum [file join $folder $name]] 0]
  puts $csv "$name,$level,\"$generator\",$release,$run,$sha256"
}
close $csv
file rename -force [file join $folder manifest.csv.new] [file join $folder manifest.csv]
puts "handoff: [dict size $views] views listed in $folder/manifest.csv"
