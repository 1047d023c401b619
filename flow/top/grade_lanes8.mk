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
