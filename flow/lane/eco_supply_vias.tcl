# ECO ON THE ROUTED LANE: SUPPLY VIAS AT THE MEMORIES' PIN EDGES
#
# A memory's signal pins are 24 nm M4 squares along one long edge, and its M4
# supply bars stop 24 nm short of that edge. Where a core M5 strap passes over
# the pin edge (the column of memories at the core's west side, whose east edge
# lies under a strap), the grid drops a supply via on each bar right at the
# edge. The via's M4 enclosure then ends 37 nm from the wire that the router
# brings to the neighbouring pin, against the deck's 40 nm (rule M4.S.2, found
# by the top's DRC inside lanes 1, 2, 5 and 6, run top-13). The router does not
# see the clash, since the macro's pins and bars are 24 nm apart in its LEF.
#
# This stage removes every supply via with an M4 shape whose edge comes closer
# than CLEARANCE to a memory's pin edge, on the routed database, and writes it
# back for the finishing stage. Each bar keeps its vias to the other straps
# that cross the macro. No signal wire and no cell is touched, so timing and
# the lane's views are unchanged.
#
# Input LANE_ECO_IN (routed database), output LANE_ECO_OUT; the count removed is
# printed, and the stage fails if it finds no memory or if a via is left.

set clearance_um 0.100

read_db $::env(LANE_ECO_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($clearance_um * $dbu)}]
set m4 [$tech findLayer M4]

# The pin edge of each memory: west in R0 and MX, east when mirrored in y.
set edges {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set edge [expr {$orient eq "MY" || $orient eq "R180" ? [$box xMax] : [$box xMin]}]
  lappend edges [list [$inst getName] $edge [$box yMin] [$box yMax]]
}
if {[llength $edges] == 0} {
  puts "eco_supply_vias: no memory found"
  exit 1
}

# The M4 shapes of a via placed in a special wire, in the database's units.
proc via_m4_boxes {sbox m4} {
  set boxes {}
  set via [$sbox getTechVia]
  if {$via eq "NULL"} { set via [$sbox getBlockVia] }
  if {$via eq "NULL"} { return {} }
  set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
  set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
  foreach shape [$sbox getViaBoxes] {
    if {[$shape getTechLayer] eq $m4} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc near_edge {boxes edges clearance} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach edge $edges {
      lassign $edge name ex ey0 ey1
      if {$y1 < $ey0 || $y0 > $ey1} continue
      set gap [expr {$x0 > $ex ? $x0 - $ex : ($x1 < $ex ? $ex - $x1 : 0)}]
      if {$gap < $clearance} { return $name }
    }
  }
  return ""
}

set removed 0
set per_macro [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set doomed {}
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set boxes [via_m4_boxes $sbox $m4]
      if {$boxes eq {}} continue
      set name [near_edge $boxes $edges $clearance]
      if {$name ne ""} {
        lappend doomed $sbox
        dict incr per_macro "$net_name [string map {\\ {}} $name]"
      }
    }
    foreach sbox $doomed {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}

# Nothing may be left within the clearance.
set left 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [near_edge [via_m4_boxes $sbox $m4] $edges $clearance] ne ""} { incr left }
    }
  }
}
dict for {key count} $per_macro { puts "eco_supply_vias: $key: $count vias removed" }
puts "eco_supply_vias: $removed supply vias removed within [format %.3f $clearance_um] um of a memory's pin edge, $left left"
if {$left != 0} { exit 1 }

write_db $::env(LANE_ECO_OUT)
