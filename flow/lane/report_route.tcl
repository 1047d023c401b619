set ::clock_tree_built 1
source $::env(LANE_ROOT)/flow/lane/report_stage.tcl
report_lane_stage 5_1_grt
