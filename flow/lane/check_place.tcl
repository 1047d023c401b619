source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set failures {}
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# The lane's own SDC is read again, with every object query made to fail on
# an empty result unless the SDC says -quiet.
namespace eval ::check_place {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::check_place::$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::check_place::QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(LANE_SDC)} message]} {
  lappend failures "constraints: $message"
}

# UNCONSTRAINED ENDPOINTS AND OTHER GAPS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_lane_check_setup.rpt
check_setup -verbose > $report
set gaps [open $report]
set text [string trim [read $gaps]]
close $gaps
if {$text ne ""} {
  lappend failures "check_setup: [lindex [split $text \n] 0] (see $report)"
}

# MACROS
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set macros_after [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end]
  set box [$inst getBBox]
  set master [$inst getMaster]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set orientation [$inst getOrient]
  if {($orientation in {MY R180} && ![$master getSymmetryY]) || ($orientation in {MX R180} && ![$master getSymmetryX]) ||
      ($orientation in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90])} {
    lappend failures "macro $name is turned $orientation, which its LEF does not allow"
  }
  foreach other $macros_after {
    set other_box [$other getBBox]
    if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
if {[llength $macros] != 10} {
  lappend failures "[llength $macros] macros, 10 expected"
}
if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_lane_check_placement.rpt} message]} {
  lappend failures "check_placement: $message"
}

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose
      if {$loose <= 5} {
        puts "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins on no supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_lane_grid_$net.rpt} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "check_place: [llength $failures] failed"
exit [expr {[llength $failures] ? 1 : 0}]
