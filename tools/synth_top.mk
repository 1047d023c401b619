# SYNTHESIS OF THE TOP: gatesyn, with the lanes as black boxes
TOP_SYNTH_DIR := $(BUILD)/top/synth
TOP_SYNTH_NETLIST := $(TOP_SYNTH_DIR)/synth.v
TOP_RTL = $(sort $(wildcard rtl/common/*.sv rtl/common/*.v rtl/top/*.sv rtl/top/*.v)) rtl/lane/lzc_lane.sv

$(TOP_SYNTH_DIR)/inputs.sha256: FORCE $(TECH_DONE)
	$(call content_hash,tools/synth_top.tcl constraints/lzc_top.func.sdc /opt/signoff/sdc.tcl $(TECH_DIR)/inputs.sha256 $(TOP_RTL))

# The netlist is replaced only when its content changes.
$(TOP_SYNTH_DIR)/synth.done: $(TOP_SYNTH_DIR)/inputs.sha256
	rm -rf $(TOP_SYNTH_DIR)/run
	mkdir -p $(TOP_SYNTH_DIR)/run
	gatesyn tools/synth_top.tcl $(TECH_PLATFORM) $(TOP_SYNTH_DIR)/run $(TOP_RTL) > $(TOP_SYNTH_DIR)/run/synth.log 2>&1 \
	  || { tail -40 $(TOP_SYNTH_DIR)/run/synth.log; exit 1; }
	if ! cmp -s $(TOP_SYNTH_DIR)/run/synth.v $(TOP_SYNTH_NETLIST); then cp $(TOP_SYNTH_DIR)/run/synth.v $(TOP_SYNTH_NETLIST); fi
	touch $@

.PHONY: top-synth
top-synth: $(TOP_SYNTH_DIR)/synth.done
