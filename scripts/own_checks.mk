# OWN SIGN-OFF CHECKS
# Targets that sign-off does not measure: SLVT share, top channels, flat
# timing and skew across the hierarchy, and the scan shift simulation. Each
# reads the final databases that sign-off writes; any of them can be pointed
# at another database on make's command line. Paths are relative to the
# project's root, so that logs and records name no folder of this machine.
include $(ROOT)/tools/own_checks.mk

own_relative = $(patsubst $(ROOT)/%,%,$(1))
OWN_DIR ?= $(BUILD_RELATIVE)/own
# The lane's export and views stand under LANE_BUILD, which is build/ for the
# eight-lane engine.
OWN_LANE_BUILD = $(call own_relative,$(LANE_BUILD))
OWN_LANE_OUT ?= $(OWN_LANE_BUILD)/signoff/$(LANE_LEVEL)
OWN_TOP_OUT ?= $(BUILD_RELATIVE)/signoff/$(TOP_LEVEL)
OWN_LANE_DEF ?= $(OWN_LANE_OUT)/layout/final.def
OWN_TOP_DEF ?= $(OWN_TOP_OUT)/layout/final.def
OWN_LANE_NETLIST ?= $(OWN_LANE_OUT)/layout/final.v
OWN_TOP_NETLIST ?= $(OWN_TOP_OUT)/layout/final.v
OWN_LANE_LEF ?= $(OWN_LANE_BUILD)/lane/views/lzc_lane.lef
own_lane_spef = $(OWN_LANE_OUT)/parasitics/$(1).spef
own_top_spef = $(OWN_TOP_OUT)/parasitics/$(1).spef

.PHONY: own-checks own-slvt own-channels own-flat-timing own-skew own-scan own-cells
own-checks: own-slvt own-channels own-flat-timing own-skew own-scan own-cells

# SLVT SHARE
own-slvt:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; tclsh scripts/slvt_share.tcl $(OWN_LANE_DEF) $(OWN_TOP_DEF) | tee $(OWN_DIR)/slvt_share.log

# PLACED CELLS
# By kind, for each level and the engine; a figure, not a bar.
own-cells:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; python3 scripts/cell_census.py $(OWN_LANE_DEF) $(OWN_TOP_DEF) | tee $(OWN_DIR)/cell_census.log

# TOP CHANNELS
own-channels:
	@mkdir -p $(OWN_DIR)
	set -o pipefail; tclsh scripts/channels.tcl $(OWN_TOP_DEF) $(OWN_LANE_LEF) | tee $(OWN_DIR)/channels.log

# LIBERTY FOR FLAT TIMING
# A run-time copy of the sequential libraries without the condition on the
# clock gates' clock arcs: with their enable or test enable held at 1 the timer
# passes no rising edge through them, and the registers behind them would go
# untimed in shift mode. Each library must hold exactly 40 such conditions.
OWN_LIBERTY := $(OWN_DIR)/liberty
OWN_NLDM = $(call own_relative,$(TECH_PLATFORM))/lib/NLDM
OWN_VTS := LVT RVT SLVT

$(OWN_LIBERTY)/done: $(TECH_DONE) scripts/own_checks.mk
	rm -rf $(OWN_LIBERTY)
	mkdir -p $(OWN_LIBERTY)
	for library in $(OWN_NLDM)/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib; do \
	  copy=$(OWN_LIBERTY)/$$(basename $$library); \
	  sed -e '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $$library > $$copy; \
	  removed=$$(( $$(wc -l < $$library) - $$(wc -l < $$copy) )); \
	  test $$removed -eq 40 || { echo "$$library: $$removed clock gate conditions removed, 40 expected"; exit 1; }; \
	done
	touch $@

# The Liberty files of one corner (SS, FF or TT), of the releases the flow reads.
own_liberty = $(foreach vt,$(OWN_VTS),$(OWN_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(OWN_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(OWN_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(OWN_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(OWN_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(OWN_NLDM)/fakeram_256x64.lib $(OWN_NLDM)/fakeregfile_128x64.lib

own_flat_sdc = constraints/lzc_top$(GRADE_SUFFIX).$(1).sdc
own_flat_environment = FLAT_CORNER=$(2) FLAT_MODE=$(1) FLAT_SDC=$(call own_flat_sdc,$(1)) \
  FLAT_LIBERTY="$(call own_liberty,$(2))" \
  FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_LANE_NETLIST=$(OWN_LANE_NETLIST) \
  FLAT_TOP_SPEF=$(call own_top_spef,$(2)) FLAT_LANE_SPEF=$(call own_lane_spef,$(2))

# FLAT TIMING
# Setup and hold of both modes at the slow and the fast corner, one session each.
OWN_FLAT_MODES := func shift
OWN_FLAT_CORNERS := SS FF
own-flat-timing: $(OWN_LIBERTY)/done
	@mkdir -p $(OWN_DIR)
	@status=0; \
	$(foreach mode,$(OWN_FLAT_MODES),$(foreach corner,$(OWN_FLAT_CORNERS), \
	  $(call own_flat_environment,$(mode),$(corner)) $(OWN_TIMER) scripts/flat_timing.tcl \
	    > $(OWN_DIR)/flat_timing_$(mode)_$(corner).log 2>&1 || status=1; \
	  grep -E '^flat timing|^$(mode) $(corner) ' $(OWN_DIR)/flat_timing_$(mode)_$(corner).log \
	    || { echo "flat timing: FAIL, $(mode) $(corner) printed no result, see $(OWN_DIR)/flat_timing_$(mode)_$(corner).log"; status=1; };)) \
	exit $$status

# CORE CLOCK SKEW
# Every flop and memory clock pin of the top and of every lane copy, at each corner.
OWN_SKEW_CORNERS := SS FF TT
own-skew: $(OWN_LIBERTY)/done
	@mkdir -p $(OWN_DIR)
	@status=0; \
	$(foreach corner,$(OWN_SKEW_CORNERS), \
	  $(call own_flat_environment,func,$(corner)) $(OWN_TIMER) scripts/skew.tcl \
	    > $(OWN_DIR)/skew_$(corner).log 2>&1 || status=1; \
	  grep -E '^skew|^flat timing: FAIL' $(OWN_DIR)/skew_$(corner).log \
	    || { echo "skew: FAIL, $(corner) printed no result, see $(OWN_DIR)/skew_$(corner).log"; status=1; };) \
	exit $$status

# SCAN SHIFT
# The chains are traced on the final netlists, and a random pattern is then
# shifted through each of them in simulation, with the kit's cell models read
# where they lie. The kit models the RVT cells only; the LVT and SLVT cells,
# which differ only in their suffix, get run-time copies.
OWN_SCAN := $(OWN_DIR)/scan
OWN_CELLS = $(call own_relative,$(TECH_PLATFORM))/verilog/stdcell
OWN_SCAN_LANE_NETLIST ?= $(OWN_LANE_NETLIST)
OWN_SCAN_TOP_NETLIST ?= $(OWN_TOP_NETLIST)

$(OWN_SCAN)/cells/done: $(TECH_DONE)
	rm -rf $(OWN_SCAN)/cells
	mkdir -p $(OWN_SCAN)/cells
	for model in $(OWN_CELLS)/asap7sc7p5t_*.v $(OWN_CELLS)/empty.v; do \
	  for vt in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(OWN_SCAN)/cells/$$(basename $$model .v)_$$vt.v; \
	  done; \
	done
	touch $@

own_scan_models = tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v \
  $(wildcard $(OWN_CELLS)/asap7sc7p5t_*.v) $(OWN_CELLS)/empty.v $(wildcard $(OWN_SCAN)/cells/*.v)

# $(1) level, $(2) design, $(3) netlists traced, $(4) netlists simulated, $(5) defines
define own_scan
	@mkdir -p $(OWN_SCAN)/$(1)
	@rm -f $(OWN_SCAN)/$(1)/chains.txt $(OWN_SCAN)/$(1)/shift.log
	@SCAN_DESIGN=$(2) SCAN_LIBERTY="$(call own_liberty,SS)" SCAN_NETLISTS="$(3)" SCAN_CHAINS=$(OWN_SCAN)/$(1)/chains.txt \
	  $(OWN_TIMER) scripts/scan_shift.tcl > $(OWN_SCAN)/$(1)/trace.log 2>&1; status=$$?; \
	  grep -E '^chain|^scan chains|scan flops|without scan' $(OWN_SCAN)/$(1)/trace.log \
	    || echo "scan chains: FAIL, no result, see $(OWN_SCAN)/$(1)/trace.log"; \
	  exit $$status
	rm -rf $(OWN_SCAN)/$(1)/build
	$(call own_sim_build,$(OWN_SCAN)/$(1)/build,-DSCAN_CHAINS=$$(wc -l < $(OWN_SCAN)/$(1)/chains.txt) $(5) \
	  tests/scan/scan_tb.sv $(4) $(own_scan_models)) > $(OWN_SCAN)/$(1)/build.log 2>&1 \
	  || { tail -30 $(OWN_SCAN)/$(1)/build.log; exit 1; }
	set -o pipefail; $(OWN_SCAN)/$(1)/build/scan $(OWN_SIM_RUN_OPTIONS) +chains=$(OWN_SCAN)/$(1)/chains.txt \
	  | tee $(OWN_SCAN)/$(1)/shift.log
	grep -q '^scan shift: PASS' $(OWN_SCAN)/$(1)/shift.log
endef

.PHONY: own-scan-lane own-scan-top
own-scan: own-scan-lane own-scan-top
own-scan-lane: $(OWN_LIBERTY)/done $(OWN_SCAN)/cells/done
	$(call own_scan,lane,lzc_lane,$(OWN_LANE_NETLIST),$(OWN_SCAN_LANE_NETLIST),)

own-scan-top: $(OWN_LIBERTY)/done $(OWN_SCAN)/cells/done
	$(call own_scan,top,lzc_top,$(OWN_LANE_NETLIST) $(OWN_TOP_NETLIST),$(OWN_LANE_NETLIST) $(OWN_SCAN_TOP_NETLIST),-DSCAN_TOP)
