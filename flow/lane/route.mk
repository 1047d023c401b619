# GLOBAL ROUTE
# Signals on M2 to M6 and the clock on M4 to M6 (floorplan settings), with
# repair on the routed estimates. The summary hook adds the stage's figures.
export PRE_GLOBAL_ROUTE_TCL = $(LANE_ROOT)/flow/lane/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(LANE_ROOT)/flow/lane/report_route.tcl

# FINISH
# Each corner reads the extracted parasitics on its own, as sign-off does.
export POST_FINAL_REPORT_TCL = $(LANE_ROOT)/flow/lane/report_final.tcl
