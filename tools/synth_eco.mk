# SYNTHESIS OF THE PATCHED TOP (release 1.1): gatesyn, with the release's
# script and constraints, on the patched copy of the RTL
ECO_SYNTH_DIR := $(BUILD)/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/synth.v
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

$(ECO_SYNTH_DIR)/inputs.sha256: FORCE $(ECO_SRC)/patched.done $(TECH_DONE)
	$(call content_hash,tools/synth_top.tcl $(TOP_SDC_INPUTS) /opt/signoff/sdc.tcl $(TECH_DIR)/inputs.sha256 $(ECO_RTL))

$(ECO_SYNTH_DIR)/synth.done: $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/run
	mkdir -p $(ECO_SYNTH_DIR)/run
	SYNTH_SDC=$(TOP_FUNC_SDC) gatesyn tools/synth_top.tcl $(TECH_PLATFORM) $(ECO_SYNTH_DIR)/run $(ECO_RTL) > $(ECO_SYNTH_DIR)/run/synth.log 2>&1 \
	  || { tail -40 $(ECO_SYNTH_DIR)/run/synth.log; exit 1; }
	if ! cmp -s $(ECO_SYNTH_DIR)/run/synth.v $(ECO_SYNTH_NETLIST); then cp $(ECO_SYNTH_DIR)/run/synth.v $(ECO_SYNTH_NETLIST); fi
	touch $@

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/synth.done ;

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/synth.done
