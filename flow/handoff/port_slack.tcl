source [file join [file dirname [info script]] common.tcl]

proc worst_from {port to delay} {
  set worst ""
  foreach path [find_timing_paths -from $port {*}$to -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc budgeted_inputs {sdc} {
  set ports {}
  foreach {- name} [regexp -all -inline {set_input_delay [^\n]*\[get_ports \{([^\}]+)\}\]} $sdc] {
    dict set ports $name 1
  }
  return [dict keys $ports]
}

# Output ports with a budget, each with the clock that the budget names.
proc budgeted_outputs {sdc} {
  set ports {}
  foreach {- clock name} [regexp -all -inline \
      {set_output_delay [^\n]*-clock \[get_clocks \{([^\}]+)\}\][^\n]*\[get_ports \{([^\}]+)\}\]} $sdc] {
    dict set ports $name $clock
  }
  return $ports
}

# The latest (max) or earliest (min) arrival at an output port, counted from
# the launching clock's edge at the block's clock port: the clock tree, the
# register and the logic to the port. It does not depend on the port's
# budget, so the database and the model can be compared on it directly.
proc arrival_at {port delay} {
  set found ""
  foreach path [find_timing_paths -to $port -path_delay $delay -group_path_count 1] {
    set points [get_property $path points]
    if {![llength $points]} continue
    set arrival [get_property [lindex $points end] arrival]
    if {$found eq "" || ($delay eq "max" && $arrival > $found) || ($delay eq "min" && $arrival < $found)} {
      set found $arrival
    }
  }
  return $found
}

proc write_csv {path values} {
  set file [open $path w]
  dict for {name value} $values {
    puts $file "$name,[format %.2f $value]"
  }
  close $file
}

proc read_csv {path} {
  set file [open [readable $path]]
  set values {}
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line ,] name value
    dict set values $name $value
  }
  close $file
  return $values
}

set corner [setting HANDOFF_CORNER]
set design [setting HANDOFF_DESIGN]
# max: setup slack and latest output arrivals; min: hold slack and earliest
# output arrivals.
set path_delay [setting HANDOFF_CHECK_DELAY]
if {$path_delay ni {max min}} {
  handoff_fail "HANDOFF_CHECK_DELAY is $path_delay, not max or min"
}
set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
read_libraries [setting HANDOFF_LIBERTY]
# The final database (HANDOFF_DB) is timed first and writes the wrapper for
# the timing model (HANDOFF_MODEL), whose session then compares the two.
set database_side [expr {[info exists ::env(HANDOFF_DB)] && $::env(HANDOFF_DB) ne ""}]

if {$database_side} {
  # DATABASE
  read_db [readable $::env(HANDOFF_DB)]
  read_spef [readable [setting HANDOFF_SPEF]]
  check_parasitics "$design $corner"
  read_sdc [readable [setting HANDOFF_SDC]]
  set written [setting HANDOFF_WRAPPER_SDC].written
  write_sdc $written
  set file [open $written]
  set sdc [read $file]
  close $file
  set to [list -to [all_registers -data_pins]]

  # WRAPPER NETLIST
  # The block's own ports, each tied to the same pin of one instance.
  set file [open [readable [setting HANDOFF_NETLIST]]]
  set netlist [read $file]
  close $file
  set body [string range $netlist [string first "module $design " $netlist] end]
  set body [string range $body 0 [string first "endmodule" $body]]
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?\w+\s*;} $body]
  set names [lmap declaration $declarations {lindex [regexp -inline {(\w+)\s*;} $declaration] 1}]
  set wrapper [open [setting HANDOFF_WRAPPER_NETLIST] w]
  puts $wrapper "module ${design}_wrapper ([join $names {, }]);"
  puts $wrapper [join [lmap declaration $declarations {string trim $declaration}] \n]
  puts $wrapper "  $design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper

  # WRAPPER CONSTRAINTS
  # The wrapper sees no register inside the block, so each input budget that
  # counted from a reference register counts from the wrapper's clock edge
  # plus that register's clock arrival here: the chip's neighbouring logic is
  # clocked that late. Output budgets and constraints on the block's inner
  # objects are left out.
  set kept {}
  set dropped 0
  set outputs [budgeted_outputs $sdc]
  foreach line [split $sdc \n] {
    if {[regexp {^current_design } $line]} {
      lappend kept "current_design ${design}_wrapper"
      continue
    }
    if {[regexp {^set_input_delay ([-0-9.]+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
          -> delay head side middle pin tail]} {
      set arrival [get_property [get_pins $pin] arrival_${side}_rise]
      lappend kept [format "set_input_delay %.4f %s -%s %s%s" [expr {$delay + $arrival}] $head $side $middle $tail]
      continue
    }
    if {[regexp {^set_output_delay } $line] || [regexp {get_pins|get_cells|get_nets} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set file [open [setting HANDOFF_WRAPPER_SDC] w]
  puts $file [join $kept \n]
  close $file
  # The budgeted outputs and their clocks, for the model's session.
  set file [open [setting HANDOFF_WRAPPER_SDC].outputs w]
  dict for {name clock} $outputs {
    puts $file "$name $clock"
  }
  close $file
  puts "handoff: wrapper constraints keep [llength $kept] lines and leave out $dropped"
} else {
  # MODEL IN THE WRAPPER
  read_liberty [readable [setting HANDOFF_MODEL]]
  read_verilog [readable [setting HANDOFF_WRAPPER_NETLIST]]
  link_design ${design}_wrapper
  read_sdc [readable [setting HANDOFF_WRAPPER_SDC]]
  set file [open $::env(HANDOFF_WRAPPER_SDC)]
  set sdc [read $file]
  close $file
  set to {}
}

# SLACK BY PORT
set side [expr {$database_side ? "database" : "model"}]
set slacks {}
foreach name [lsort -dictionary [budgeted_inputs $sdc]] {
  set slack [worst_from [get_ports $name] $to $path_delay]
  if {$slack ne ""} {
    dict set slacks $name $slack
  }
}
if {![dict size $slacks]} {
  handoff_fail "$side: no budgeted input reaches a register"
}
write_csv [setting HANDOFF_SLACK_[string toupper $side]] $slacks
lassign [lsort -real -stride 2 -index 1 $slacks] worst_port worst
puts [format "handoff: %s %s, %d budgeted inputs, worst port-to-register %s slack %.2f ps (%s)" \
  $side $corner [dict size $slacks] $check $worst $worst_port]

# ARRIVAL BY OUTPUT PORT
if {$database_side} {
  set outputs [budgeted_outputs $sdc]
} else {
  # Each budgeted output is constrained at zero against its clock, once the
  # inputs are timed, so that its paths are timed in the wrapper; only
  # arrivals are compared.
  set file [open [readable [setting HANDOFF_WRAPPER_SDC].outputs]]
  set outputs {}
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name clock
    dict set outputs $name $clock
    set_output_delay 0 -clock [get_clocks $clock] [get_ports $name]
  }
  close $file
}
set arrivals {}
dict for {name clock} $outputs {
  set arrival [arrival_at [get_ports $name] $path_delay]
  if {$arrival ne ""} {
    dict set arrivals $name $arrival
  }
}
if {![dict size $arrivals]} {
  handoff_fail "$side: no budgeted output is reached from a register"
}
write_csv [setting HANDOFF_ARRIVAL_[string toupper $side]] $arrivals
set order [expr {$path_delay eq "max" ? "-decreasing" : "-increasing"}]
lassign [lsort -real $order -stride 2 -index 1 $arrivals] worst_output worst_arrival
puts [format "handoff: %s %s, %d budgeted outputs, %s arrival %.2f ps (%s)" \
  $side $corner [dict size $arrivals] [expr {$path_delay eq "max" ? "latest" : "earliest"}] $worst_arrival $worst_output]
if {$database_side} {
  exit 0
}

# COMPARISON
set tolerance [setting HANDOFF_TOLERANCE]
set reference [read_csv [setting HANDOFF_SLACK_DATABASE]]
set reference_arrivals [read_csv [setting HANDOFF_ARRIVAL_DATABASE]]
# A port timed on the database and not on the model is a check that the
# model lost. A port timed on the model only is a check that the model adds,
# such as an input that reaches only clock-gate enables inside the block,
# which the model turns into a check at the port: it is listed and left out
# of the comparison.
foreach {what model database} [list inputs $slacks $reference outputs $arrivals $reference_arrivals] {
  set lost {}
  set added {}
  foreach name [lsort -unique [concat [dict keys $model] [dict keys $database]]] {
    if {![dict exists $model $name]} {
      lappend lost $name
    } elseif {![dict exists $database $name]} {
      lappend added $name
    }
  }
  if {[llength $lost]} {
    handoff_fail "[llength $lost] $what timed on the database and not on the model: [lrange $lost 0 9]"
  }
  if {[llength $added]} {
    puts "handoff: [llength $added] $what timed on the model only, not compared: [lrange $added 0 9]"
    if {$what eq "inputs"} {
      set slacks [dict remove $slacks {*}$added]
    } else {
      set arrivals [dict remove $arrivals {*}$added]
    }
  }
}
lassign [lsort -real -stride 2 -index 1 $slacks] worst_port worst
lassign [lsort -real $order -stride 2 -index 1 $arrivals] worst_output worst_arrival
# The model may be pessimistic on a port: the chip's driver then sees the
# port's wire as one lumped load. It must never be optimistic.
set optimism 0.0
set optimism_port ""
set pessimism 0.0
set pessimism_port ""
dict for {name slack} $slacks {
  set gap [expr {$slack - [dict get $reference $name]}]
  if {$gap > $optimism} {
    set optimism $gap
    set optimism_port $name
  }
  if {-$gap > $pessimism} {
    set pessimism [expr {-$gap}]
    set pessimism_port $name
  }
}
set reference_worst [lindex [lsort -real -stride 2 -index 1 $reference] 1]
puts [format "handoff: %s worst port-to-register slack %.2f ps on the database, %.2f ps on the model, %+.2f ps" \
  $corner $reference_worst $worst [expr {$worst - $reference_worst}]]
puts [format "handoff: on one input the model is at most %.2f ps optimistic (%s) and %.2f ps pessimistic (%s), tolerance %.1f ps" \
  $optimism $optimism_port $pessimism $pessimism_port $tolerance]
if {abs($worst - $reference_worst) > $tolerance || $optimism > $tolerance} {
  handoff_fail "the timing model and the database differ by more than $tolerance ps at the inputs"
}

# An output arrival is optimistic where the model's is earlier than the
# database's for setup (max), or later for hold (min).
set sign [expr {$path_delay eq "max" ? 1 : -1}]
set late 0.0
set late_port ""
set early 0.0
set early_port ""
dict for {name arrival} $arrivals {
  set gap [expr {$sign * ([dict get $reference_arrivals $name] - $arrival)}]
  if {$gap > $late} {
    set late $gap
    set late_port $name
  }
  if {-$gap > $early} {
    set early [expr {-$gap}]
    set early_port $name
  }
}
set reference_worst_arrival [lindex [lsort -real $order -stride 2 -index 1 $reference_arrivals] 1]
puts [format "handoff: %s %s arrival at the outputs %.2f ps on the database, %.2f ps on the model, %+.2f ps" \
  $corner [expr {$path_delay eq "max" ? "latest" : "earliest"}] $reference_worst_arrival $worst_arrival \
  [expr {$worst_arrival - $reference_worst_arrival}]]
puts [format "handoff: on one output the model is at most %.2f ps optimistic (%s) and %.2f ps pessimistic (%s), tolerance %.1f ps" \
  $late $late_port $early $early_port $tolerance]
if {abs($worst_arrival - $reference_worst_arrival) > $tolerance || $late > $tolerance} {
  handoff_fail "the timing model and the database differ by more than $tolerance ps at the outputs"
}
puts "handoff: PASS, timing model of $design agrees with its database at $corner ($check)"
