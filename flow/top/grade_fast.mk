# 1.15 GHz GRADE
# Settings of the top's stages that differ from the 1.06 GHz grade's. The
# constraints give the period; everything else is in the stage files.

# FLOORPLAN
# The top's pins stay where release 1.0 placed them and release 1.1 kept them,
# so that the chip's floorplan takes either grade. They are placed from a copy
# of that placement (make top-pin-places), and the placer's own pin placement
# is left out: with the grade's netlist it moved 292 of the 463 signal pins by
# up to 22.8 um within their edges (run top-f1).
export FOOTPRINT_TCL = $(TOP_FLOW)/pin_places.tcl

# REPAIR
# Each repair, at placement, after the tree and on the global route, aims
# 20 ps past the period. The repairs stop at the slack of their own wire
# estimate, and the step to the routed wires cost run top-f2 up to 43 ps
# between the tree (+2.1 ps) and the global route (-40.8 ps), on the
# stitcher's read multiplexer and the lane ports.
export SETUP_SLACK_MARGIN = 20
