# Static drop of the top's grid with the lanes' current at their supply pins
# or at each lane as one load, for comparing grids on a floorplan DEF.
#
# IR_DEF      DEF of the top with its special nets (a floorplan serves)
# IR_SOURCES  the [power] sources file that the top's grid script writes
# IR_NET      VDD or VSS
# IR_MODE     spread: each lane's power split evenly over probe cells on the
#             vias where the top's M7 lands on the lane's M6 pins of the net;
#             lumped: each lane's power on the lane itself, as sign-off's ir
#             check attaches a hardened block
# IR_LANE_W   power of one lane in watts (its own sign-off run's figure)
# IR_OUT      voltage file written
# IR_PLATFORM, IR_LANE_LEF, IR_LANE_LIB, IR_WORK (a scratch folder)
# Sheet resistances are the platform's per-micron values times the layers'
# default widths, with M8 and M9 taken as M7 (0.401 ohm a square), and the
# platform's via values. Cells of the top draw nothing here.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ir grid study: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}
set net_name [need IR_NET]
set mode [need IR_MODE]
set lane_watts [need IR_LANE_W]
set work [need IR_WORK]
if {$net_name ni {VDD VSS} || $mode ni {spread lumped}} {
  puts "ir grid study: FAIL, IR_NET $net_name or IR_MODE $mode unknown"
  exit 1
}

# PROBE CELL
# A 54 nm M6 square on the net, placed on each via landing.
file mkdir $work
set use [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
set lef [open $work/probe_$net_name.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $lef "MACRO PROBE_$net_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.054 BY 0.27 ;\n  SITE asap7sc7p5t ;"
puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.054 0.054 ;\n    END\n  END $net_name"
puts $lef "END PROBE_$net_name\nEND LIBRARY"
close $lef

set platform [need IR_PLATFORM]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach cells [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] { read_lef $cells }
read_lef [need IR_LANE_LEF]
read_lef $work/probe_$net_name.lef
read_def [need IR_DEF]
read_liberty [need IR_LANE_LIB]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set net [$block findNet $net_name]

# LANDINGS
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lzc_lane"} { lappend lanes $inst }
}
if {![llength $lanes]} {
  puts "ir grid study: FAIL, no lane in the DEF"
  exit 1
}
set landings {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    if {[[$via getBottomLayer] getName] ne "M6"} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach lane $lanes {
      set outline [$lane getBBox]
      if {$x >= [$outline xMin] && $x <= [$outline xMax] && $y >= [$outline yMin] && $y <= [$outline yMax]} {
        dict lappend landings [$lane getName] [list $x $y]
        break
      }
    }
  }
}
if {[dict size $landings] != [llength $lanes]} {
  puts "ir grid study: FAIL, [dict size $landings] of [llength $lanes] lanes have landings on $net_name"
  exit 1
}

# LOADS
set master [[ord::get_db] findMaster PROBE_$net_name]
set count 0
dict for {name points} $landings {
  puts "lane $name: [llength $points] landings"
  if {$mode ne "spread"} continue
  set each [expr {$lane_watts / [llength $points]}]
  foreach point $points {
    incr count
    set probe [odb::dbInst_create $block $master probe_$count]
    $probe setLocation [expr {[lindex $point 0] - 27}] [expr {[lindex $point 1] - 27}]
    $probe setPlacementStatus PLACED
    [$probe findITerm $net_name] connect $net
    psm::set_inst_power $probe [sta::cmd_scene] $each
  }
}
foreach lane $lanes {
  psm::set_inst_power $lane [sta::cmd_scene] [expr {$mode eq "lumped" ? $lane_watts : 0.0}]
}

# SOURCES
# The net's own pins are taken off; 1.6 um squares on M9 at the listed points
# feed it.
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
}
set source_pin [odb::dbBPin_create [odb::dbBTerm_create $net ir_source]]
set file [open [need IR_SOURCES]]
set text [read $file]
close $file
if {![regexp "sources\\.$net_name = \\\[(\[^\\n\]*)\\\]" $text -> points]} {
  puts "ir grid study: FAIL, no sources.$net_name in $::env(IR_SOURCES)"
  exit 1
}
set sources 0
foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
  set x [expr {round($x * 1000)}]
  set y [expr {round($y * 1000)}]
  odb::dbBox_create $source_pin [$tech findLayer M9] [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 800}] [expr {$y + 800}]
  incr sources
}
if {!$sources} {
  puts "ir grid study: FAIL, no source point read"
  exit 1
}
$source_pin setPlacementStatus FIRM
puts "ir grid study: $net_name $mode, $sources source points, [expr {$mode eq "spread" ? $count : [llength $lanes]}] loads"
analyze_power_grid -net $net_name -voltage_file [need IR_OUT]
