# Usage: tclsh scripts/slvt_share.tcl LANE.def TOP.def
# SLVT cells as a share of all cells of the lane, of the top and of the whole
# engine (every lane copy counted), against the specification's limit of 35%.
# Fillers, decaps and taps are physical cells only and are not counted.
set limit 35.0

proc fail {message} {
  puts "slvt_share: FAIL, $message"
  exit 1
}

if {[llength $argv] != 2} {
  fail "usage: tclsh scripts/slvt_share.tcl LANE.def TOP.def"
}
lassign $argv lane_def top_def

# COMPONENTS OF A DEF
# Returns a dictionary of master name to count. Every statement of the
# section must be read, and their count must be the one the section declares.
proc components {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set file [open $path]
  set declared -1
  set masters {}
  set statement ""
  set read 0
  set ended 0
  while {[gets $file line] >= 0} {
    if {$declared < 0} {
      if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} continue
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
      fail "unparsed component in $path: [string range [string trim $statement] 0 120]"
    }
    dict incr masters $master
    incr read
    set statement ""
  }
  close $file
  if {$declared < 0} {
    fail "$path has no COMPONENTS section"
  }
  if {!$ended} {
    fail "$path ends inside its COMPONENTS section"
  }
  if {[string trim $statement] ne ""} {
    fail "unterminated component in $path: [string range [string trim $statement] 0 120]"
  }
  if {$read != $declared} {
    fail "$path declares $declared components and holds $read"
  }
  return $masters
}

# COUNTS
# Standard cells are the kit's *_ASAP7_75t_* masters; the Vt is the suffix.
proc count {masters} {
  set all 0
  set slvt 0
  dict for {master number} $masters {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master]} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    incr all $number
    if {[string match *_SL $master]} {
      incr slvt $number
    }
  }
  return [list $slvt $all]
}

set failures 0
proc judge {what slvt all} {
  global limit failures
  if {$all == 0} {
    fail "$what holds no standard cell"
  }
  set share [expr {100.0 * $slvt / $all}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%-26s %8d SLVT of %8d cells  %5.1f%%  limit %.0f%%  %s" $what $slvt $all $share $limit $verdict]
}

set lane_masters [components $lane_def]
set top_masters [components $top_def]
lassign [count $lane_masters] lane_slvt lane_all
lassign [count $top_masters] top_slvt top_all
set lanes [expr {[dict exists $top_masters lzc_lane] ? [dict get $top_masters lzc_lane] : 0}]
if {$lanes == 0} {
  fail "$top_def holds no lzc_lane instance"
}

puts "lane: $lane_def"
puts "top:  $top_def"
judge "lane (lzc_lane)" $lane_slvt $lane_all
judge "top (lzc_top, own cells)" $top_slvt $top_all
judge "engine ($lanes lanes and top)" [expr {$lanes * $lane_slvt + $top_slvt}] [expr {$lanes * $lane_all + $top_all}]

if {$failures} {
  puts "slvt_share: FAIL"
  exit 1
}
puts "slvt_share: PASS"
