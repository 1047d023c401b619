set ::clock_tree_built 1
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
source $::env(LANE_ROOT)/flow/lane/report_stage.tcl
report_lane_stage 6_final
