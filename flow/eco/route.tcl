# DETAILED ROUTE, REPAIR AND FILL OF THE ECO
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_edit.odb 5_0_start.sdc
source $::env(TOP_FLOW)/dont_use.tcl
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set start_time [clock seconds]

set report $::env(REPORTS_DIR)/5_2_eco_drc.rpt
detailed_route -output_drc $report -verbose 1
set violations 0
if {[file exists $report]} {
    set file [open $report]
    set violations [regexp -all {violation type} [read $file]]
    close $file
}
puts "eco route: $violations router violations, [expr {[clock seconds] - $start_time}] s"
if {$violations} { error "eco route: $violations router violations, see $report" }

source $::env(ECO_FLOW)/repair.tcl

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed -verbose]} { error "eco route: nets left unrouted" }
write_db $::env(RESULTS_DIR)/5_route.odb
