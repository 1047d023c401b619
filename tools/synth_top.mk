# SYNTHESIS OF THE TOP: gatesyn, with the lanes as black boxes
TOP_SYNTH_DIR := $(BUILD)/top/synth
TOP_SYNTH_NETLIST := $(TOP_SYNTH_DIR)/synth.v
TOP_RTL = $(sort $(wildcard rtl/common/*.sv rtl/common/*.v rtl/top/*.sv rtl/top/*.v)) rtl/lane/lzc_lane.sv

# The 1.15 GHz grade's top and the eight-lane derivative have release 1.1's
# function: the patched copy of the RTL (flow/eco/eco.mk), at LANES = 8 for
# the derivative.
ifneq ($(filter fast lanes8,$(GRADE)),)
TOP_SYNTH_RTL = $(ECO_RTL)
TOP_SYNTH_DEPS = $(ECO_SRC)/patched.done
else
TOP_SYNTH_RTL = $(TOP_RTL)
TOP_SYNTH_DEPS =
endif

$(TOP_SYNTH_DIR)/inputs.sha256: FORCE $$(TECH_DONE) $$(TOP_SYNTH_DEPS)
	$(call content_hash,tools/synth_top.tcl $(TOP_SDC_INPUTS) /opt/signoff/sdc.tcl $(TECH_DIR)/inputs.sha256 $(TOP_SYNTH_RTL))

# The netlist is replaced only when its content changes.
$(TOP_SYNTH_DIR)/synth.done: $(TOP_SYNTH_DIR)/inputs.sha256
	rm -rf $(TOP_SYNTH_DIR)/run
	mkdir -p $(TOP_SYNTH_DIR)/run
	SYNTH_SDC=$(TOP_FUNC_SDC) gatesyn tools/synth_top.tcl $(TECH_PLATFORM) $(TOP_SYNTH_DIR)/run $(TOP_SYNTH_RTL) > $(TOP_SYNTH_DIR)/run/synth.log 2>&1 \
	  || { tail -40 $(TOP_SYNTH_DIR)/run/synth.log; exit 1; }
	if ! cmp -s $(TOP_SYNTH_DIR)/run/synth.v $(TOP_SYNTH_NETLIST); then cp $(TOP_SYNTH_DIR)/run/synth.v $(TOP_SYNTH_NETLIST); fi
	touch $@

.PHONY: top-synth
top-synth: $(TOP_SYNTH_DIR)/synth.done
