# TOP LEVEL (lzc_top)
TOP_BUILD := $(BUILD)/top
TOP_FLOW := $(ROOT)/flow/top
TOP_SDC := $(ROOT)/constraints/lzc_top.func.sdc
include $(ROOT)/tools/synth_top.mk
TOP_NETLIST ?= $(TOP_SYNTH_NETLIST)
NETLISTS_TO_CHECK += $(TOP_NETLIST)
TOP_PLATFORM_DIR = $(TECH_PLATFORM)

# LANE VIEWS
# Until the lane flow hands over views of its own, the top takes an abstract of
# the placed lane, written here one corner a session (the typical one for
# sign-off's early run). The lane's constraints go
# in without their driving cells, which would count the clock port's driver
# into every arc.
TOP_LANE_DIR := $(TOP_BUILD)/lane_views
TOP_LANE_RESULTS := $(TOP_LANE_DIR)/results/asap7/lzc_lane/base
TOP_LANE_LEF ?= $(TOP_LANE_RESULTS)/lzc_lane.lef
TOP_LANE_SLOW_LIB ?= $(TOP_LANE_RESULTS)/lzc_lane_slow.lib
TOP_LANE_FAST_LIB ?= $(TOP_LANE_RESULTS)/lzc_lane_fast.lib
TOP_LANE_VIEWS := $(TOP_LANE_LEF) $(TOP_LANE_SLOW_LIB) $(TOP_LANE_FAST_LIB)

TOP_LANE_ABSTRACT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/lane/config.mk WORK_HOME=$(TOP_LANE_DIR) \
	LANE_ROOT=$(ROOT) LANE_PLATFORM=$(TECH_PLATFORM) LANE_NETLIST=$(LANE_SYNTH_NETLIST) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=4 ABSTRACT_SOURCE=3_place

$(TOP_LANE_DIR)/lzc_lane.done: $(LANE_DIR)/place.done
	rm -rf $(TOP_LANE_DIR)
	mkdir -p $(TOP_LANE_RESULTS)
	cp $(LANE_RESULTS)/3_place.odb $(TOP_LANE_RESULTS)/3_place.odb
	grep -v '^set_driving_cell' $(LANE_RESULTS)/3_place.sdc > $(TOP_LANE_RESULTS)/3_place.sdc
	$(TOP_LANE_ABSTRACT) CORNERS=slow do-generate_abstract
	$(TOP_LANE_ABSTRACT) CORNERS=fast do-generate_abstract
	$(TOP_LANE_ABSTRACT) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(LANE_MACRO_LIBS)' do-generate_abstract
	touch $@

$(TOP_LANE_RESULTS)/lzc_lane.lef $(TOP_LANE_RESULTS)/lzc_lane_slow.lib $(TOP_LANE_RESULTS)/lzc_lane_fast.lib: $(TOP_LANE_DIR)/lzc_lane.done ;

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

# Placement ends with the flow's timing repair on the placed design.
top-place: $(TOP_RESULTS)/1_2_yosys.v $(TOP_OUTLINE_MK)
	$(TOP_ORFS) place
	$(TOP_ORFS) $(TOP_RESULTS)/3_6_place_repair_timing.odb

# Slack, worst paths, congestion and a picture of the placed top.
top-place-report: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/place_report.tcl RUN_LOG_NAME_STEM=top_place_report
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$(TOP_RESULTS)/3_6_place_repair_timing.def \
		TOP_PICTURE_LEFS="$(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_LANE_LEF)" \
		TOP_PICTURE_PNG=$(TOP_BUILD)/place.png \
		$(PICTURE_EXE) -no_splash -exit $(TOP_FLOW)/picture.tcl
	magick $(TOP_BUILD)/place.png -colors 32 -strip $(TOP_BUILD)/place.png

# NETLIST INTO THE FLOW
$(TOP_SYNTH_NETLIST): $(TOP_SYNTH_DIR)/synth.done ;

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(TOP_LANE_VIEWS) | $(TECH_DONE)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_OUTLINE_MK): $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/floorplan.mk $(TOP_LANE_LEF) $(TOP_NETLIST)
	mkdir -p $(TOP_BUILD)
	tclsh $(TOP_FLOW)/outline.tcl $(TOP_LANE_LEF) $(TOP_NETLIST) > $@
