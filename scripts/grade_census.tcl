source [file join [file dirname [info script]] .. flow handoff common.tcl]

proc census_fail {message} {
  puts "grade census: FAIL, $message"
  exit 1
}

set level [setting CENSUS_LEVEL]
set corner [setting CENSUS_CORNER]
set period [setting CENSUS_PERIOD]
set label "$level $corner"
set lines {}

proc out {line} {
  lappend ::lines $line
  puts $line
}

# LIBRARIES AND DATABASE
# Every standard-cell library and the lane view must be of the session's corner.
set lane_view [dict get {SS slow FF fast} $corner]
set views 0
foreach liberty [setting CENSUS_LIBERTY] {
  set name [file tail $liberty]
  if {[string match asap7sc7p5t_* $name] && ![string match *_${corner}_* $name]} {
    census_fail "$name is not a library of corner $corner"
  }
  if {[string match lzc_lane_* $name] && $name ne "lzc_lane_$lane_view.lib"} {
    census_fail "$name is not the lane view of corner $corner"
  }
  incr views [string match lzc_lane_* $name]
}
if {$views != ($level eq "lzc_top")} {
  census_fail "$views lane views given for $level"
}
read_libraries [setting CENSUS_LIBERTY]
read_db [readable [setting CENSUS_DB]]
read_spef [readable [setting CENSUS_SPEF]]
if {[current_design] ne $level} {
  census_fail "[setting CENSUS_DB] holds [current_design], not $level"
}
check_parasitics $label
out "$label: [setting CENSUS_DB] with the flow's extraction [setting CENSUS_SPEF]"

# Constraints of one mode, read from the project's root. A new mode drops
# every constraint of the one before.
proc read_mode {mode} {
  if {$mode ne "func"} {
    set_mode $mode
  }
  set ::clock_tree_built 1
  read_sdc [readable [setting CENSUS_[string toupper $mode]_SDC]]
  set_propagated_clock [all_clocks]
}

proc ps {value} {
  format %.1f $value
}

proc failing_paths {side} {
  find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0
}

# Worst slack and failing endpoints of one side; the slacks of the failing
# paths must add up to the timer's own total.
proc side_summary {side} {
  set paths [failing_paths $side]
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set sum 0.0
  foreach path $paths {
    set sum [expr {$sum + [get_property $path slack]}]
  }
  if {abs($sum - $total) > 0.5} {
    census_fail "$::label: failing $side paths add up to [ps $sum] ps, the timer's total is [ps $total] ps"
  }
  if {($worst < 0) != ([llength $paths] > 0)} {
    census_fail "$::label: worst $side slack [ps $worst] ps with [llength $paths] failing endpoints"
  }
  list $paths $worst $total
}

proc check_period {} {
  set clock [get_clocks -quiet core_clk]
  if {$clock eq ""} {
    census_fail "$::label: no clock core_clk"
  }
  set value [get_property $clock period]
  if {abs($value - $::period) > 0.01} {
    census_fail "$::label: core_clk period is $value ps, $::period expected"
  }
}

# PATH FIGURES
proc is_port {pin} {
  get_property $pin is_port
}

proc master_of {pin} {
  get_property [get_property $pin instance] ref_name
}

proc is_memory {pin} {
  expr {![is_port $pin] && [master_of $pin] in {fakeram_256x64 fakeregfile_128x64}}
}

proc is_lane {pin} {
  expr {![is_port $pin] && [master_of $pin] eq "lzc_lane"}
}

# A driver is a cell output or an input port, a load the reverse.
proc is_driver {pin} {
  set direction [get_property $pin direction]
  if {[is_port $pin]} {
    return [expr {$direction eq "input"}]
  }
  expr {$direction eq "output"}
}

set loads_of_net {}
proc fanout {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  set name [get_full_name $net]
  if {![dict exists $::loads_of_net $name]} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    dict set ::loads_of_net $name $loads
  }
  dict get $::loads_of_net $name
}

# Late arrival at the clock pin of the launching instance, in ps.
proc launch_latency {start} {
  if {[is_port $start]} {
    return ""
  }
  set clock_pins [get_pins -quiet -of_objects [get_property $start instance] -filter "is_register_clock == 1"]
  if {![llength $clock_pins]} {
    set clock_pins [get_pins -quiet -of_objects [get_property $start instance] -filter "is_clock == 1"]
  }
  if {[llength $clock_pins] != 1} {
    census_fail "$::label: [get_full_name $start] has [llength $clock_pins] clock pins"
  }
  set arrival [get_property [lindex $clock_pins 0] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    census_fail "$::label: no clock arrival at [get_full_name [lindex $clock_pins 0]]"
  }
  return $arrival
}

# cells, net delay, data path delay, largest fan-out, launch and capture
# latency, pessimism removed
proc path_figures {path} {
  set points [get_property $path points]
  if {[llength $points] < 2} {
    census_fail "$::label: a path to [get_full_name [get_property $path endpoint]] has [llength $points] points"
  }
  set start [get_property $path startpoint]
  set launch [launch_latency $start]

  # A max delay that ignores clock latency starts its arrivals at zero.
  if {$launch ne "" && $launch > [get_property [lindex $points 0] arrival]} {
    set launch 0.0
  }
  set previous [expr {$launch eq "" ? [get_property [lindex $points 0] arrival] : $launch}]
  set cells 0
  set net_delay 0.0
  set largest 0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[is_driver $pin]} {
      if {![is_port $pin]} {
        incr cells
      }
      set largest [expr {max($largest, [fanout $pin])}]
    } else {
      set net_delay [expr {$net_delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  set first [expr {$launch eq "" ? [get_property [lindex $points 0] arrival] : $launch}]
  set data_delay [expr {$previous - $first}]
  set capture [expr {[$path target_clk_delay] * 1e12}]
  set crpr [expr {[$path crpr] * 1e12}]
  list $cells $net_delay $data_delay $largest $launch $capture $crpr
}

# CLASSES
set rule {
  "port: starts at an input port or ends at an output port of the level"
  "lane pin: starts or ends at a pin of a lane (master lzc_lane)"
  "SRAM: starts or ends at a pin of fakeram_256x64 or fakeregfile_128x64"
  "clock: launch latency (late) minus capture latency (early) minus the pessimism removed is above 30 ps"
  "high fan-out: a net of the data path drives 24 or more pins"
  "wire: net delay is above 35% of the data path delay (launch clock pin or input port to endpoint)"
  "logic depth: every other path"
}
set classes {port "lane pin" SRAM clock "high fan-out" wire "logic depth"}

proc classify {path figures} {
  lassign $figures cells net_delay data_delay largest launch capture crpr
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[is_port $start] || [is_port $end]} {
    return port
  }
  if {[is_lane $start] || [is_lane $end]} {
    return "lane pin"
  }
  if {[is_memory $start] || [is_memory $end]} {
    return SRAM
  }
  if {$launch - $capture - $crpr > 30.0} {
    return clock
  }
  if {$largest >= 24} {
    return "high fan-out"
  }
  if {$data_delay > 0 && $net_delay > 0.35 * $data_delay} {
    return wire
  }
  return "logic depth"
}

proc path_line {path} {
  format "%s (%s)" [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]
}

proc figure_line {figures} {
  lassign $figures cells net_delay data_delay largest launch capture crpr
  set share [expr {$data_delay > 0 ? 100.0 * $net_delay / $data_delay : 0.0}]
  format "%5d %9.1f%% %8d %9s %9.1f %7.1f" $cells $share $largest \
    [expr {$launch eq "" ? "port" : [ps $launch]}] $capture $crpr
}

proc path_report {path} {
  with_output_to_variable report {
    report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay max \
      -group_path_count 1 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
  }
  string trim $report
}

# Worst setup path through a set of objects, "" if none is constrained.
proc worst_path {args} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
  lindex $paths 0
}

# Worst path of the configuration and counter crossings, both ways.
proc worst_crossing {} {
  set found {}
  foreach {from to} {ahb_clk core_clk core_clk ahb_clk} {
    set path [worst_path -from [get_clocks $from] -to [get_clocks $to]]
    if {$path eq "" || ![$path is_path_delay]} {
      census_fail "$::label: no max delay path from $from to $to"
    }
    lappend found [list [get_property $path slack] $path]
  }
  lindex [lsort -real -index 0 $found] 0 1
}

proc special_line {what path} {
  if {$path eq ""} {
    census_fail "$::label: no constrained path for $what"
  }
  out [format "  %-34s %7.1f  %s" $what [get_property $path slack] [path_line $path]]
}

# SLVT SHARE
# Standard cells of the database as is, without taps, fill, decaps and end
# caps; the kit's Vt is the master's suffix.
proc slvt_share {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set all 0
  set slvt 0
  set all_area 0.0
  set slvt_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {_ASAP7_75t_[A-Z]+$} $name] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr all
    set all_area [expr {$all_area + $area}]
    if {[string match *_SL $name]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
  if {!$all} {
    census_fail "$::label: no standard cell in [setting CENSUS_DB]"
  }
  out [format "%s SLVT share: %d of %d standard cells (%.1f%%), %.1f of %.1f um2 (%.1f%%), limit 35%% of cells" \
    $::level $slvt $all [expr {100.0 * $slvt / $all}] $slvt_area $all_area [expr {100.0 * $slvt_area / $all_area}]]
}

proc write_table {} {
  set fh [open [setting CENSUS_TABLE] w]
  puts $fh [join $::lines \n]
  puts $fh "grade census: DONE, $::label"
  close $fh
  puts "grade census: DONE, $::label"
}

# HOLD AT FF
if {$corner eq "FF"} {
  foreach mode {func shift} {
    read_mode $mode
    if {$mode eq "func"} {
      check_period
    }
    lassign [side_summary min] paths worst total
    set first [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
    if {$first eq ""} {
      census_fail "$label: no constrained hold path in $mode mode"
    }
    out [format "%s %s mode hold: WNS %.1f ps, TNS %.1f ps, %d failing endpoints, worst at %s" \
      $label $mode $worst $total [llength $paths] [path_line $first]]
  }
  write_table
  exit 0
}
if {$corner ne "SS"} {
  census_fail "corner $corner, SS or FF expected"
}

# SETUP AT SS, FUNC MODE
read_mode func
check_period
lassign [side_summary max] paths worst total
out [format "%s func mode setup at core_clk %s ps: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  $label $period $worst $total [llength $paths]]
out "Classes, the first rule that holds:"
foreach line $rule {
  out "  $line"
}

set census {}
foreach path $paths {
  set figures [path_figures $path]
  set class [classify $path $figures]
  if {$class ni $classes} {
    census_fail "$label: [path_line $path] has no class"
  }
  dict lappend census $class [list $path $figures]
}

out ""
out [format "  %-13s %9s %9s %9s  %s" class endpoints "TNS ps" "worst ps" "worst endpoint (startpoint)"]
set counted 0
foreach class $classes {
  if {$class eq "lane pin" && $level ne "lzc_top"} continue
  set entries [expr {[dict exists $census $class] ? [dict get $census $class] : {}}]
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [get_property [lindex $entry 0] slack]}]
  }
  incr counted [llength $entries]
  if {![llength $entries]} {
    out [format "  %-13s %9d %9.1f %9s" $class 0 0.0 -]
    continue
  }
  set first [lindex $entries 0 0]
  out [format "  %-13s %9d %9.1f %9.1f  %s" $class [llength $entries] $sum [get_property $first slack] [path_line $first]]
}
if {$counted != [llength $paths]} {
  census_fail "$label: $counted of [llength $paths] failing endpoints classed"
}

out ""
out "  Worst path of each class: cells on the data path (launching instance included), net delay share,"
out "  largest fan-out, launch clock latency (late), capture clock latency (early), pessimism removed, in ps."
out [format "  %-13s %5s %10s %8s %9s %9s %7s" class cells "net share" fan-out launch capture crpr]
foreach class $classes {
  if {![dict exists $census $class]} continue
  out [format "  %-13s %s" $class [figure_line [lindex [dict get $census $class] 0 1]]]
}

# Worst path of the level, and up to five of each class, in full.
set fh [open [setting CENSUS_WORST] w]
puts $fh "$label func mode setup at core_clk $period ps, worst path\n"
puts $fh [expr {[llength $paths] ? [path_report [lindex $paths 0]] : "no failing path"}]
close $fh

set fh [open [setting CENSUS_PATHS] w]
puts $fh "$label func mode setup at core_clk $period ps, worst paths by class"
foreach class $classes {
  if {![dict exists $census $class]} continue
  set index 0
  foreach entry [lrange [dict get $census $class] 0 4] {
    incr index
    puts $fh "\n\n[string toupper $class] $index: [figure_line [lindex $entry 1]]\n"
    puts $fh [path_report [lindex $entry 0]]
  }
}
puts $fh "\n\nEVERY FAILING ENDPOINT\n"
puts $fh [format "%-13s %7s %5s %10s %8s %9s %9s %7s  %s" class slack cells "net share" fan-out launch capture crpr \
  "endpoint (startpoint)"]
foreach class $classes {
  if {![dict exists $census $class]} continue
  foreach entry [dict get $census $class] {
    lassign $entry path figures
    puts $fh [format "%-13s %7.1f %s  %s" $class [get_property $path slack] [figure_line $figures] [path_line $path]]
  }
}
close $fh

# PATHS NAMED BY THE GRADE
if {$level eq "lzc_top"} {
  out ""
  out "Named paths, func mode (slack ps, endpoint and startpoint):"
  set splitter_pins [lmap pin [all_registers -data_pins] {
    expr {[string match u_splitter.* [get_full_name $pin]] ? $pin : [continue]}
  }]
  special_line "s_axis_tvalid to the splitter" [worst_path -from [get_ports s_axis_tvalid] -to $splitter_pins]
  special_line "m_axis_* outputs" [worst_path -to [get_ports -filter "direction == output" m_axis_*]]
  special_line "crossing (max delay $period ps)" [worst_crossing]
}

out ""
slvt_share

# SETUP AT SS, SHIFT MODE
if {$level eq "lzc_top"} {
  read_mode shift
  lassign [side_summary max] paths worst total
  out ""
  out [format "%s shift mode setup: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $label $worst $total [llength $paths]]
  special_line "worst path" [worst_path]
  special_line "crossing (max delay $period ps)" [worst_crossing]
}

write_table
