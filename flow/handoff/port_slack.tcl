source [file join [file dirname [info script]] common.tcl]

proc worst_from {port to} {
  set worst ""
  foreach path [find_timing_paths -from $port {*}$to -path_delay max -group_path_count 1] {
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

set corner [setting HANDOFF_CORNER]
set design [setting HANDOFF_DESIGN]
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
  set slack [worst_from [get_ports $name] $to]
  if {$slack ne ""} {
    dict set slacks $name $slack
  }
}
if {![dict size $slacks]} {
  handoff_fail "$side: no budgeted input reaches a register"
}
set file [open [setting HANDOFF_SLACK_[string toupper $side]] w]
dict for {name slack} $slacks {
  puts $file "$name,[format %.2f $slack]"
}
close $file
lassign [lsort -real -stride 2 -index 1 $slacks] worst_port worst
puts [format "handoff: %s %s, %d budgeted inputs, worst port-to-register setup slack %.2f ps (%s)" \
  $side $corner [dict size $slacks] $worst $worst_port]
if {$database_side} {
  exit 0
}

# COMPARISON
set tolerance [setting HANDOFF_TOLERANCE]
set file [open [readable [setting HANDOFF_SLACK_DATABASE]]]
set reference {}
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line ,] name slack
  dict set reference $name $slack
}
close $file
set one_side {}
foreach name [lsort -unique [concat [dict keys $reference] [dict keys $slacks]]] {
  if {![dict exists $reference $name] || ![dict exists $slacks $name]} {
    lappend one_side $name
  }
}
if {[llength $one_side]} {
  handoff_fail "[llength $one_side] ports timed on one side only: [lrange $one_side 0 9]"
}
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
puts [format "handoff: on one port the model is at most %.2f ps optimistic (%s) and %.2f ps pessimistic (%s), tolerance %.1f ps" \
  $optimism $optimism_port $pessimism $pessimism_port $tolerance]
if {abs($worst - $reference_worst) > $tolerance || $optimism > $tolerance} {
  handoff_fail "the timing model and the database differ by more than $tolerance ps"
}
puts "handoff: PASS, timing model of $design agrees with its database at $corner"
