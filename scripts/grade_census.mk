# GRADE CENSUS
# The routed lane and ECO'd top at the 1.15 GHz grade's period, on the flow's
# extraction, one session for each level and corner.
CENSUS_DIR ?= build/census
CENSUS_PERIOD := 870
CENSUS_THREADS := 4
CENSUS_SESSION = $(PNR_EXE) -threads $(CENSUS_THREADS) -no_splash -no_init -exit
CENSUS_LANE_ODB ?= build/lane/orfs/results/asap7/lzc_lane/base/6_final.odb
CENSUS_LANE_SPEF ?= build/lane/orfs/results/asap7/lzc_lane/base/6_final.spef
CENSUS_TOP_ODB ?= build/eco/orfs/results/asap7/lzc_top/base/6_final.odb
CENSUS_TOP_SPEF ?= build/eco/orfs/results/asap7/lzc_top/base/6_final.spef
CENSUS_LANE_VIEWS ?= build/lane/views

# The lane's shift mode has no grade file, since its period is the shift clock's.
census_sdc = $(if $(filter lzc_lane,$(1)),$(if $(filter func,$(2)),constraints/lzc_lane_fast.func.sdc,constraints/lzc_lane.shift.sdc),constraints/lzc_top_fast.$(2).sdc)
census_liberty = $(call own_liberty,$(2)) \
  $(if $(filter lzc_top,$(1)),$(CENSUS_LANE_VIEWS)/lzc_lane_$(if $(filter SS,$(2)),slow,fast).lib)
census_level = $(if $(filter lzc_lane,$(1)),LANE,TOP)

# $(1) level, $(2) corner
define census_session
  ( log=$(CENSUS_DIR)/$(1)_$(2).log; table=$(CENSUS_DIR)/$(1)_$(2).txt; \
    CENSUS_LEVEL=$(1) CENSUS_CORNER=$(2) CENSUS_PERIOD=$(CENSUS_PERIOD) \
    CENSUS_LIBERTY="$(call census_liberty,$(1),$(2))" \
    CENSUS_DB=$(CENSUS_$(call census_level,$(1))_ODB) CENSUS_SPEF=$(CENSUS_$(call census_level,$(1))_SPEF) \
    CENSUS_FUNC_SDC=$(call census_sdc,$(1),func) CENSUS_SHIFT_SDC=$(call census_sdc,$(1),shift) \
    CENSUS_TABLE=$$table CENSUS_PATHS=$(CENSUS_DIR)/$(1)_paths.txt CENSUS_WORST=$(CENSUS_DIR)/$(1)_worst.txt \
    $(CENSUS_SESSION) scripts/grade_census.tcl > $$log 2>&1; status=$$?; \
    if [ $$status -ne 0 ]; then echo "grade census: FAIL, $(1) $(2) session exited with $$status, see $$log"; tail -3 $$log; exit 1; fi; \
    grep -q '^grade census: DONE, $(1) $(2)$$' $$table 2>/dev/null \
      || { echo "grade census: FAIL, $(1) $(2) printed no table, see $$log"; exit 1; }; \
    echo "grade census: $(1) $(2) done" )
endef

CENSUS_PARTS := lzc_lane_SS lzc_lane_FF lzc_top_SS lzc_top_FF

.PHONY: grade-census
grade-census: $(OWN_LIBERTY)/done
	@mkdir -p $(CENSUS_DIR)
	@rm -f $(CENSUS_DIR)/*.txt $(CENSUS_DIR)/*.log
	@start=$$(date +%s); \
	{ $(call census_session,lzc_top,SS); first=$$?; $(call census_session,lzc_lane,FF); exit $$((first | $$?)); } & top_setup=$$!; \
	{ $(call census_session,lzc_top,FF); first=$$?; $(call census_session,lzc_lane,SS); exit $$((first | $$?)); } & top_hold=$$!; \
	status=0; wait $$top_setup || status=1; wait $$top_hold || status=1; \
	echo "grade census: sessions took $$(( $$(date +%s) - start )) s"; \
	exit $$status
	@{ echo "Grade census at core_clk $(CENSUS_PERIOD) ps"; \
	  for part in $(CENSUS_PARTS); do echo; grep -v '^grade census: DONE' $(CENSUS_DIR)/$$part.txt; done; } \
	  > $(CENSUS_DIR)/grade_census.txt
	@{ for level in lzc_lane lzc_top; do echo; echo; cat $(CENSUS_DIR)/$${level}_worst.txt; done; } \
	  > $(CENSUS_DIR)/worst_paths.txt
	@cat $(CENSUS_DIR)/grade_census.txt
