set ::clock_tree_built 1
source $::env(TOP_FLOW)/report_stage.tcl
report_top_stage 5_1_grt
