
# DESIGN
export DESIGN_NAME = lzc_lane
export DESIGN_NICKNAME = lzc_lane
export PLATFORM = asap7
export PLATFORM_DIR = $(LANE_PLATFORM)
export VERILOG_FILES = $(LANE_NETLIST)
LANE_FUNC_SDC ?= constraints/lzc_lane.func.sdc
export SDC_FILE = $(LANE_ROOT)/$(LANE_FUNC_SDC)
export LANE_SDC = $(SDC_FILE)

# LIBRARIES
# Slow corner for synthesis and setup, fast corner for hold. The memories have
# one typical view, which serves every corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
# The fakeregfile's abstract is the lane's copy with M4 obstructed up to its
# edges (lane.mk).
export LANE_REGFILE_LEF ?= $(LANE_ROOT)/build/lane/lef/fakeregfile_128x64.lef
export LANE_MACRO_LEFS = $(LANE_PLATFORM)/lef/fakeram_256x64.lef $(LANE_REGFILE_LEF)
export LANE_MACRO_LIBS = $(LANE_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(LANE_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(LANE_MACRO_LEFS)
export ADDITIONAL_LIBS = $(LANE_MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_MACRO_LIBS)
# The typical corner serves the timing view of that corner alone.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LANE_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
# Core of 3,103 sites by 551 rows (167.562 x 148.77 um) inside a 1.08 um
# margin, for 52.0% utilization at detailed placement before the clock tree:
# the frozen netlist placed 6,785 um2 of cells (scan flops, taps and end caps
# included) and 6,180 um2 of macros on run lane-14, over a core of
# 24,928 um2. The aspect ratio is lane-03's, whose outline was sized on an
# earlier netlist.
export LANE_MARGIN = 1.08
export LANE_CORE_WIDTH = 167.562
export LANE_CORE_HEIGHT = 148.77
export DIE_AREA = 0 0 $(shell echo "$(LANE_CORE_WIDTH) + 2 * $(LANE_MARGIN)" | bc) $(shell echo "$(LANE_CORE_HEIGHT) + 2 * $(LANE_MARGIN)" | bc)
export CORE_AREA = $(LANE_MARGIN) $(LANE_MARGIN) $(shell echo "$(LANE_CORE_WIDTH) + $(LANE_MARGIN)" | bc) $(shell echo "$(LANE_CORE_HEIGHT) + $(LANE_MARGIN)" | bc)
export FOOTPRINT_TCL = $(LANE_ROOT)/flow/lane/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_ROOT)/flow/lane/scan_swap.tcl

# MACROS, TAPS AND POWER
export MACRO_PLACEMENT_TCL = $(LANE_ROOT)/flow/lane/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(LANE_ROOT)/flow/lane/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(LANE_ROOT)/flow/lane/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export NUM_CORES = 8

# LATER STAGES
# Their settings stand in files of their own, so that a change redoes only the
# stages from the one it belongs to.
include $(LANE_ROOT)/flow/lane/cts.mk
include $(LANE_ROOT)/flow/lane/route.mk

# SPEED GRADE
# The 1.15 GHz grade changes settings of the stages above (grade_fast.mk).
ifeq ($(LANE_GRADE),fast)
include $(LANE_ROOT)/flow/lane/grade_fast.mk
endif
