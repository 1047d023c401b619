# GLOBAL ROUTE
# Signals on M2 to M7 (floorplan settings), with repair on the routed
# estimates. The summary hook adds the stage's figures.
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_report.tcl

# DETAILED ROUTE
# A repair on the extracted wires follows the router (routed_repair.tcl).
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/routed_repair.tcl

# FINISH
# The lanes' own GDS goes into the merge; their memories have no layout, so
# the merge allows them empty. The mesh layers get their resistance before the
# final report, which then reads the parasitics one corner at a time.
export ADDITIONAL_GDS = $(TOP_LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
