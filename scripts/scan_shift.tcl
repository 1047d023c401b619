# Scan chains of a final netlist, traced for the shift simulation from each
# scan_in[k] through buffers, inverters and scan flops to scan_out[k]. Fails
# on a chain that misses its own output, a chain count other than the plan's,
# or a flop off the chains; otherwise writes one line a chain (index, flops,
# inverting stages) for the testbench. The SCAN_* settings come from
# scripts/own_checks.mk.

proc scan_fail {message} {
  puts "scan chains: FAIL, $message"
  exit 1
}

foreach name {SCAN_DESIGN SCAN_LIBERTY SCAN_NETLISTS SCAN_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    scan_fail "$name is not set"
  }
}
set design $::env(SCAN_DESIGN)

foreach liberty $::env(SCAN_LIBERTY) {
  if {![file readable $liberty]} {
    scan_fail "cannot read $liberty"
  }
  read_liberty $liberty
}
foreach netlist $::env(SCAN_NETLISTS) {
  if {![file readable $netlist]} {
    scan_fail "cannot read $netlist"
  }
  read_verilog $netlist
}
link_design $design

# CHAIN COUNT
# Four chains a lane, and eight of the top's own beside those of its lanes.
set lanes [llength [get_cells -quiet -hierarchical -filter "ref_name == lzc_lane" *]]
if {$design eq "lzc_top"} {
  if {$lanes == 0} {
    scan_fail "lzc_top holds no lzc_lane instance"
  }
  set chains [expr {4 * $lanes + 8}]
} else {
  set chains 4
}
foreach direction {in out} {
  set width [llength [get_ports -quiet scan_$direction*]]
  if {$width != $chains} {
    scan_fail "$design has $width scan_$direction bits, the plan gives $chains"
  }
}

# FLOPS
set scan_flops 0
set plain {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_sequential]} continue
  set master [get_property $cell ref_name]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    # The reset synchronizer's flops have an asynchronous reset, which no
    # scan flop of the kit has, and stay off the chains.
    if {[string match DFFASR* $master]} continue
    dict incr plain $master
  }
}
if {$scan_flops == 0} {
  scan_fail "$design holds no scan flop"
}

# TRACE
# The chain stages reached from a pin over one net and any buffers or
# inverters behind it: {flop SI-pin inversions} or {port name inversions}.
proc stages {from} {
  set found {}
  set fronts [list [list $from 0]]
  while {[llength $fronts]} {
    set fronts [lassign $fronts front]
    lassign $front pin inversions
    # A net stands for its loads, across the hierarchy.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_fanout -from $net -pin_levels 1 -trace_arcs all] {
      if {[get_property $load is_port]} {
        if {[string match scan_out* [get_full_name $load]]} {
          lappend found [list port [get_full_name $load] $inversions]
        }
        continue
      }
      if {[get_property $load direction] ne "input"} continue
      set cell [get_property $load instance]
      set master [get_property $cell ref_name]
      if {[string match SDF* $master]} {
        if {[get_property $load lib_pin_name] eq "SI"} {
          lappend found [list flop $load $inversions]
        }
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend fronts [list [get_pins -of_objects $cell -filter "direction == output"] $inversions]
      } elseif {[string match INV* $master]} {
        lappend fronts [list [get_pins -of_objects $cell -filter "direction == output"] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

set failures 0
set chained 0
set lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pin [get_ports "scan_in\[$chain\]"]
  set flops 0
  set inversions 0
  set end ""
  while {$flops <= $scan_flops} {
    set next [stages $pin]
    if {[llength $next] != 1} {
      set end "[llength $next] chain loads after [get_full_name $pin]"
      break
    }
    lassign [lindex $next 0] kind object stage_inversions
    incr inversions $stage_inversions
    if {$kind eq "port"} {
      set end $object
      break
    }
    incr flops
    # SDFH has only QN, so every flop inverts.
    set cell [get_property $object instance]
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $pin lib_pin_name] eq "QN"} {
      incr inversions
    }
  }
  set verdict [expr {$end eq "scan_out\[$chain\]" && $flops > 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "chain %2d: %5d flops, %5d inverting stages, scan_in\[%d\] to %s  %s" $chain $flops $inversions $chain $end $verdict]
  incr chained $flops
  lappend lines "$chain $flops $inversions"
}

puts "$chained of $scan_flops scan flops on the $chains chains"
if {$chained != $scan_flops} {
  incr failures
}
if {[dict size $plain]} {
  puts "flops without scan: $plain"
  incr failures
}
if {$failures} {
  scan_fail "$design, $failures faults"
}

set file [open $::env(SCAN_CHAINS) w]
puts $file [join $lines \n]
close $file
puts "scan chains: PASS, $design, $chains chains written to $::env(SCAN_CHAINS)"
