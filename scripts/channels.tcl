# Usage: tclsh scripts/channels.tcl TOP.def LANE.lef
# Channels of the placed top: the gap between each pair of neighbouring lane
# instances in a row, against the specification's limit of 12 um. The lanes
# stand in two rows around the spine; the spine's height is printed too.
set limit 12.0

proc fail {message} {
  puts "channels: FAIL, $message"
  exit 1
}

if {[llength $argv] != 2} {
  fail "usage: tclsh scripts/channels.tcl TOP.def LANE.lef"
}
lassign $argv top_def lane_lef

# LANE OUTLINE
if {![file readable $lane_lef]} {
  fail "cannot read $lane_lef"
}
set file [open $lane_lef]
set text [read $file]
close $file
if {![regexp {MACRO\s+lzc_lane\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> lane_width lane_height]} {
  fail "no SIZE of lzc_lane in $lane_lef"
}

# LANE INSTANCES
if {![file readable $top_def]} {
  fail "cannot read $top_def"
}
set file [open $top_def]
set units 0
set declared -1
set read 0
set ended 0
set statement ""
set lanes {}
while {[gets $file line] >= 0} {
  if {$declared < 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units
    regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} {
    set ended 1
    break
  }
  append statement " " [string trim $line]
  if {![string match *\; $statement]} continue
  if {![regexp {^\s*-\s+(\S+)\s+(\S+)\s} $statement -> name master]} {
    close $file
    fail "unparsed component in $top_def: [string range [string trim $statement] 0 120]"
  }
  incr read
  if {$master eq "lzc_lane"} {
    if {![regexp {\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\s} $statement -> status x y orientation]} {
      close $file
      fail "lane $name is not placed: [string range [string trim $statement] 0 120]"
    }
    lappend lanes [list $name $x $y $orientation]
  }
  set statement ""
}
close $file
if {$units <= 0} {
  fail "$top_def gives no UNITS DISTANCE MICRONS before its components"
}
if {$declared < 0 || !$ended} {
  fail "$top_def has no complete COMPONENTS section"
}
if {$read != $declared} {
  fail "$top_def declares $declared components and holds $read"
}
if {[llength $lanes] < 2} {
  fail "$top_def holds [llength $lanes] lzc_lane instances"
}

# BOXES
# A DEF location is the lower left corner of the oriented outline.
set boxes {}
foreach lane $lanes {
  lassign $lane name x y orientation
  set x0 [expr {double($x) / $units}]
  set y0 [expr {double($y) / $units}]
  if {$orientation in {N S FN FS}} {
    set width $lane_width
    set height $lane_height
  } else {
    set width $lane_height
    set height $lane_width
  }
  lappend boxes [list $name $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}] $orientation]
}

# ROWS
# Lanes whose outlines overlap in y stand in one row.
set rows {}
foreach box [lsort -real -index 2 $boxes] {
  set placed 0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row [lindex $rows $index]
    set first [lindex $row 0]
    if {[lindex $box 2] < [lindex $first 4] && [lindex $box 4] > [lindex $first 2]} {
      lset rows $index [linsert $row end $box]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend rows [list $box]
  }
}
if {[llength $rows] != 2} {
  fail "the lanes stand in [llength $rows] rows, the floorplan has two around the spine"
}

set failures 0
set widest 0.0
foreach row $rows label {lower upper} {
  set row [lsort -real -index 1 $row]
  puts "$label row: [join [lmap box $row {format "%s (%s)" [lindex $box 0] [lindex $box 5]}] {, }]"
  for {set index 1} {$index < [llength $row]} {incr index} {
    set west [lindex $row [expr {$index - 1}]]
    set east [lindex $row $index]
    set gap [expr {[lindex $east 1] - [lindex $west 3]}]
    set widest [expr {max($widest, $gap)}]
    set verdict [expr {$gap >= 0 && $gap <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failures
    }
    puts [format "  channel %s to %s: %.3f um, limit %.0f um  %s" [lindex $west 0] [lindex $east 0] $gap $limit $verdict]
  }
}

# SPINE
set lower_top [tcl::mathfunc::max {*}[lmap box [lindex $rows 0] {lindex $box 4}]]
set upper_bottom [tcl::mathfunc::min {*}[lmap box [lindex $rows 1] {lindex $box 2}]]
set spine [expr {$upper_bottom - $lower_top}]
puts [format "spine between the rows: %.3f um high" $spine]
if {$spine <= 0} {
  fail "the lane rows overlap"
}

puts [format "widest channel %.3f um, limit %.0f um" $widest $limit]
if {$failures} {
  puts "channels: FAIL"
  exit 1
}
puts "channels: PASS"
