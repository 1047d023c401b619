# Each corner reads the extracted parasitics on its own, as sign-off does.
set ::clock_tree_built 1
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
source $::env(TOP_FLOW)/report_stage.tcl
report_top_stage 6_final
