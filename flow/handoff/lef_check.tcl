source [file join [file dirname [info script]] common.tcl]

# Each abstract must read back with its supply pins.
read_lef [readable [setting HANDOFF_TECH_LEF]]
foreach lef [setting HANDOFF_LEFS] {
  read_lef [readable $lef]
  set name [file rootname [file tail $lef]]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    handoff_fail "$lef holds no macro $name"
  }
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    }
  }
  if {[lsort $supplies] ne {VDD VSS}} {
    handoff_fail "$name has supply pins {$supplies}, VDD and VSS expected"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "handoff: %s reads back, %.3f x %.3f um, %d pins" $name \
    [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] [llength [$master getMTerms]]]
}
