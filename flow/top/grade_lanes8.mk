# EIGHT-LANE DERIVATIVE
# Settings of the top's stages that differ from the 1.06 GHz grade's. The
# lane count comes from the netlist; outline, lane places and grid follow
# from it in the same scripts.

# FLOORPLAN
# Every pin is placed in bit order by its own script before placement, and
# the placer's pin placement and the pin regions of pins.tcl are left out.
export FOOTPRINT_TCL = $(TOP_FLOW)/pins_in_order.tcl
export IO_CONSTRAINTS =

# With the lower row full, the splitter takes the spine's west end and the
# AHB block moves from the spine's centre to below the channel between lanes
# 0 and 1, which brings its wires down from the north edge.
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/spine_lanes8.tcl

# ROWS IN THE CHANNELS
# With eight lanes no place in the lower row is free, so the rows of the
# spine and of the die's margins stand apart. The placement check that
# sign-off runs indexes rows from the core's lower edge and stopped with a
# range error on such rows (run lanes8-1w). The channels between the lanes
# keep their rows, 6 um wide, with a tap at each end; they join the rows
# from the lower edge to the upper one.
export TOP_ROW_MIN_WIDTH_UM = 5
export POST_TAPCELL_TCL = $(TOP_FLOW)/channel_blockages.tcl

# REPAIR
# Each repair, at placement, after the tree and on the global route, aims
# 20 ps past the period, as in the 1.15 GHz grade. Run lanes8-3 reached the
# global route at +27.8 ps and ended at -3.0 ps once routed, on a path from
# lane 0's read data to the stitcher's west read group that carries eight
# hold buffers.
export SETUP_SLACK_MARGIN = 20

# PORT BUFFERS
# Each port's buffer is put beside its pin after the placement's first
# repair (port_buffers.tcl), so that the top's timing models see a short wire
# at every port.
export POST_RESIZE_TCL = $(TOP_FLOW)/port_buffers.tcl
