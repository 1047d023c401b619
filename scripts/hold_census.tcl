proc census_fail {message} {
  puts "hold census: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    census_fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    census_fail "cannot read $path"
  }
  return $path
}

# Instance names as the timer prints them carry no escapes; the database's do.
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc printed_name {name} {
  string map {\\[ [ \\] ]} $name
}

proc find_iterm {block name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    return NULL
  }
  foreach candidate [list $inst_name [database_name $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm $pin_name]
    }
  }
  return NULL
}

set mode [setting HOLD_MODE]
set corner [setting HOLD_CORNER]
set label "$mode $corner"

# LIBRARIES AND DATABASE
# Every standard-cell library must be of the session's corner.
foreach liberty [setting HOLD_LIBERTY] {
  set name [file tail $liberty]
  if {[string match asap7sc7p5t_* $name] && ![string match *_${corner}_* $name]} {
    census_fail "$name is not a library of corner $corner"
  }
  read_liberty [readable $liberty]
}
if {[catch {read_db [readable [setting HOLD_ODB]]} message]} {
  census_fail "cannot load [setting HOLD_ODB]: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  census_fail "[setting HOLD_ODB] holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
if {[catch {read_spef [readable [setting HOLD_SPEF]]} message]} {
  census_fail "cannot read [setting HOLD_SPEF]: $message"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  census_fail "no parasitic annotation report"
}
set bare 0
set listed [string range $annotation 0 [string first "Found $partial partially" $annotation]-1]
foreach name [lrange [split $listed \n] 1 end] {
  set name [string trim $name]
  if {$name eq ""} continue
  set iterm [find_iterm $block $name]
  if {$iterm eq "NULL"} {
    if {[$block findBTerm $name] eq "NULL"} {
      census_fail "unannotated driver $name not found"
    }
    incr bare
    continue
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr bare
  }
}
if {$bare || $partial} {
  census_fail "$bare drivers with loads and $partial in part have no parasitics in [setting HOLD_SPEF]"
}
puts "$label: parasitics on every driver with loads ($unannotated unloaded drivers without)"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [readable [setting HOLD_SDC]]
set_propagated_clock [all_clocks]

# NETLIST HELPERS
proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_memory {inst} {
  [$inst getMaster] isBlock
}

proc is_flop {inst} {
  regexp {^(SDF|DFF|DHL|DLL)} [master_of $inst]
}

proc is_gate {inst} {
  string match ICG* [master_of $inst]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [master_of $inst]
}

proc is_port {object} {
  string match *dbBTerm* $object
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Whether a data port lies within two logic cells before a pin (from) or
# after it (to). Buffers and inverters, hold buffers among them, are not
# counted; flops, memories and clock gates end the search.
proc port_near {iterm direction {depth 0}} {
  if {$depth > 2} {
    return 0
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {$direction eq "from"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[is_port $driver]} {
      return [expr {[$driver getName] ne "clk"}]
    }
    set inst [$driver getInst]
    if {[is_flop $inst] || [is_memory $inst] || [is_gate $inst]} {
      return 0
    }
    set step [expr {[is_buffer $inst] ? $depth : $depth + 1}]
    foreach pin [input_pins $inst] {
      if {[port_near $pin from $step]} {
        return 1
      }
    }
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[is_flop $inst] || [is_memory $inst] || [is_gate $inst]} continue
    set step [expr {[is_buffer $inst] ? $depth : $depth + 1}]
    foreach out [output_pins $inst] {
      if {[port_near $out to $step]} {
        return 1
      }
    }
  }
  return 0
}

# endpoint class
proc pin_class {pin} {
  if {[is_port $pin]} {
    return port
  }
  set inst [$pin getInst]
  if {[is_memory $inst]} {
    return memory
  }
  if {[is_flop $inst]} {
    switch [[$pin getMTerm] getName] {
      SI {return scan}
      SE {return "scan enable"}
    }
  }
  if {[port_near $pin from]} {
    return port
  }
  return functional
}

# clock path from the root
proc clock_path {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set key [$net getName]
  if {[info exists ::clock_paths($key)]} {
    return $::clock_paths($key)
  }
  set driver [driver_of $net]
  set path {}
  if {$driver ne "NULL" && ![is_port $driver]} {
    set inst [$driver getInst]
    set input [expr {[is_gate $inst] ? [$inst findITerm CLK] : [lindex [input_pins $inst] 0]}]
    if {$input ne "" && $input ne "NULL"} {
      set path [concat [clock_path $input] [list $inst]]
    }
  }
  set ::clock_paths($key) $path
  return $path
}

proc clock_pin_of {inst} {
  foreach name {CLK clk rclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_gate {path} {
  foreach inst [lreverse $path] {
    if {[is_gate $inst]} {
      return [$inst getName]
    }
  }
  return none
}

proc leaf_buffer {path} {
  if {![llength $path]} {
    return none
  }
  [lindex $path end] getName
}

# branch under the root buffer
proc clock_branch {path} {
  if {[llength $path] < 2} {
    return root
  }
  [lindex $path 1] getName
}

proc clock_placement {launch capture} {
  set launch_pin [clock_pin_of $launch]
  set capture_pin [clock_pin_of $capture]
  if {$launch_pin eq "NULL" || $capture_pin eq "NULL"} {
    return "no clock"
  }
  set launch_path [clock_path $launch_pin]
  set capture_path [clock_path $capture_pin]
  if {[leaf_buffer $launch_path] eq [leaf_buffer $capture_path]} {
    return "same leaf"
  }
  if {[clock_gate $launch_path] eq [clock_gate $capture_path]} {
    return "same gate, other leaf"
  }
  return "other gate"
}

# The flow's hold repair names its buffers hold<N>; at the top it also uses
# the kit's hold buffers (HB).
set hold_pattern hold*
proc is_hold_buffer {inst} {
  expr {[string match $::hold_pattern [$inst getName]] && [regexp {^(BUF|HB)} [master_of $inst]]}
}

# driver through buffers, and the hold buffers passed
proc source_of {iterm} {
  set passed 0
  while 1 {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || [is_port $driver]} {
      return [list $driver $passed]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list $driver $passed]
    }
    if {[is_hold_buffer $inst]} {
      incr passed
    }
    set iterm [lindex [input_pins $inst] 0]
  }
}

proc slack_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    census_fail "no timing pin $name"
  }
  get_property $pin slack_min
}

proc worst {values} {
  if {![llength $values]} {
    return "   -"
  }
  format %.1f [tcl::mathfunc::min {*}$values]
}

# WORST HOLD ENDPOINTS
set endpoint_count 10
with_output_to_variable report {
  report_checks -path_delay min -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {} -digits 1
}
set starts [regexp -all {Startpoint: } $report]
set slacks [regexp -all {slack \((MET|VIOLATED)\)} $report]
if {$starts < $endpoint_count || $starts != $slacks} {
  census_fail "$label: hold report holds $starts paths and $slacks slacks, at least $endpoint_count expected"
}

# one path of the report
proc parse_path {text} {
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Path Type: min} $text]} {
    return {}
  }
  set section launch
  set launch ""
  set capture ""
  set crpr 0.0
  set end_pin ""
  set slack ""
  set previous ""
  set start_seen 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
      set slack $value
      break
    }
    if {[regexp {^\s*(-?[0-9.]+)?\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time pin]} {
      if {$section eq "launch"} {
        if {!$start_seen && ([string first "$start/" $pin] == 0 || $pin eq $start)} {
          set start_seen 1
          if {$pin ne $start} {
            set launch $time
          }
        }
        set end_pin $pin
      }
      set previous $time
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)?\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(\S.*?)\s*$} $line -> delay time what]} {
      switch -- $what {
        "input external delay" {
          if {$launch eq ""} {
            set launch $previous
          }
        }
        "data arrival time" {
          set section capture
        }
        "clock uncertainty" - "clock reconvergence pessimism" - "library hold time" - "output external delay" {
          if {$section eq "capture" && $capture eq ""} {
            set capture $previous
          }
          if {$what eq "clock reconvergence pessimism"} {
            set crpr $delay
          }
        }
      }
      set previous $time
    }
  }
  if {$launch eq "" || $capture eq "" || $end_pin eq "" || $slack eq ""} {
    return {}
  }
  list $start $end_pin $launch $capture $crpr $slack
}

puts ""
puts "$label: worst $endpoint_count hold endpoints"
puts "  Times in ps. Launch is the early clock arrival at the launching clock pin, capture the late one at the"
puts "  capturing clock pin, both with OCV and before the common path pessimism (crpr) is removed."
puts [format "%3s %7s %-10s %-30s %7s %7s %6s  %s" # slack class detail launch capture crpr endpoint]
set blocks [lrange [split [string map [list "Startpoint: " \x01] $report] \x01] 1 end]
set index 0
foreach text $blocks {
  if {$index == $endpoint_count} break
  set parsed [parse_path "Startpoint: $text"]
  if {![llength $parsed]} {
    census_fail "$label: hold path [expr {$index + 1}] cannot be parsed"
  }
  lassign $parsed start end_pin launch capture crpr slack
  set start_inst [$block findInst [database_name $start]]
  if {$start_inst eq "NULL" && [$block findBTerm $start] eq "NULL"} {
    census_fail "startpoint $start not found in the database"
  }
  if {[regexp {^(.*)/([^/]+)$} $end_pin -> end_name pin_name]} {
    set end_iterm [find_iterm $block $end_pin]
    if {$end_iterm eq "NULL"} {
      census_fail "endpoint $end_pin not found in the database"
    }
    set end_inst [$end_iterm getInst]
    set class [pin_class $end_iterm]
  } else {
    set end_inst NULL
    set pin_name $end_pin
    set class port
  }
  if {$start_inst eq "NULL"} {
    set launcher "input port"
  } elseif {[is_flop $start_inst]} {
    set launcher flop
  } else {
    set launcher [master_of $start_inst]
  }
  switch $class {
    scan {
      set detail [expr {$start_inst eq "NULL" ? "input port to SI" : "Q to SI"}]
    }
    memory {
      set detail "[master_of $end_inst] $pin_name"
    }
    port {
      set detail [expr {$end_inst eq "NULL" ? "$launcher to output port" : "$launcher to port register $pin_name"}]
    }
    default {
      set detail "$launcher to $pin_name"
      if {$start_inst eq "NULL"} {
        set class port
      } elseif {[is_memory $start_inst]} {
        set class memory
      } elseif {[is_flop $start_inst] && [lsearch -exact [lmap pin [output_pins $start_inst] {port_near $pin to}] 1] >= 0} {
        set class port
        set detail "port register to $pin_name"
      }
    }
  }
  incr index
  puts [format "%3d %7.1f %-10s %-30s %7.1f %7.1f %6.1f  %s" $index $slack $class $detail \
    $launch $capture $crpr $end_pin]
  puts [format "%74s from %s" "" $start]
  foreach {role inst} [list launch $start_inst capture $end_inst] {
    if {$inst eq "NULL"} continue
    set clock_pin [clock_pin_of $inst]
    if {$clock_pin eq "NULL"} continue
    set path [clock_path $clock_pin]
    puts [format "%74s %-8s under %s, gate %s, leaf %s" "" $role [printed_name [clock_branch $path]] \
      [printed_name [clock_gate $path]] [printed_name [leaf_buffer $path]]]
  }
}

# ENDPOINTS BY CLASS
set endpoints {}
foreach inst [$block getInsts] {
  if {![is_flop $inst] && ![is_memory $inst]} continue
  foreach pin [input_pins $inst] {
    if {[[$pin getMTerm] getName] in {CLK clk rclk wclk}} continue
    set name [printed_name "[$inst getName]/[[$pin getMTerm] getName]"]
    set slack [slack_of $name]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    dict lappend endpoints [pin_class $pin] $slack
  }
}
foreach port [all_outputs] {
  set slack [get_property $port slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} continue
  dict lappend endpoints port $slack
}
if {![dict size $endpoints]} {
  census_fail "$label: no hold endpoint with a slack"
}
proc under {values limit} {
  llength [lmap value $values {expr {$value < $limit ? 1 : [continue]}}]
}

puts ""
puts "$label: hold endpoints by class (slack in ps)"
puts [format "  %-12s %9s %8s %9s %9s" class endpoints worst "under 10" "under 15"]
foreach class {scan memory port functional "scan enable"} {
  set values [expr {[dict exists $endpoints $class] ? [dict get $endpoints $class] : {}}]
  puts [format "  %-12s %9d %8s %9d %9d" $class [llength $values] [worst $values] [under $values 10.0] [under $values 15.0]]
}

# SCAN LINKS
set links {}
foreach inst [$block getInsts] {
  if {![is_flop $inst]} continue
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  lassign [source_of $si] source passed
  if {$source eq "NULL"} {
    census_fail "scan input [printed_name [$inst getName]]/SI has no driver"
  }
  if {[is_port $source]} {
    set placement "from a port"
  } elseif {![is_flop [$source getInst]]} {
    set placement "from logic"
  } else {
    set placement [clock_placement [$source getInst] $inst]
  }
  set slack [slack_of [printed_name "[$inst getName]/SI"]]
  dict lappend links $placement [list $passed $slack]
}
if {![dict size $links]} {
  census_fail "$label: no scan input found"
}
puts ""
puts "$label: scan links by where the launching flop is clocked (slack in ps)"
puts [format "  %-22s %7s %9s %13s %8s %9s %9s" placement links buffered "hold buffers" worst "under 10" "under 15"]
foreach placement [lsort [dict keys $links]] {
  set entries [dict get $links $placement]
  set buffered 0
  set buffers 0
  foreach entry $entries {
    lassign $entry passed
    if {$passed} {
      incr buffered
      incr buffers $passed
    }
  }
  set values [lmap entry $entries {lindex $entry 1}]
  puts [format "  %-22s %7d %9d %13d %8s %9d %9d" $placement [llength $entries] $buffered $buffers [worst $values] \
    [under $values 10.0] [under $values 15.0]]
}

# HOLD BUFFERS
# Each buffer is classed by the pins that it drives through other hold
# buffers.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![string match $hold_pattern [$inst getName]]} continue
  if {![regexp {^(BUF|HB)} [master_of $inst]]} {
    census_fail "[$inst getName] is a [master_of $inst], not a buffer"
  }
  lappend hold_buffers $inst
}
if {![llength $hold_buffers]} {
  census_fail "no instance named $hold_pattern in [setting HOLD_ODB]"
}

proc hold_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$current findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      lappend sinks $bterm
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[is_hold_buffer [$load getInst]]} {
        lappend pending [$load getInst]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc sink_class {sink} {
  if {[is_port $sink]} {
    return "output port"
  }
  set inst [$sink getInst]
  if {![is_flop $inst] && ![is_memory $inst]} {
    return "functional"
  }
  set class [pin_class $sink]
  if {$class eq "port"} {
    return "input port register"
  }
  return $class
}

set census {}
set served {}
foreach inst $hold_buffers {
  set sinks [hold_sinks $inst]
  if {![llength $sinks]} {
    census_fail "hold buffer [$inst getName] drives nothing"
  }
  set classes [lsort -unique [lmap sink $sinks {sink_class $sink}]]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed ([join $classes {, }])"}]
  set cell_area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
  if {![dict exists $census $class]} {
    dict set census $class {buffers 0 area 0.0 cells {}}
  }
  dict with census $class {
    incr buffers
    set area [expr {$area + $cell_area}]
    dict incr cells [master_of $inst]
  }
  foreach sink $sinks {
    set name [expr {[is_port $sink] ? [$sink getName] : "[[$sink getInst] getName]/[[$sink getMTerm] getName]"}]
    dict set served $class $name 1
  }
}

set total_area 0.0
dict for {class entry} $census {
  set total_area [expr {$total_area + [dict get $entry area]}]
}
puts ""
puts [format "%s: %d hold buffers (%s), %.1f um2" $label [llength $hold_buffers] $hold_pattern $total_area]
puts [format "  %-32s %7s %9s %7s %9s  %s" class buffers "area um2" share endpoints cells]
foreach class [lsort [dict keys $census]] {
  set entry [dict get $census $class]
  set cells [lmap {cell count} [dict get $entry cells] {list [regsub {_ASAP7_75t_} $cell _] $count}]
  puts [format "  %-32s %7d %9.1f %6.1f%% %9d  %s" $class [dict get $entry buffers] [dict get $entry area] \
    [expr {100.0 * [dict get $entry buffers] / [llength $hold_buffers]}] [dict size [dict get $served $class]] \
    [join $cells {, }]]
}

# CLOCK ARRIVALS
# Arrivals of the rising edge without the OCV derates, as for skew.
unset_timing_derate
set clock_pins {}
foreach pin [all_registers -rise_clock [lindex [all_clocks] 0] -clock_pins] {
  lappend clock_pins [get_full_name $pin]
}
foreach inst [$block getInsts] {
  if {![is_memory $inst]} continue
  foreach pin [get_pins -of_objects [get_cells [printed_name [$inst getName]]] -filter "is_clock==1"] {
    lappend clock_pins [get_full_name $pin]
  }
}
set clock_pins [lsort -unique $clock_pins]
if {![llength $clock_pins]} {
  census_fail "$label: no register clock pin"
}
set groups {}
set branches {}
set gates {}
set memories {}
foreach name $clock_pins {
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    census_fail "$label: no clock arrival at $name ($arrival)"
  }
  set iterm [find_iterm $block $name]
  if {$iterm eq "NULL"} {
    census_fail "clock pin $name not found in the database"
  }
  set inst [$iterm getInst]
  set path [clock_path $iterm]
  set branch [printed_name [clock_branch $path]]
  if {[is_memory $inst]} {
    dict lappend groups memory $arrival
    dict lappend branches $branch memory $arrival
    lappend memories [list $name $arrival [printed_name [leaf_buffer $path]] $branch]
  } elseif {[is_gate $inst]} {
    dict lappend groups "clock gate" $arrival
  } else {
    dict lappend groups flop $arrival
    dict lappend branches $branch flop $arrival
    dict lappend gates [printed_name [clock_gate $path]] $arrival
  }
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%6d pins  min %6.1f  mean %6.1f  max %6.1f ps" [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

puts ""
puts "$label: clock arrivals at the clock pins (rising edge, no OCV)"
foreach kind {flop memory "clock gate"} {
  if {[dict exists $groups $kind]} {
    puts [format "  %-30s %s" $kind [spread [dict get $groups $kind]]]
  }
}
puts "  by branch under the root buffer:"
foreach branch [lsort -dictionary [dict keys $branches]] {
  set kinds {}
  foreach {kind arrival} [dict get $branches $branch] {
    dict lappend kinds $kind $arrival
  }
  foreach kind [lsort [dict keys $kinds]] {
    puts [format "    %-28s %s" "$branch $kind" [spread [dict get $kinds $kind]]]
  }
}
puts "  flops by clock gate, in order of mean arrival:"
set ordered {}
dict for {gate values} $gates {
  lappend ordered [list $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $values]
}
foreach entry [lsort -real -index 1 $ordered] {
  lassign $entry gate mean values
  puts [format "    %-44s %s" $gate [spread $values]]
}
puts "  memory clock pins:"
foreach entry [lsort -real -index 1 $memories] {
  lassign $entry name arrival leaf branch
  puts [format "    %-44s %6.1f ps  from %s under %s" $name $arrival $leaf $branch]
}

puts ""
puts "hold census: DONE, $label"
