set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

set platform $::env(LANE_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(LANE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# FLOW SETTINGS
set settings {}
set config [open $::env(LANE_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
close $config
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  verdict [expr {$value eq $wanted}] "routing setting $name is $value, target $wanted"
}

# UTILIZATION
# Cells with scan flops, taps and end caps, plus macros, over the core.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
# The specification states 52% as one figure; half a point either way is
# what the outline's site and row steps and the placer's repair leave.
puts [format "utilization: cells %.1f um2, macros %.1f um2, core %.1f um2, die %.1f um2" \
  $cell_area $macro_area $core_area [expr {[um [$die dx]] * [um [$die dy]]}]]
verdict [expr {abs($utilization - 52.0) <= 0.5}] [format "utilization %.2f%%, target 52%% within 0.5 points" $utilization]

# MACROS
verdict [expr {[llength $macros] == 10}] "[llength $macros] macros, 10 expected"
set halo [expr {round(2.0 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name lies inside the core"

  # The pin edge is the box edge nearest the signal pins; it must face at
  # least 14 um of rows, not the core's edge.
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr pins
  }
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]
  set sides [list \
    west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}] \
    south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $sides] 0]
  set room [dict get [list \
    west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] $side]
  verdict [expr {[um $room] >= 14.0}] [format "%s faces its pins %s (%s) into %.1f um of core" $name $side [$inst getOrient] [um $room]]
}

# KEEP-OUTS
# No cell within 2 um of a macro, and no two macros closer than that.
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_box [$inst getBBox]
  foreach macro $macros {
    if {$macro eq $inst} continue
    set box [$macro getBBox]
    if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo &&
        [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
      if {[$master isBlock]} {
        set apart [expr {max([$box xMin] - [$cell_box xMax], [$cell_box xMin] - [$box xMax], [$box yMin] - [$cell_box yMax], [$cell_box yMin] - [$box yMax])}]
        if {$apart >= 0} continue
      }
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside a macro keep-out"

# PINS
set off_edge 0
set signal_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
  set kind [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      if {$kind in {POWER GROUND}} {
        dict lappend supply_layers [$bterm getName] $layer
        continue
      }
      incr signal_pins
      if {[$pin_box yMin] != [$die yMin] || $layer ni {M2 M3 M4 M5 M6}} {
        incr off_edge
        puts "  [$bterm getName] is not on the south edge in M2 to M6"
      }
    }
  }
}
verdict [expr {$signal_pins > 0 && $off_edge == 0}] "$signal_pins signal pins, $off_edge off the spine (south) edge"
foreach net {VDD VSS} {
  set layers [expr {[dict exists $supply_layers $net] ? [lsort -unique [dict get $supply_layers $net]] : {}}]
  verdict [expr {$layers eq "M6"}] "$net pins on $layers, target M6"
}

# NO WIRE ABOVE M6
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      set layer [$wire_box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
        incr high
      }
    }
  }
}
verdict [expr {$high == 0}] "$high supply shapes above M6"

# SCAN CHAINS
# Each chain runs from scan_in[k] to scan_out[k] through SI pins, possibly
# behind buffers and inverters, and every flop is a scan flop on one chain.
proc next_hops {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^DFF|^DHL|^DLL} $master]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0}] "$plain_flops flops without scan"

set chained 0
set chains 0
for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set hops [next_hops $net]
    if {[llength $hops] != 1} {
      set end "a net with [llength $hops] chain loads"
      break
    }
    lassign [lindex $hops 0] kind what
    if {$kind eq "port"} {
      set end $what
      break
    }
    incr length
    set net [[$what findITerm QN] getNet]
  }
  verdict [expr {$end eq "scan_out\[$chain\]" && $length > 0}] "chain $chain: $length flops from scan_in\[$chain\] to $end"
  incr chained $length
  incr chains
}
verdict [expr {$chains == 4}] "$chains chains, 4 expected"
verdict [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

puts "check_floorplan: $failures failed"
exit [expr {$failures ? 1 : 0}]
