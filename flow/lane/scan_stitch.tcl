set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One chain for each quarter of the scan flops, from west to east.
set chain_count 4
set band [expr {round(5.4 * $dbu)}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch.tcl: $flop_count scan flops"
}
set flops [lsort -integer -index 1 $flops]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set port_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set stripe [lrange $flops $first $last]
  set middle [lindex $stripe [expr {[llength $stripe] / 2}] 1]

  # ORDER ALONG THE STRIPE
  # Flops on one clock net (one clock gate, or clk itself) stay together, so
  # that each scan input and the flop before it share a branch of the tree.
  # Across gates, the ends of a link see 80 to 100 ps of clock path apart,
  # whose derating and skew left half of such links short of hold (run
  # lane-14). The groups follow the serpentine by their centres, up the west
  # half and back down the east half, and each group is walked from the flop
  # nearest to the last one.
  set groups {}
  foreach flop $stripe {
    set clock_net [[[lindex $flop 0] findITerm CLK] getNet]
    dict lappend groups [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}] $flop
  }
  set keyed {}
  dict for {clock members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set x [expr {$sum_x / [llength $members]}]
    set row_band [expr {$sum_y / [llength $members] / $band}]
    if {$x < $middle} {
      set step $row_band
      set along [expr {$row_band % 2 ? -$x : $x}]
    } else {
      set step [expr {1000000 - $row_band}]
      set along [expr {$row_band % 2 ? $x : -$x}]
    }
    lappend keyed [list $members $step $along]
  }
  set pin [[$block findBTerm scan_in\[$chain\]] getBBox]
  set here_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set here_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set ordered {}
  foreach group [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    set left [lindex $group 0]
    while {[llength $left]} {
      set nearest 0
      set best -1
      set index 0
      foreach member $left {
        set distance [expr {abs([lindex $member 1] - $here_x) + abs([lindex $member 2] - $here_y)}]
        if {$best < 0 || $distance < $best} {
          set nearest $index
          set best $distance
        }
        incr index
      }
      lassign [lindex $left $nearest] inst here_x here_y
      lappend ordered [list $inst]
      set left [lreplace $left $nearest $nearest]
    }
  }

  # STITCH
  # QN feeds the next SI, so every stage inverts.
  set previous [port_net scan_in\[$chain\]]
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the chain output low, maybe behind a port buffer. The chain
  # takes the tie's place, and the tie goes once nothing else reads it.
  set out [$block findBTerm scan_out\[$chain\]]
  set load $out
  set net [$out getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} break
    if {![string match BUF* [$master getName]]} {
      error "scan_stitch.tcl: scan_out\[$chain\] is driven by [[$driver getInst] getName], not a tie"
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  if {$net ne "NULL"} {
    $load disconnect
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
    }
  }

  # A tie straight at the port leaves the chain's last flop driving it, while
  # every output port has a buffer of its own: put one in at the port.
  if {$load eq $out} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
    set port_net [odb::dbNet_create $block scan_out_port_$chain]
    $out connect $port_net
    [$buffer findITerm Y] connect $port_net
    set load [$buffer findITerm A]
    set pin [$out getBBox]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }
  $load connect $previous
  puts "scan_stitch.tcl: chain $chain has [llength $ordered] flops"
}
if {$port_buffers} {
  global_connect
  puts "scan_stitch.tcl: $port_buffers scan outputs buffered at their ports"
}
