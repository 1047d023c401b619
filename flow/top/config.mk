# DESIGN
export DESIGN_NAME = lzc_top
export DESIGN_NICKNAME = lzc_top
export PLATFORM = asap7
export PLATFORM_DIR = $(TOP_PLATFORM_DIR)
export SDC_FILE = $(TOP_SDC)
export TOP_SDC
export TOP_FLOW
export NUM_CORES = 4

# LIBRARIES
# The slow corner sets up, the fast one holds; each lane comes in as its
# own view at both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_LANE_FAST_LIB)
export ADDITIONAL_LEFS = $(TOP_LANE_LEF)
export ADDITIONAL_LIBS = $(TOP_LANE_SLOW_LIB)
export TOP_LANE_SLOW_LIB
export TOP_LANE_FAST_LIB

# FLOORPLAN
# Die and core follow from the lane outline and count (outline.tcl).
include $(TOP_FLOW)/floorplan.mk
include $(TOP_OUTLINE_MK)
export DIE_AREA
export CORE_AREA
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/lanes.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/spine.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# ROUTING LAYERS
# Signals route on M2 to M7; M7 is the only layer that crosses a lane.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# PLACEMENT
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/scan_enable.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_FLOW)/dont_use.tcl
# Slew and capacitance are repaired to 80% of their limits, for the step
# from estimated to extracted wires.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# LATER STAGES
# Their settings stand in files of their own, like the lane's.
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk

# SPEED GRADE
# The 1.15 GHz grade changes settings of the stages above (grade_fast.mk).
ifeq ($(TOP_GRADE),fast)
include $(TOP_FLOW)/grade_fast.mk
endif
# The eight-lane derivative changes the floorplan's pin and spine scripts
# (grade_lanes8.mk).
ifeq ($(TOP_GRADE),lanes8)
include $(TOP_FLOW)/grade_lanes8.mk
endif
