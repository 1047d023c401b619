# HOLD CENSUS
# Hold endpoints, hold buffers and clock arrivals of a routed lane at the fast
# corner, one session for each mode. The libraries and the timer are those of
# the own checks, because openroad cannot load the flow's database.
HOLD_DIR := $(BUILD)/hold
LANE_ODB ?= $(BUILD)/lane/orfs/results/asap7/lzc_lane/base/6_final.odb
LANE_SPEF ?= $(BUILD)/lane/orfs/results/asap7/lzc_lane/base/6_final.spef
HOLD_MODES := func shift
HOLD_CORNER := FF

hold_census_environment = HOLD_MODE=$(1) HOLD_CORNER=$(HOLD_CORNER) HOLD_SDC=constraints/lzc_lane.$(1).sdc \
  HOLD_LIBERTY="$(call own_liberty,$(HOLD_CORNER))" HOLD_ODB=$(LANE_ODB) HOLD_SPEF=$(LANE_SPEF)

.PHONY: hold-census
hold-census: $(OWN_LIBERTY)/done
	@mkdir -p $(HOLD_DIR)
	@status=0; \
	$(foreach mode,$(HOLD_MODES), \
	  log=$(HOLD_DIR)/hold_census_$(mode).log; \
	  $(call hold_census_environment,$(mode)) $(OWN_TIMER) scripts/hold_census.tcl > $$log 2>&1 || status=1; \
	  grep -E '^$(mode) $(HOLD_CORNER)|^  |^ *[0-9]+ |^hold census' $$log; \
	  grep -q '^hold census: DONE' $$log \
	    || { echo "hold census: FAIL, $(mode) $(HOLD_CORNER) gave no result, see $$log"; status=1; };) \
	exit $$status
