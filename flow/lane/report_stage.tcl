# Summary of a lane stage: cells, utilization, slack at each corner, clock
# latency and skew over the registers and the memories, and how far the port
# registers stand from the mean clock arrival. Sourced at the end of a stage,
# with the stage's parasitics in place.
source /opt/signoff/sdc.tcl

proc lane_clock_arrival {pin corner} {
  set head "(core_clk ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Registers that a port reaches, or that reach a port, by their full names.
proc lane_port_registers {} {
  set found {}
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_en scan_mode}} {
      lappend data_inputs $port
    }
  }
  foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    dict set found [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[$pin instance] ne "NULL"} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  dict keys $found
}

proc report_lane_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set summary [open $::env(REPORTS_DIR)/${stage}_lane_summary.txt w]

  # CELLS AND UTILIZATION
  # Fill and decap cells are left out, taps and end caps counted.
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

  # SLACK
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side name} {max setup min hold} {
      puts $summary [format "%s_wns_%s_ps %.1f" $name $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      puts $summary [format "%s_tns_%s_ps %.1f" $name $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }

  # CLOCK
  set arrivals [::clock_arrival::sinks core_clk]
  set memory_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend memory_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set port_registers {}
  foreach name [lane_port_registers] {
    dict set port_registers $name 1
  }
  puts $summary [format "port_registers %d" [dict size $port_registers]]
  dict for {corner pins} $arrivals {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $summary [format "registers_%s %d" $corner [llength $times]]
    puts $summary [format "latency_mean_%s_ps %.1f" $corner $mean]
    puts $summary [format "latency_min_%s_ps %.1f" $corner $low]
    puts $summary [format "latency_max_%s_ps %.1f" $corner $high]
    puts $summary [format "register_spread_%s_ps %.1f" $corner [expr {$high - $low}]]
    set memory_times [lmap pin $memory_pins {lane_clock_arrival $pin $corner}]
    puts $summary [format "memory_latency_%s_ps %.1f to %.1f" $corner \
      [tcl::mathfunc::min {*}$memory_times] [tcl::mathfunc::max {*}$memory_times]]
    set worst 0.0
    dict for {pin time} $pins {
      if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
        set worst [expr {max($worst, abs($time - $mean))}]
      }
    }
    puts $summary [format "port_register_offset_%s_ps %.1f" $corner $worst]
    with_output_to_variable text [list report_clock_skew -scenes $corner -digits 1]
    if {[regexp {(-?[\d.]+)\s+setup skew} $text -> skew]} {
      puts $summary [format "setup_skew_%s_ps %s" $corner $skew]
    }
  }
  close $summary

  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
    > $::env(REPORTS_DIR)/${stage}_lane_setup_paths.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $::env(REPORTS_DIR)/${stage}_lane_hold_paths.rpt
  report_clock_skew -digits 1 > $::env(REPORTS_DIR)/${stage}_lane_skew.rpt
  report_clock_latency -digits 1 >> $::env(REPORTS_DIR)/${stage}_lane_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/${stage}_lane_electrical.rpt
  puts "report_stage.tcl: $::env(REPORTS_DIR)/${stage}_lane_summary.txt"
}
