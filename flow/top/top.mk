# TOP LEVEL (lzc_top)
TOP_BUILD := $(BUILD)/top
TOP_FLOW := $(ROOT)/flow/top
TOP_SDC := $(ROOT)/constraints/lzc_top.func.sdc
TOP_NETLIST ?= $(TOP_BUILD)/synth/synth.v
NETLISTS_TO_CHECK += $(TOP_NETLIST)
TOP_PLATFORM_DIR = $(TECH_PLATFORM)

# Lane views: the lane flow's abstract of the placed lane.
TOP_LANE_LEF ?= $(BUILD)/lane/abstract/lzc_lane.lef
TOP_LANE_SLOW_LIB ?= $(BUILD)/lane/abstract/lzc_lane_slow.lib
TOP_LANE_FAST_LIB ?= $(BUILD)/lane/abstract/lzc_lane_fast.lib
TOP_LANE_VIEWS := $(TOP_LANE_LEF) $(TOP_LANE_SLOW_LIB) $(TOP_LANE_FAST_LIB)

TOP_RESULTS := $(TOP_BUILD)/results/asap7/lzc_top/base
TOP_OUTLINE_MK := $(TOP_BUILD)/outline.mk
include $(TOP_FLOW)/floorplan.mk

# Stages run in the placer with four threads. DFFHQx4 has no scan twin, so
# repair may not size a flop into it.
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_BUILD) \
	TOP_FLOW=$(TOP_FLOW) TOP_SDC=$(TOP_SDC) TOP_PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
	TOP_OUTLINE_MK=$(TOP_OUTLINE_MK) TOP_LANE_LEF=$(TOP_LANE_LEF) \
	TOP_LANE_SLOW_LIB=$(TOP_LANE_SLOW_LIB) TOP_LANE_FAST_LIB=$(TOP_LANE_FAST_LIB) \
	OPENROAD_EXE=$(PNR_EXE) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-floorplan top-place top-place-report
top-floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TOP_OUTLINE_MK)
	$(TOP_ORFS) floorplan

top-place: $(TOP_RESULTS)/1_2_yosys.v $(TOP_OUTLINE_MK)
	$(TOP_ORFS) place

# Slack, worst paths, congestion and a picture of the placed top.
top-place-report: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/place_report.tcl RUN_LOG_NAME_STEM=top_place_report
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$(TOP_RESULTS)/3_place.def \
		TOP_PICTURE_LEFS="$(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_LANE_LEF)" \
		TOP_PICTURE_PNG=$(TOP_BUILD)/place.png \
		$(PICTURE_EXE) -no_splash -exit $(TOP_FLOW)/picture.tcl

# NETLIST INTO THE FLOW
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(TOP_LANE_VIEWS) | $(TECH_DONE)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_OUTLINE_MK): $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/floorplan.mk $(TOP_LANE_LEF) $(TOP_NETLIST)
	mkdir -p $(TOP_BUILD)
	tclsh $(TOP_FLOW)/outline.tcl $(TOP_LANE_LEF) $(TOP_NETLIST) > $@
