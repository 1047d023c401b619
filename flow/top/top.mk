# TOP LEVEL (lzc_top)
TOP_BUILD := $(BUILD)/top
TOP_FLOW := $(ROOT)/flow/top
TOP_SDC := $(ROOT)/$(TOP_FUNC_SDC)
include $(ROOT)/tools/synth_top.mk
TOP_NETLIST ?= $(TOP_SYNTH_NETLIST)
NETLISTS_TO_CHECK += $(TOP_NETLIST)
TOP_PLATFORM_DIR = $(TECH_PLATFORM)

# LANE VIEWS
# The top takes the routed lane's views and GDS, which the lane flow writes
# one corner a session (lane.mk). Until they exist, TOP_LANE_SOURCE=placed
# takes an abstract of the placed lane, written here the same way (the
# typical corner for sign-off's early run), with ideal clocks inside the lane.
# Either way the lane's constraints go in without their driving cells, which
# would count the clock port's driver into every arc.
TOP_LANE_SOURCE ?= routed
TOP_LANE_DIR := $(TOP_BUILD)/lane_views
TOP_LANE_RESULTS := $(TOP_LANE_DIR)/results/asap7/lzc_lane/base
ifeq ($(TOP_LANE_SOURCE),placed)
TOP_LANE_LEF ?= $(TOP_LANE_RESULTS)/lzc_lane.lef
TOP_LANE_SLOW_LIB ?= $(TOP_LANE_RESULTS)/lzc_lane_slow.lib
TOP_LANE_FAST_LIB ?= $(TOP_LANE_RESULTS)/lzc_lane_fast.lib
TOP_LANE_GDS ?=
TOP_LANE_DONE := $(TOP_LANE_DIR)/lzc_lane.done
else
TOP_LANE_LEF ?= $(LANE_VIEWS)/lzc_lane.lef
TOP_LANE_SLOW_LIB ?= $(LANE_VIEWS)/lzc_lane_slow.lib
TOP_LANE_FAST_LIB ?= $(LANE_VIEWS)/lzc_lane_fast.lib
TOP_LANE_GDS ?= $(LANE_FINAL)/lzc_lane.gds
TOP_LANE_DONE := $(LANE_DIR)/views.done
endif
TOP_LANE_VIEWS := $(TOP_LANE_LEF) $(TOP_LANE_SLOW_LIB) $(TOP_LANE_FAST_LIB)

TOP_LANE_ABSTRACT = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/lane/config.mk WORK_HOME=$(TOP_LANE_DIR) \
	LANE_ROOT=$(ROOT) LANE_PLATFORM=$(TECH_PLATFORM) LANE_NETLIST=$(LANE_SYNTH_NETLIST) \
	$(if $(LANE_GRADE),LANE_GRADE=$(LANE_GRADE) LANE_FUNC_SDC=$(LANE_FUNC_SDC)) \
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

$(TOP_LANE_VIEWS): $(TOP_LANE_DONE) ;

TOP_RESULTS := $(TOP_BUILD)/results/asap7/lzc_top/base
TOP_OUTLINE_MK := $(TOP_BUILD)/outline.mk
include $(TOP_FLOW)/floorplan.mk

# Stages run in the placer with four threads, and one at a time (-j1) under a
# parallel make. DFFHQx4 has no scan twin, so repair may not size a flop into
# it.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_BUILD) \
	TOP_FLOW=$(TOP_FLOW) TOP_SDC=$(TOP_SDC) TOP_PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
	TOP_OUTLINE_MK=$(TOP_OUTLINE_MK) TOP_LANE_LEF=$(TOP_LANE_LEF) \
	TOP_LANE_SLOW_LIB=$(TOP_LANE_SLOW_LIB) TOP_LANE_FAST_LIB=$(TOP_LANE_FAST_LIB) \
	TOP_LANE_GDS=$(TOP_LANE_GDS) OPENROAD_EXE=$(PNR_EXE) $(if $(GRADE),TOP_GRADE=$(GRADE)) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_LOGS := $(TOP_BUILD)/logs/asap7/lzc_top/base
TOP_FINAL := $(TOP_BUILD)/final
TOP_PICTURE = QT_QPA_PLATFORM=offscreen \
	TOP_PICTURE_LEFS="$(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(TOP_LANE_LEF)" \
	$(PICTURE_EXE) -no_splash -exit $(TOP_FLOW)/picture.tcl

.PHONY: top-floorplan top-place top-place-report top-cts top-grt top-route top-trim top-final
top-floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TOP_OUTLINE_MK)
	$(TOP_ORFS) floorplan

# Placement ends with the flow's timing repair on the placed design, which
# the clock tree then starts from.
top-place: $(TOP_RESULTS)/1_2_yosys.v $(TOP_OUTLINE_MK)
	$(TOP_ORFS) place
	if [ ! $(TOP_RESULTS)/3_6_place_repair_timing.odb -nt $(TOP_RESULTS)/3_5_place_dp.odb ]; then \
	  $(TOP_ORFS) $(TOP_RESULTS)/3_6_place_repair_timing.odb && \
	  cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb; fi

# Slack, worst paths, congestion and a picture of the placed top.
top-place-report: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/place_report.tcl RUN_LOG_NAME_STEM=top_place_report
	TOP_PICTURE_DEF=$(TOP_RESULTS)/3_6_place_repair_timing.def TOP_PICTURE_PNG=$(TOP_BUILD)/place.png $(TOP_PICTURE)
	magick $(TOP_BUILD)/place.png -colors 32 -strip $(TOP_BUILD)/place.png

# Clock tree, then timing repaired against the port budgets at the mean clock
# arrival (cts.mk).
top-cts: top-place
	$(TOP_ORFS) cts

# Detailed routing starts only from a global route without overflow, judged
# on the last whole route (route_report.tcl).
top-grt: top-cts
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb
	@awk '/Final congestion report/ {final = 1} final && /^Total/ {total = $$NF; final = 0} END {print "global route: total overflow " total; exit (total != 0)}' \
	  $(TOP_LOGS)/5_1_grt.log || { echo "global route: overflow, see $(TOP_LOGS)/5_1_grt.log"; exit 1; }

# Congestion map of the global route: the router writes its database as DEF,
# and the picture's tool routes it again and draws the usage of each gcell.
.PHONY: top-congestion-map
top-congestion-map: top-grt
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/grt_def.tcl RUN_LOG_NAME_STEM=5_1_grt_def
	TOP_PICTURE_DEF=$(TOP_RESULTS)/5_1_grt.def TOP_PICTURE_PNG=$(TOP_BUILD)/congestion.png TOP_FLOW=$(TOP_FLOW) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
	  $(subst picture.tcl,congestion_map.tcl,$(TOP_PICTURE)) > $(TOP_BUILD)/congestion.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/congestion.log; exit 1; }
	magick $(TOP_BUILD)/congestion.png -colors 64 -strip $(TOP_BUILD)/congestion.png

top-route: top-grt
	$(TOP_ORFS) route

# The lanes' clock pins are balanced again on the extracted wires
# (lane_clock_trim.tcl). The stage reads the router's database, kept aside,
# and writes the one that the finishing stage reads. Its script is hashed on
# its own, so that a change there redoes this stage and the finish alone.
TOP_TRIM_DONE = $(TOP_RESULTS)/5_4_trim.done
$(TOP_BUILD)/trim.sha256: FORCE
	$(call content_hash,flow/top/lane_clock_trim.tcl)

top-trim: top-route $(TOP_BUILD)/trim.sha256
	if [ ! $(TOP_TRIM_DONE) -nt $(TOP_RESULTS)/5_route.odb ]; then \
	  cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_routed.odb && rm -f $(TOP_TRIM_DONE); fi
	if [ ! -e $(TOP_TRIM_DONE) ] || [ $(TOP_BUILD)/trim.sha256 -nt $(TOP_TRIM_DONE) ]; then \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/lane_clock_trim.tcl RUN_LOG_NAME_STEM=5_4_trim && \
	  grep "^lane_clock_trim.tcl: wrote" $(TOP_LOGS)/5_4_trim.log && touch $(TOP_TRIM_DONE); fi

# Finish, GDS merged with the lanes' GDS, and the files that sign-off reads.
# The supply bumps of the drawn die go to the sign-off configuration's power
# sources, a generated file that is committed.
top-final: top-trim
	test -n "$(TOP_LANE_GDS)" || { echo "top-final: the lanes' GDS is missing (TOP_LANE_SOURCE=$(TOP_LANE_SOURCE))"; exit 1; }
	$(TOP_ORFS) finish
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/lzc_top.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/lzc_top.gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/lzc_top.v
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/lzc_top.sdc
	cp $(TOP_BUILD)/power_sources.toml $(ROOT)/signoff/$(TOP_LEVEL).power.toml
	TOP_PICTURE_DEF=$(TOP_FINAL)/lzc_top.def TOP_PICTURE_PNG=$(TOP_BUILD)/route.png $(TOP_PICTURE)
	magick $(TOP_BUILD)/route.png -colors 32 -strip $(TOP_BUILD)/route.png

# NETLIST INTO THE FLOW
$(TOP_SYNTH_NETLIST): $(TOP_SYNTH_DIR)/synth.done ;

# FLOW INPUTS
# The flow's own makefile goes by dates and is told never to remake anything
# for the netlist (-o). A change in the content of the netlist, the lanes'
# views, or the top's scripts and constraints therefore clears the flow's
# folders, and every stage is redone from the floorplan. Picture and report
# scripts that change no database are left out, and so is the lane clock
# trim, which has a hash of its own. A grade's settings count for that grade
# alone.
TOP_GRADE_INPUTS_fast := flow/top/grade_fast.mk flow/top/pin_places.tcl
TOP_GRADE_INPUTS_lanes8 := flow/top/grade_lanes8.mk flow/top/pins_in_order.tcl flow/top/spine_lanes8.tcl flow/top/channel_blockages.tcl flow/top/port_buffers.tcl
TOP_FLOW_INPUTS = $(filter-out %/picture.tcl %/place_report.tcl %/congestion_map.tcl %/grt_def.tcl %/lane_clock_trim.tcl $(TOP_GRADE_INPUTS_fast) $(TOP_GRADE_INPUTS_lanes8),$(sort $(wildcard flow/top/*.tcl flow/top/*.mk))) \
	$(TOP_SDC_INPUTS) $(TOP_GRADE_INPUTS_$(GRADE))
$(TOP_BUILD)/flow.sha256: FORCE
	$(call content_hash,$(TOP_FLOW_INPUTS))

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC) $(TOP_LANE_VIEWS) $(TOP_BUILD)/flow.sha256 | $(TECH_DONE)
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/objects $(TOP_BUILD)/reports
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_OUTLINE_MK): $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/floorplan.mk $(TOP_LANE_LEF) $(TOP_NETLIST)
	mkdir -p $(TOP_BUILD)
	tclsh $(TOP_FLOW)/outline.tcl $(TOP_LANE_LEF) $(TOP_NETLIST) > $@

# PIN PLACES OF RELEASE 1.0
# The pins as the placer put them on release 1.0's top (run top-21), which
# release 1.1 kept. The 1.15 GHz grade places its pins from this copy, a
# generated file that is committed.
.PHONY: top-pin-places
top-pin-places: top-place
	@test -z "$(GRADE)" || { echo "top-pin-places: the pin places come from the 1.06 GHz grade's top (no GRADE)"; exit 1; }
	{ echo "# Generated by make top-pin-places from the pin placement of release 1.0's top (run top-21)."; \
	  grep '^place_pin ' $(TOP_RESULTS)/3_2_place_iop.tcl; } > flow/top/pin_places.tcl.new
	test $$(grep -c '^place_pin ' flow/top/pin_places.tcl.new) -gt 400
	mv flow/top/pin_places.tcl.new flow/top/pin_places.tcl
