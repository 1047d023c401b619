# Each level's release, the rules of the flow that made the top, and the
# constraints that each level's func and shift files were written from.
lassign $argv folder lane_run top_run top_release top_rules lane_release
set sources [lrange $argv 6 end]
if {$top_release eq ""} { set top_release 1.0 }
if {$top_rules eq ""} { set top_rules flow/top/top.mk }
if {$lane_release eq ""} { set lane_release 1.0 }

proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

if {[llength $sources] != 4} {
  fail "four constraints sources expected (lane func and shift, top func and shift), [llength $sources] given"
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
    set sources [lassign $sources source]
    dict set views $level.$mode.sdc [list $level "flow/handoff/constraints.tcl from $source"]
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
  set release [expr {$level eq "lzc_lane" ? $lane_release : $top_release}]
  set sha256 [lindex [exec sha256sum [file join $folder $name]] 0]
  puts $csv "$name,$level,\"$generator\",$release,$run,$sha256"
}
close $csv
file rename -force [file join $folder manifest.csv.new] [file join $folder manifest.csv]
puts "handoff: [dict size $views] views listed in $folder/manifest.csv"
