# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree's trunk
# runs on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would put the ten memories on a tree of their own, clocked
# apart from the registers that feed and read them. Their clock pins leave the
# clock net here, and clock_attach.tcl hangs them on the register tree.
set ::lane_memory_clock_pins {}
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::lane_memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
if {[llength $::lane_memory_clock_pins] != 12} {
  error "clock_detach.tcl: [llength $::lane_memory_clock_pins] memory clock pins on clk, 12 expected"
}
puts "clock_detach.tcl: [llength $::lane_memory_clock_pins] memory clock pins taken off clk"
