# PORT BUDGETS AGAINST THE TREE
# The port delays count from the top registers' mean clock arrival, which
# exists only once the tree is built: the SDC is read again, the lanes' clock
# pins are brought in line with the top's registers, then timing is repaired
# and the repair legalized.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_FLOW)/clock_balance.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(TOP_FLOW)/report_stage.tcl
report_top_stage 4_cts
