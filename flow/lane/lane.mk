LANE_DIR := $(BUILD)/lane
LANE_ORFS := $(LANE_DIR)/orfs
LANE_RESULTS := $(LANE_ORFS)/results/asap7/lzc_lane/base
LANE_LOGS := $(LANE_ORFS)/logs/asap7/lzc_lane/base
LANE_FLOW_INPUTS = flow/lane/lane.mk flow/lane/config.mk $(sort $(wildcard flow/lane/*.tcl)) constraints/lzc_lane.func.sdc
NETLISTS_TO_CHECK += $(LANE_SYNTH_NETLIST)

# The flow's own makefile, on the platform copy and the lane's netlist. Its
# synthesis step is passed over (-o), and every thread count is 8.
LANE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/lane/config.mk WORK_HOME=$(LANE_ORFS) \
  LANE_ROOT=$(ROOT) LANE_PLATFORM=$(TECH_PLATFORM) LANE_NETLIST=$(LANE_SYNTH_NETLIST) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
  -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc

$(LANE_DIR)/flow.sha256: FORCE $(LANE_SYNTH_DIR)/synth.done
	$(call content_hash,$(LANE_FLOW_INPUTS) $(LANE_SYNTH_NETLIST) $(TECH_DIR)/inputs.sha256 /opt/signoff/sdc.tcl)

# FLOORPLAN TO DETAILED PLACEMENT
# A changed input redoes the whole run, from a clean folder.
$(LANE_DIR)/place.done: $(LANE_DIR)/flow.sha256
	scripts/check_withdrawn.sh $(LANE_SYNTH_NETLIST)
	rm -rf $(LANE_ORFS)
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_SYNTH_NETLIST) $(LANE_RESULTS)/1_2_yosys.v
	cp constraints/lzc_lane.func.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_FLOW) place
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lane/check_place.tcl RUN_LOG_NAME_STEM=3_check
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lane/report_place.tcl RUN_LOG_NAME_STEM=3_report
	LANE_PLATFORM=$(TECH_PLATFORM) LANE_DEF=$(LANE_RESULTS)/3_place.def LANE_PICTURE=$(LANE_DIR)/lane_place.png \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit -no_splash flow/lane/picture.tcl \
	  > $(LANE_LOGS)/3_picture.log 2>&1 || { tail -20 $(LANE_LOGS)/3_picture.log; exit 1; }
	touch $@

.PHONY: lane-place place
lane-place: $(LANE_DIR)/place.done
place: lane-place

# FLOORPLAN AND SCAN CHECK
.PHONY: lane-check-floorplan
lane-check-floorplan: $(LANE_DIR)/place.done
	LANE_PLATFORM=$(TECH_PLATFORM) LANE_DEF=$(LANE_RESULTS)/3_place.def LANE_CONFIG=flow/lane/config.mk \
	  $(PICTURE_EXE) -no_init -exit -no_splash scripts/check_floorplan.tcl
