# WINDOW ROUND TRIP FIGURES
# Three levels: the RTL, the top's RTL with the lane's synthesized netlist, and
# the top's final netlist with the lane's final netlist. Every make starts
# afresh, so it follows rebuilt netlists. The simulator's commands stand in
# tools/figures.mk.
ROOT ?= $(abspath .)
BUILD ?= $(ROOT)/build
include $(ROOT)/tools/figures.mk

# GRADE=lanes8 takes the eight-lane derivative's patched RTL and bench and its
# top's final netlist from build/lanes8, with the 1.06 GHz lane's netlists and
# the kit's copy from build/.
FIGURES_DIR := $(BUILD)/figures
ifeq ($(GRADE),lanes8)
FIGURES_DESIGN ?= designs/lzc_top8.json
FIGURES_LANE_BUILD ?= $(ROOT)/build
else
FIGURES_DESIGN ?= designs/lzc_top.json
FIGURES_LANE_BUILD ?= $(BUILD)
endif
FIGURES_LANE_NETLIST ?= $(FIGURES_LANE_BUILD)/lane/synth/synth.v
FIGURES_TOP_NETLIST ?= $(BUILD)/top/final/lzc_top.v
FIGURES_TOP_LANE_NETLIST ?= $(FIGURES_LANE_BUILD)/lane/final/lzc_lane.v
FIGURES_KIT_CELLS ?= $(FIGURES_LANE_BUILD)/tech/asap7/verilog/stdcell
FIGURES_RTL_RUNS ?= $(shell $(figures_script) runs)
FIGURES_NETLIST_RUNS ?= workload contention
# A subset of rtl, lane and top, such as the RTL alone before the final netlist exists
FIGURES_LEVELS ?= rtl lane top

figures_script = python3 $(ROOT)/tests/window_figures.py --design $(FIGURES_DESIGN)
figures_make := $(MAKE) --no-print-directory -f $(ROOT)/tests/figures.mk ROOT=$(ROOT) BUILD=$(BUILD)
figures_netlists_rtl :=
figures_netlists_lane = --netlist $(FIGURES_LANE_NETLIST)
figures_netlists_top = --netlist $(FIGURES_TOP_NETLIST) --netlist $(FIGURES_TOP_LANE_NETLIST)
figures_runs_rtl = $(FIGURES_RTL_RUNS)
figures_runs_lane = $(FIGURES_NETLIST_RUNS)
figures_runs_top = $(FIGURES_NETLIST_RUNS)
figures_rtl_logs = $(FIGURES_RTL_RUNS:%=$(FIGURES_DIR)/rtl/run.%.log)
figures_lane_logs = $(FIGURES_NETLIST_RUNS:%=$(FIGURES_DIR)/lane/run.%.log)
figures_top_logs = $(FIGURES_NETLIST_RUNS:%=$(FIGURES_DIR)/top/run.%.log)

.PHONY: figures figures-benches figures-logs
figures:
	rm -rf $(FIGURES_LEVELS:%=$(FIGURES_DIR)/%) $(FIGURES_DIR)/cells $(FIGURES_DIR)/figures.txt
	$(figures_make) figures-benches
	$(figures_make) -j $(FIGURES_THREADS) figures-logs
	$(figures_script) report $(FIGURES_DIR) $(foreach level,$(FIGURES_LEVELS),--level $(level) "$(figures_runs_$(level))")

# One bench at a time, since each build takes every thread
figures-benches:
	$(foreach level,$(FIGURES_LEVELS),$(figures_make) $(FIGURES_DIR)/$(level)/obj/bench &&) true

figures-logs: $(foreach level,$(FIGURES_LEVELS),$(figures_$(level)_logs))

# CELL MODELS
# The kit models the RVT cells only; the LVT and SLVT cells, which differ only
# in their suffix, get run-time copies.
$(FIGURES_DIR)/cells/done:
	rm -rf $(@D)
	mkdir -p $(@D)
	for model in $(FIGURES_KIT_CELLS)/asap7sc7p5t_*.v $(FIGURES_KIT_CELLS)/empty.v; do \
	  for vt in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v || exit 1; \
	  done; \
	done
	touch $@

# BENCHES
$(FIGURES_DIR)/%/obj/bench: $(FIGURES_DIR)/cells/done
	mkdir -p $(FIGURES_DIR)/$*
	$(figures_script) list $* $(figures_netlists_$*) --cells '$(FIGURES_KIT_CELLS)/asap7sc7p5t_*.v' \
	  '$(FIGURES_KIT_CELLS)/empty.v' '$(FIGURES_DIR)/cells/*.v' > $(FIGURES_DIR)/$*/files.f
	$(call figures_build,$(@D),$(FIGURES_DIR)/$*/files.f) > $(FIGURES_DIR)/$*/build.log 2>&1 \
	  || { tail -30 $(FIGURES_DIR)/$*/build.log; exit 1; }

# RUNS
# A run's exit status closes its log, and tests/window_figures.py judges it.
define figures_run
cd $(ROOT) && $< +test=$* $(FIGURES_RUN_OPTIONS) > $@.part 2>&1; echo "exit status $$?" >> $@.part
mv $@.part $@
endef

$(figures_rtl_logs): $(FIGURES_DIR)/rtl/run.%.log: $(FIGURES_DIR)/rtl/obj/bench
	$(figures_run)

$(figures_lane_logs): $(FIGURES_DIR)/lane/run.%.log: $(FIGURES_DIR)/lane/obj/bench
	$(figures_run)

$(figures_top_logs): $(FIGURES_DIR)/top/run.%.log: $(FIGURES_DIR)/top/obj/bench
	$(figures_run)
