# EQUIVALENCE: eqcheck
# The lane's netlist after placement, with its scan flops and chains, against
# the lane RTL. The macros are compared at their pins.
# The derivative takes the 1.06 GHz lane as it is, with its proof, from LANE_BUILD.
LANE_EQUIV_DIR := $(LANE_BUILD)/equiv/lane
LANE_EQUIV_NETLIST := $(LANE_EQUIV_DIR)/lzc_lane_place.v
NETLISTS_TO_CHECK += $(LANE_EQUIV_NETLIST)

# Slow corner of the three Vt flavours, and the macros, as in synthesis.
LANE_EQUIV_LIBS = $(foreach vt,L R SL, \
  $(foreach group,AO OA SIMPLE,asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_211120.lib.gz) \
  asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  fakeram_256x64.lib fakeregfile_128x64.lib

# STAGES OF SYNTHESIS
$(LANE_EQUIV_DIR)/stages.done: $(LANE_SYNTH_DIR)/synth.done tools/equiv_stages.tcl tools/synth_lane.tcl
	rm -rf $(LANE_EQUIV_DIR)/synth $(LANE_EQUIV_DIR)/in/stages
	mkdir -p $(LANE_EQUIV_DIR)/synth $(LANE_EQUIV_DIR)/in
	SYNTH_SDC=$(LANE_FUNC_SDC) gatesyn tools/equiv_stages.tcl $(TECH_PLATFORM) $(LANE_EQUIV_DIR)/synth $(LANE_RTL) $(LANE_EQUIV_DIR)/in/stages \
	  > $(LANE_EQUIV_DIR)/synth/synth.log 2>&1 || { tail -40 $(LANE_EQUIV_DIR)/synth/synth.log; exit 1; }
	cmp -s $(LANE_EQUIV_DIR)/synth/synth.v $(LANE_SYNTH_NETLIST) \
	  || { echo "equivalence: the stages were written for another netlist than $(LANE_SYNTH_NETLIST)"; exit 1; }
	touch $@

# REFERENCE
# The RTL ties the scan outputs low, and they are left out.
$(LANE_EQUIV_DIR)/reference.done: $(LANE_SYNTH_DIR)/synth.done tools/equiv.mk
	rm -rf $(LANE_EQUIV_DIR)/in/lib $(LANE_EQUIV_DIR)/in/ref.*
	mkdir -p $(LANE_EQUIV_DIR)/in/lib
	cp $(addprefix $(TECH_PLATFORM)/lib/NLDM/,$(LANE_EQUIV_LIBS)) $(LANE_EQUIV_DIR)/in/lib/
	gatesyn ref --top lzc_lane $(foreach lib,$(LANE_EQUIV_LIBS),--lib $(LANE_EQUIV_DIR)/in/lib/$(lib)) \
	  --remove-port scan_out --findings $(LANE_EQUIV_DIR)/in/ref.findings -o $(LANE_EQUIV_DIR)/in/ref.v $(LANE_RTL) \
	  > $(LANE_EQUIV_DIR)/reference.log 2>&1 || { tail -40 $(LANE_EQUIV_DIR)/reference.log; exit 1; }
	touch $@

# NETLIST FROM THE PLACED DATABASE
$(LANE_EQUIV_DIR)/netlist.done: $(LANE_DIR)/place.done tools/equiv_netlist.tcl
	rm -f $(LANE_EQUIV_NETLIST) $(LANE_EQUIV_DIR)/in/net.v
	mkdir -p $(LANE_EQUIV_DIR)/in
	EQUIV_DATABASE=$(LANE_RESULTS)/3_place.odb EQUIV_NETLIST=$(LANE_EQUIV_NETLIST) \
	  EQUIV_NETLIST_COMPARED=$(LANE_EQUIV_DIR)/in/net.v \
	  $(PNR_EXE) -no_init -no_splash -exit tools/equiv_netlist.tcl > $(LANE_EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(LANE_EQUIV_DIR)/netlist.log; exit 1; }
	test -s $(LANE_EQUIV_NETLIST) && test -s $(LANE_EQUIV_DIR)/in/net.v
	touch $@

# PROOF
# eqcheck refuses a path through a symbolic link and inputs in its own
# folder: it runs in the real folder, with its inputs in in/. Only exit 0
# passes; 2 (no answer) can hide a real difference.
$(LANE_EQUIV_DIR)/equiv.done: $(LANE_EQUIV_DIR)/stages.done $(LANE_EQUIV_DIR)/reference.done \
  $(LANE_EQUIV_DIR)/netlist.done tools/lane_equiv.yaml
	rm -f $@ $(LANE_EQUIV_DIR)/eqcheck.log $(LANE_EQUIV_DIR)/report.json
	@{ cat tools/lane_equiv.yaml; \
	  echo "liberty_files: [$$(printf "'in/lib/%s', " $(LANE_EQUIV_LIBS) | sed 's/, $$//')]"; } > $(LANE_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(LANE_EQUIV_DIR))" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" $(LANE_EQUIV_DIR)/run.log || tail -20 $(LANE_EQUIV_DIR)/run.log; \
	  test $$status -eq 0 || { echo "equivalence: eqcheck exit $$status, see $(LANE_EQUIV_DIR)/eqcheck.log"; exit 1; }
	touch $@

.PHONY: lane-equiv
lane-equiv: $(LANE_EQUIV_DIR)/equiv.done
