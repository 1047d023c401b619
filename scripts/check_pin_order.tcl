# INPUT
# A database, or a DEF read over the technology LEF.
set design $::env(PIN_ORDER_DESIGN)
if {![file isfile $design] || [file size $design] == 0} {
  puts "FAIL $design is missing or empty"
  exit 1
}
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $::env(PIN_ORDER_TECH_LEF)
  read_def $design
}
set block [ord::get_db_block]
set die [$block getDieArea]

# BUSES
# A port named NAME[i] is bit i of bus NAME; scalar ports are left out.
set buses {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> bus index]} {
    dict lappend buses $bus [list $index $bterm]
  }
}
if {[dict size $buses] == 0} {
  puts "FAIL no bus among the [llength [$block getBTerms]] ports of $design"
  exit 1
}

# EDGE AND PLACE ALONG IT
# Bits must rise with the coordinate along the edge: from south to north on
# the west and east edges, from west to east on the north and south edges.
proc edge_place {bterm die} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    return [list none "[llength $boxes] placed shapes"]
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] == [$die xMin]} { return [list west $y] }
  if {[$box xMax] == [$die xMax]} { return [list east $y] }
  if {[$box yMin] == [$die yMin]} { return [list south $x] }
  if {[$box yMax] == [$die yMax]} { return [list north $x] }
  return [list none "inside the die at ($x, $y)"]
}

set failed 0
set units [$block getDbUnitsPerMicron]
foreach bus [lsort [dict keys $buses]] {
  set bits [lsort -integer -index 0 [dict get $buses $bus]]
  set edges {}
  set problems {}
  set reversals 0
  set previous {}
  foreach bit $bits {
    lassign $bit index bterm
    lassign [edge_place $bterm $die] edge along
    if {$edge eq "none"} {
      lappend problems "[$bterm getName] is not on an edge ($along)"
      continue
    }
    lappend edges $edge
    if {$previous ne "" && $along <= $previous} {
      incr reversals
      if {$reversals <= 3} {
        lappend problems [format "%s at %.3f um is not past the bit before it at %.3f um" \
          [$bterm getName] [expr {$along / $units}] [expr {$previous / $units}]]
      }
    }
    set previous $along
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] > 1} {
    lappend problems "bits on the [join $edges { and }] edges"
  }
  set summary "$bus\[[lindex $bits 0 0]:[lindex $bits end 0]\], [llength $bits] bits on the [join $edges {, }] edge"
  if {[llength $problems] || $reversals} {
    puts "FAIL $summary, $reversals out of bit order"
    foreach problem $problems {
      puts "  $problem"
    }
    incr failed
  } else {
    puts "PASS $summary, in bit order"
  }
}

puts "check_pin_order: [dict size $buses] buses, $failed failed"
exit [expr {$failed ? 1 : 0}]
