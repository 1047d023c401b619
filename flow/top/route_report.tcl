# SCAN ENABLE AND CHAIN PORTS ON THE GLOBAL ROUTE
# Both are repaired at earlier stages on placement estimates, and run top-16
# showed that to be too little once extracted: 44 scan enable pins at 321 to
# 333 ps of slew against the cells' 320 ps (their nets are constant under the
# functional constraints, so no later repair looked at them), and the chain
# port scan_in[7] 0.6 ps (SS) to 6.9 ps (FF) short of hold in shift mode. On
# the global route's estimates, the scan enable tree is repaired again with
# the case analysis lifted, and each chain port whose hold slack to its first
# flop is under 40 ps gets delay buffers in front of that flop: the same path
# read +25.4 ps on placement estimates and -6.3 ps on the extracted wires of
# run top-16, whose scan enable pin read 335 ps and 343 ps the same way.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

set chain_margin 40.0
set chain_buffer BUFx2_ASAP7_75t_R
unset_path_exceptions -from [get_ports scan_in*]
estimate_parasitics -global_routing
set chain_delays 0
foreach port [get_ports scan_in*] {
    set port_name [get_full_name $port]
    for {set added 0} {$added < 6} {incr added} {
        set path [find_timing_paths -from $port -path_delay min]
        if {![llength $path]} {
            error "route_report.tcl: no hold path from $port_name"
        }
        set slack [get_property $path slack]
        if {$slack >= $chain_margin} break
        set endpoint [get_property $path endpoint]
        set name chain_hold_[incr chain_delays]
        insert_buffer -buffer_cell $chain_buffer -load_pins $endpoint \
            -buffer_name $name -net_name $name
        estimate_parasitics -global_routing
    }
    puts [format "route_report.tcl: %s hold %.1f ps, %d buffers" $port_name $slack $added]
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

# WHOLE ROUTE AFTER THE REPAIRS
# The repairs on the global route move and add cells, and the flow routes
# their nets again in a few passes only, which left one or two gcell edges a
# track over capacity. The whole design is routed again, so that detailed
# routing starts from a complete route without overflow.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

source $::env(TOP_FLOW)/report_stage.tcl
report_top_stage 5_1_grt
