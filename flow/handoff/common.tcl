proc handoff_fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    handoff_fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    handoff_fail "cannot read $path"
  }
  return $path
}

proc read_libraries {files {corner ""}} {
  foreach liberty $files {
    if {$corner eq ""} {
      read_liberty [readable $liberty]
    } else {
      read_liberty -corner $corner [readable $liberty]
    }
  }
}

# Every driver that has loads must have parasitics. Drivers of unloaded nets
# (a lane output that the top leaves open, for one) have none.
proc check_parasitics {label} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    handoff_fail "$label: no parasitic annotation report"
  }
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[string match "*partially unannotated*" $name]} break
    if {$name eq "" || [string match "Found *" $name]} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      handoff_fail "$label: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend bare $name
    }
  }
  puts "$label: $unannotated drivers without parasitics, [llength $bare] of them with loads"
  if {[llength $bare]} {
    handoff_fail "$label: drivers with loads and no parasitics: [lrange $bare 0 9]"
  }
}
