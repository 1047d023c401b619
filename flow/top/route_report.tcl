# WHOLE ROUTE AFTER THE REPAIRS
# The repairs on the global route move and add cells, and the flow routes
# their nets again in a few passes only, which left one or two gcell edges a
# track over capacity. The whole design is routed again, so that detailed
# routing starts from a complete route without overflow.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

set ::clock_tree_built 1
source $::env(TOP_FLOW)/report_stage.tcl
report_top_stage 5_1_grt
