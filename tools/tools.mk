# SYNTHESIS: gatesyn
LANE_SYNTH_DIR := $(LANE_BUILD)/lane/synth
LANE_SYNTH_NETLIST := $(LANE_SYNTH_DIR)/synth.v
LANE_RTL = $(sort $(wildcard rtl/common/*.sv rtl/common/*.v rtl/lane/*.sv rtl/lane/*.v))

# The platform copy comes from flow/tech.mk, which is read after this file.
.SECONDEXPANSION:
$(LANE_SYNTH_DIR)/inputs.sha256: FORCE $$(TECH_DONE)
	$(call content_hash,tools/synth_lane.tcl $(LANE_SDC_INPUTS) /opt/signoff/sdc.tcl $(TECH_DIR)/inputs.sha256 $(LANE_RTL))

# The netlist is replaced only when its content changes.
$(LANE_SYNTH_DIR)/synth.done: $(LANE_SYNTH_DIR)/inputs.sha256
	@test -n "$(LANE_RTL)" || { echo "synthesis: no lane RTL in rtl/lane and rtl/common"; exit 1; }
	rm -rf $(LANE_SYNTH_DIR)/run
	mkdir -p $(LANE_SYNTH_DIR)/run
	SYNTH_SDC=$(LANE_FUNC_SDC) gatesyn tools/synth_lane.tcl $(TECH_PLATFORM) $(LANE_SYNTH_DIR)/run $(LANE_RTL) > $(LANE_SYNTH_DIR)/run/synth.log 2>&1 \
	  || { tail -40 $(LANE_SYNTH_DIR)/run/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(LANE_SYNTH_DIR)/run/synth.log
	if ! cmp -s $(LANE_SYNTH_DIR)/run/synth.v $(LANE_SYNTH_NETLIST); then cp $(LANE_SYNTH_DIR)/run/synth.v $(LANE_SYNTH_NETLIST); fi
	touch $@

.PHONY: lane-synth
lane-synth: $(LANE_SYNTH_DIR)/synth.done

# PLACE AND ROUTE: laypnr runs the stock flow's steps
PNR_EXE := /usr/local/bin/laypnr

# PICTURES: openroad, which reads the DEF that laypnr writes
PICTURE_EXE := openroad
