# HOLD CENSUS
# Hold endpoints, hold buffers and clock arrivals of a routed level at the
# fast corner, one session for each mode. The libraries and the timer are
# those of the own checks, because openroad cannot load the flow's database.
# The top is timed with the lanes' fast views; it defaults to the grade's
# routed top, and HOLD_TOP_ODB and HOLD_TOP_SPEF point it at another.
HOLD_DIR ?= $(BUILD_RELATIVE)/hold
HOLD_TOP_DIR ?= $(BUILD_RELATIVE)/hold_top
LANE_ODB ?= $(BUILD_RELATIVE)/lane/orfs/results/asap7/lzc_lane/base/6_final.odb
LANE_SPEF ?= $(BUILD_RELATIVE)/lane/orfs/results/asap7/lzc_lane/base/6_final.spef
HOLD_TOP_ODB ?= $(call own_relative,$(TOP_RESULTS))/6_final.odb
HOLD_TOP_SPEF ?= $(call own_relative,$(TOP_RESULTS))/6_final.spef
HOLD_MODES := func shift
HOLD_CORNER := FF

# $(1) mode, $(2) level, $(3) database, $(4) parasitics
hold_census_environment = HOLD_MODE=$(1) HOLD_CORNER=$(HOLD_CORNER) HOLD_SDC=$(if $(filter top,$(2)),constraints/lzc_top$(GRADE_SUFFIX).$(1).sdc,$(if $(filter func,$(1)),$(LANE_FUNC_SDC),$(LANE_SHIFT_SDC))) \
  HOLD_LIBERTY="$(call own_liberty,$(HOLD_CORNER)) $(if $(filter top,$(2)),$(BUILD_RELATIVE)/lane/views/lzc_lane_fast.lib)" \
  HOLD_ODB=$(3) HOLD_SPEF=$(4)

# $(1) folder, $(2) level, $(3) database, $(4) parasitics
define hold_census
	@mkdir -p $(1)
	@status=0; \
	$(foreach mode,$(HOLD_MODES), \
	  log=$(1)/hold_census_$(mode).log; \
	  $(call hold_census_environment,$(mode),$(2),$(3),$(4)) $(OWN_TIMER) scripts/hold_census.tcl > $$log 2>&1 || status=1; \
	  grep -E '^$(mode) $(HOLD_CORNER)|^  |^ *[0-9]+ |^hold census' $$log; \
	  grep -q '^hold census: DONE' $$log \
	    || { echo "hold census: FAIL, $(mode) $(HOLD_CORNER) gave no result, see $$log"; status=1; };) \
	exit $$status
endef

.PHONY: hold-census hold-census-top
hold-census: $(OWN_LIBERTY)/done
	$(call hold_census,$(HOLD_DIR),lane,$(LANE_ODB),$(LANE_SPEF))

hold-census-top: $(OWN_LIBERTY)/done
	$(call hold_census,$(HOLD_TOP_DIR),top,$(HOLD_TOP_ODB),$(HOLD_TOP_SPEF))
