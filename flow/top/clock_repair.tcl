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

# CHAIN PORTS
# The functional constraints cut the chain ports, so the hold paths of shift
# mode from scan_in to the first flop of each chain would go unrepaired. The
# cut is taken back while hold is repaired, and the constraints are read
# again after. The ports keep shift mode's delays, which miss the functional
# period for setup by design, so the repair may leave setup misses on them.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(TOP_FLOW)/report_stage.tcl
report_top_stage 4_cts
