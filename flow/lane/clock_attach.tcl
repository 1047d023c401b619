set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTER TREE
# Nets reached from clk through the tree's buffers alone; those that clock
# registers are the leaves. Gated branches are left out, so that no memory
# waits behind a clock gate.
proc is_tree_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}
set leaves {}
set visited {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_tree_buffer $inst]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers && $driver ne "NULL" && [is_tree_buffer [$driver getInst]]} {
    lappend leaves [$driver getInst]
  }
}
if {![llength $leaves]} {
  error "clock_attach.tcl: no leaf buffer of the register tree found"
}
puts "clock_attach.tcl: [llength $leaves] leaf buffers on the register tree"

# MEMORY CLOCK PINS
# Each memory gets a buffer of its own, fed from the input of the nearest
# leaf buffer, so its clock arrives with the registers around it and no leaf
# carries the memory's pin load. A memory clock pin loads 25 fF, ten times a
# register's, so the buffer is a BUFx12f; it stands outside the memory's halo
# in front of its clock pin.
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set memories {}
foreach entry $::lane_memory_clock_pins {
  lassign $entry name pin
  dict lappend memories $name $pin
}
set index 0
dict for {name pins} $memories {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set offset [expr {round(3.0 * $dbu)}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $offset}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }

  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set loads {}
  foreach pin $pins {
    [$inst findITerm $pin] connect $feed
    lappend loads [get_pins "$name/$pin"]
  }
  set buffer [insert_buffer -buffer_cell $memory_clock_buffer -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name lane_memory_clock_buffer_$index -net_name lane_memory_clock_$index]
  puts "clock_attach.tcl: $name ($pins) fed from [$feed getName] by a $memory_clock_buffer, [format %.1f [expr {$best / double($dbu)}]] um from the leaf"
  incr index
}

# PORT BUDGETS AGAINST THE TREE
# Read the SDC again with the tree built, so that the port delays count from
# the registers' mean clock arrival, then repair and legalize.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(LANE_ROOT)/flow/lane/report_stage.tcl
report_lane_stage 4_cts
