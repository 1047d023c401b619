# ECO EDITS ON THE ROUTED TOP
# The netlist patch, the placement of the new cells, their taps and
# repeaters, and their clock and scan connections run in one session, inside one incremental global route, so
# that the router sees every net they change. The fill cells go first, to
# make room, and come back after detailed routing. A database is written
# after each step.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
source $::env(TOP_FLOW)/dont_use.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set start_time [clock seconds]
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

source $::env(ECO_FLOW)/netlist.tcl
write_db $::env(RESULTS_DIR)/5_1_netlist.odb

source $::env(ECO_FLOW)/place.tcl
write_db $::env(RESULTS_DIR)/5_1_place.odb

source $::env(ECO_FLOW)/repeaters.tcl
write_db $::env(RESULTS_DIR)/5_1_repeaters.odb

source $::env(ECO_FLOW)/scan_clock.tcl

# WIRES
# Every net that a new cell connects to, or that lost a pin, is routed again.
foreach inst $::eco_new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { eco_touch $net }
    }
}
set rerouted 0
foreach net $::eco_touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
puts "eco edit: [llength $::eco_new_insts] cells added, [llength $::eco_removed] removed, $rerouted nets to route again, [expr {[clock seconds] - $start_time}] s"

set file [open $::env(RESULTS_DIR)/5_1_edit.cells w]
foreach inst $::eco_new_insts { puts $file [$inst getName] }
close $file
set file [open $::env(RESULTS_DIR)/5_1_edit.nets w]
foreach net $::eco_touched_nets { puts $file [$net getName] }
close $file
write_db $::env(RESULTS_DIR)/5_1_edit.odb
