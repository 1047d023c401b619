# HAND-OFF VIEWS
# Both levels' views for chip integration, built from the final databases of
# the lane and top flows into one folder. Each group of views is redone only
# when the content of its own inputs changes. The sources can be pointed at
# other databases on make's command line.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/run
HANDOFF_LANE_RESULTS ?= $(LANE_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)
HANDOFF_LANE_VIEWS ?= $(LANE_VIEWS)
HANDOFF_LANE_GDS ?= $(HANDOFF_LANE_RESULTS)/6_final.gds
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_RESULTS)/6_final.gds
HANDOFF_THREADS ?= 4

# Run names for the manifest and the generated headers.
RUN_NAME ?=
LANE_RUN_NAME ?= $(RUN_NAME)
HANDOFF_TOP_RUN = $(or $(RUN_NAME),unnamed)
HANDOFF_LANE_RUN = $(or $(LANE_RUN_NAME),unnamed)
HANDOFF_TOP_RELEASE ?= none
HANDOFF_LANE_RELEASE ?= none
HANDOFF_TOP_RULES ?= flow/top/top.mk

HANDOFF_SESSION = $(PNR_EXE) -threads $(HANDOFF_THREADS) -no_splash -no_init -exit
HANDOFF_CORNERS := SS FF TT
handoff_lane_view = $(HANDOFF_LANE_VIEWS)/lzc_lane_$(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical)).lib

# The kit's Liberty files of one corner, as the flows read them.
HANDOFF_NLDM = $(TECH_PLATFORM)/lib/NLDM
handoff_kit_liberty = $(foreach vt,LVT RVT SLVT,$(HANDOFF_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(HANDOFF_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(HANDOFF_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(HANDOFF_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(HANDOFF_NLDM)/fakeram_256x64.lib $(HANDOFF_NLDM)/fakeregfile_128x64.lib
handoff_liberty = $(call handoff_kit_liberty,$(2)) $(if $(filter lzc_top,$(1)),$(call handoff_lane_view,$(2)))

handoff_db = $(HANDOFF_$(if $(filter lzc_top,$(1)),TOP,LANE)_RESULTS)/6_final.$(2)

# The grade's constraints of a level and mode, and every file that they read.
handoff_sdc = $($(if $(filter lzc_top,$(1)),TOP,LANE)_$(if $(filter shift,$(2)),SHIFT,FUNC)_SDC)
HANDOFF_SDC_SOURCES = $(foreach level,lzc_lane lzc_top,$(foreach mode,func shift,$(call handoff_sdc,$(level),$(mode))))
HANDOFF_SDC_READ = $(sort $(filter-out $(HANDOFF_SDC_SOURCES),$(LANE_SDC_INPUTS) $(TOP_SDC_INPUTS)))
HANDOFF_LANE_SOURCES = $(call handoff_db,lzc_lane,odb) $(call handoff_db,lzc_lane,v) $(call handoff_db,lzc_lane,sdc) \
  $(call handoff_db,lzc_lane,def) $(HANDOFF_LANE_GDS) $(HANDOFF_LANE_VIEWS)/lzc_lane.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lane_view,$(corner)))
HANDOFF_TOP_SOURCES = $(call handoff_db,lzc_top,odb) $(call handoff_db,lzc_top,v) $(call handoff_db,lzc_top,sdc) \
  $(call handoff_db,lzc_top,def) $(HANDOFF_TOP_GDS)

# A missing or empty file stops the build; $(2) says where it comes from.
define handoff_require
	@for file in $(1); do \
	  test -s $$file || { echo "handoff: FAIL, $$file is missing or empty$(2)"; exit 1; }; \
	done
endef
HANDOFF_FROM_FLOWS = ; the lane and top flows write it (make $(if $(GRADE),GRADE=$(GRADE) )lane-views top-final)

$(HANDOFF_WORK)/variables.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(HANDOFF_LANE_RUN) $(HANDOFF_TOP_RUN) $(HANDOFF_LANE_RESULTS) $(HANDOFF_TOP_RESULTS) $(HANDOFF_LANE_VIEWS) $(HANDOFF_TOP_RELEASE) $(HANDOFF_TOP_RULES)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# NETLISTS, LANE VIEWS AND THE FLOWS' CONSTRAINTS
# Copied as the flows wrote them. A netlist must hold the scan chains and
# never the withdrawn macro.
HANDOFF_COPIED = $(filter-out %.odb %.def %.gds,$(HANDOFF_LANE_SOURCES) $(HANDOFF_TOP_SOURCES))
$(HANDOFF_WORK)/copies.sha256: FORCE
	$(call handoff_require,$(HANDOFF_COPIED),$(HANDOFF_FROM_FLOWS))
	$(call content_hash,$(HANDOFF_COPIED) scripts/check_withdrawn.sh)

$(HANDOFF_WORK)/copies.done: $(HANDOFF_WORK)/copies.sha256
	mkdir -p $(HANDOFF_DIR)
	for level in lzc_lane lzc_top; do \
	  results=$$([ $$level = lzc_top ] && echo $(HANDOFF_TOP_RESULTS) || echo $(HANDOFF_LANE_RESULTS)); \
	  cp $$results/6_final.v $(HANDOFF_DIR)/$$level.v; \
	  cp $$results/6_final.sdc $(HANDOFF_DIR)/$$level.flow.sdc; \
	  chains=$$(grep -c '\.SI(' $(HANDOFF_DIR)/$$level.v); \
	  echo "handoff: $$level.v has $$chains scan inputs connected"; \
	  test $$chains -gt 0 || { echo "handoff: FAIL, $$level.v holds no scan flop"; exit 1; }; \
	done
	scripts/check_withdrawn.sh $(HANDOFF_DIR)/lzc_lane.v $(HANDOFF_DIR)/lzc_top.v
	cp $(HANDOFF_LANE_VIEWS)/lzc_lane.lef $(HANDOFF_DIR)/lzc_lane.lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_lane_view,$(corner)) $(HANDOFF_DIR)/lzc_lane_$(corner).lib;)
	touch $@

# GDS
# The top's GDS is the flow's merge; it must hold the lane's own layout at
# every lane copy.
$(HANDOFF_WORK)/gds.sha256: FORCE
	$(call handoff_require,$(HANDOFF_LANE_GDS) $(HANDOFF_TOP_GDS) $(call handoff_db,lzc_top,v),$(HANDOFF_FROM_FLOWS))
	$(call content_hash,$(HANDOFF_LANE_GDS) $(HANDOFF_TOP_GDS) $(call handoff_db,lzc_top,v) flow/handoff/gds_check.py)

$(HANDOFF_WORK)/gds.done: $(HANDOFF_WORK)/gds.sha256
	mkdir -p $(HANDOFF_DIR)
	python3 flow/handoff/gds_check.py $(HANDOFF_TOP_GDS) $(HANDOFF_LANE_GDS) lzc_top lzc_lane \
	  $$(grep -c '^ *lzc_lane ' $(call handoff_db,lzc_top,v))
	cp $(HANDOFF_LANE_GDS) $(HANDOFF_DIR)/lzc_lane.gds
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_DIR)/lzc_top.gds
	touch $@

# PARASITICS
# The kit has one extraction rules file with one model, so the three corners'
# extractions are made alike; each corner still has its own session and file.
HANDOFF_RULES = $(TECH_PLATFORM)/rcx_patterns.rules
$(HANDOFF_WORK)/spef.sha256: FORCE $(TECH_DONE)
	$(call handoff_require,$(call handoff_db,lzc_lane,odb) $(call handoff_db,lzc_top,odb),$(HANDOFF_FROM_FLOWS))
	$(call content_hash,$(call handoff_db,lzc_lane,odb) $(call handoff_db,lzc_top,odb) $(HANDOFF_RULES) \
	  flow/handoff/extract.tcl flow/handoff/common.tcl)

$(HANDOFF_WORK)/spef.done: $(HANDOFF_WORK)/spef.sha256
	mkdir -p $(HANDOFF_DIR)
	@$(foreach level,lzc_lane lzc_top,$(foreach corner,$(HANDOFF_CORNERS), \
	  HANDOFF_DB=$(call handoff_db,$(level),odb) HANDOFF_CORNER=$(corner) HANDOFF_RULES=$(HANDOFF_RULES) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(level)_$(corner).spef \
	    $(HANDOFF_SESSION) flow/handoff/extract.tcl > $(HANDOFF_WORK)/extract_$(level)_$(corner).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/extract_$(level)_$(corner).log; exit 1; }; \
	  grep '^handoff:' $(HANDOFF_WORK)/extract_$(level)_$(corner).log;))
	touch $@

# CONSTRAINTS
# Each mode's constraints are read on the final database at SS and FF and
# written again, with every port budget counting from the register that the
# budget helper finds there, so that the file sources nothing. A second
# session reads the new file; both must give the same constraints.
$(HANDOFF_WORK)/sdc.sha256: FORCE $(HANDOFF_WORK)/spef.done $(HANDOFF_WORK)/variables.txt
	$(call content_hash,$(call handoff_db,lzc_lane,odb) $(call handoff_db,lzc_top,odb) \
	  $(foreach level,lzc_lane lzc_top,$(foreach mode,func shift,$(call handoff_sdc,$(level),$(mode))) \
	    $(foreach corner,SS FF,$(HANDOFF_DIR)/$(level)_$(corner).spef)) \
	  $(foreach corner,SS FF,$(call handoff_lane_view,$(corner))) $(TECH_DIR)/inputs.sha256 \
	  $(HANDOFF_WORK)/variables.txt flow/handoff/constraints.tcl flow/handoff/common.tcl$(HANDOFF_SDC_READ:%= %))

handoff_constraints = HANDOFF_DB=$(call handoff_db,$(1),odb) \
  HANDOFF_LIBERTY_SS="$(call handoff_liberty,$(1),SS)" HANDOFF_LIBERTY_FF="$(call handoff_liberty,$(1),FF)" \
  HANDOFF_SPEF_SS=$(HANDOFF_DIR)/$(1)_SS.spef HANDOFF_SPEF_FF=$(HANDOFF_DIR)/$(1)_FF.spef \
  HANDOFF_RUN=$(if $(filter lzc_top,$(1)),$(HANDOFF_TOP_RUN),$(HANDOFF_LANE_RUN))

$(HANDOFF_WORK)/sdc.done: $(HANDOFF_WORK)/sdc.sha256
	@$(foreach level,lzc_lane lzc_top,$(foreach mode,func shift, \
	  $(call handoff_constraints,$(level)) HANDOFF_SOURCE=$(ROOT)/$(call handoff_sdc,$(level),$(mode)) \
	    HANDOFF_SOURCE_NAME=$(call handoff_sdc,$(level),$(mode)) HANDOFF_WRITTEN=$(HANDOFF_WORK)/$(level).$(mode).original.sdc \
	    HANDOFF_OUT=$(HANDOFF_DIR)/$(level).$(mode).sdc \
	    $(HANDOFF_SESSION) flow/handoff/constraints.tcl > $(HANDOFF_WORK)/sdc_$(level)_$(mode).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$(level)_$(mode).log; exit 1; }; \
	  $(call handoff_constraints,$(level)) HANDOFF_SOURCE=$(HANDOFF_DIR)/$(level).$(mode).sdc \
	    HANDOFF_WRITTEN=$(HANDOFF_WORK)/$(level).$(mode).rewritten.sdc HANDOFF_OUT= \
	    $(HANDOFF_SESSION) flow/handoff/constraints.tcl > $(HANDOFF_WORK)/sdc_$(level)_$(mode)_again.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/sdc_$(level)_$(mode)_again.log; exit 1; }; \
	  grep -h '^handoff:' $(HANDOFF_WORK)/sdc_$(level)_$(mode).log; \
	  diff -q $(HANDOFF_WORK)/$(level).$(mode).original.sdc $(HANDOFF_WORK)/$(level).$(mode).rewritten.sdc \
	    || { echo "handoff: FAIL, $(level).$(mode).sdc does not give the constraints of its source"; exit 1; };))
	touch $@

# No constraint file may name a path of this machine or source another file.
HANDOFF_SDC_FILES ?= $(foreach level,lzc_lane lzc_top,$(foreach kind,func shift flow,$(HANDOFF_DIR)/$(level).$(kind).sdc))
define handoff_sdc_portable
	$(call handoff_require,$(HANDOFF_SDC_FILES))
	@if grep -nE '/(opt|work|var|tmp)\b|^\s*source\b' $(HANDOFF_SDC_FILES); then \
	  echo "handoff: FAIL, the lines above name a machine path or source a file"; exit 1; fi
	@echo "handoff: $(words $(HANDOFF_SDC_FILES)) constraint files name no machine path and source nothing"
endef

.PHONY: handoff-sdc-portable
handoff-sdc-portable:
	$(handoff_sdc_portable)

# TOP ABSTRACT
# Pins on the top's edges, the mesh straps as supply pins, and obstructions
# on the signal layers.
$(HANDOFF_WORK)/lef.sha256: FORCE $(HANDOFF_WORK)/variables.txt
	$(call handoff_require,$(call handoff_db,lzc_top,odb),$(HANDOFF_FROM_FLOWS))
	$(call content_hash,$(call handoff_db,lzc_top,odb) $(HANDOFF_WORK)/variables.txt \
	  flow/handoff/abstract.tcl flow/handoff/lef_check.tcl flow/handoff/common.tcl)

$(HANDOFF_WORK)/lef.done: $(HANDOFF_WORK)/lef.sha256 $(HANDOFF_WORK)/copies.done
	@HANDOFF_DB=$(call handoff_db,lzc_top,odb) HANDOFF_LEF=$(HANDOFF_DIR)/lzc_top.lef HANDOFF_RUN=$(HANDOFF_TOP_RUN) \
	  HANDOFF_OBSTRUCTED_LAYERS="M1 M2 M3 M4 M5 M6 M7" HANDOFF_SUPPLY_LAYERS="M8 M9" \
	  $(HANDOFF_SESSION) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/abstract.log
	@HANDOFF_TECH_LEF=$(TECH_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  HANDOFF_LEFS="$(HANDOFF_DIR)/lzc_lane.lef $(HANDOFF_DIR)/lzc_top.lef" \
	  $(HANDOFF_SESSION) flow/handoff/lef_check.tcl > $(HANDOFF_WORK)/lef_check.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/lef_check.log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/lef_check.log
	touch $@

# TOP TIMING MODELS
# One session for each corner, with the lanes' views of the same corner, the
# corner's extraction, and the functional constraints without their driving
# cells.
$(HANDOFF_WORK)/liberty.sha256: FORCE $(HANDOFF_WORK)/spef.done $(HANDOFF_WORK)/sdc.done
	$(call content_hash,$(call handoff_db,lzc_top,odb) $(HANDOFF_DIR)/lzc_top.func.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lzc_top_$(corner).spef $(call handoff_lane_view,$(corner))) \
	  $(TECH_DIR)/inputs.sha256 flow/handoff/timing_model.tcl flow/handoff/common.tcl)

$(HANDOFF_WORK)/liberty.done: $(HANDOFF_WORK)/liberty.sha256
	grep -v '^set_driving_cell' $(HANDOFF_DIR)/lzc_top.func.sdc > $(HANDOFF_WORK)/lzc_top.model.sdc
	test $$(grep -c '^set_driving_cell' $(HANDOFF_DIR)/lzc_top.func.sdc) -gt 0
	@$(foreach corner,$(HANDOFF_CORNERS), \
	  HANDOFF_CORNER=$(corner) HANDOFF_LIBERTY="$(call handoff_liberty,lzc_top,$(corner))" \
	    HANDOFF_DB=$(call handoff_db,lzc_top,odb) HANDOFF_SPEF=$(HANDOFF_DIR)/lzc_top_$(corner).spef \
	    HANDOFF_SDC=$(HANDOFF_WORK)/lzc_top.model.sdc HANDOFF_LIBERTY_OUT=$(HANDOFF_DIR)/lzc_top_$(corner).lib \
	    $(HANDOFF_SESSION) flow/handoff/timing_model.tcl > $(HANDOFF_WORK)/liberty_$(corner).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/liberty_$(corner).log; exit 1; }; \
	  grep '^handoff:' $(HANDOFF_WORK)/liberty_$(corner).log;)
	touch $@

# TIMING MODEL AGAINST ITS DATABASE
# From every budgeted input port to its registers, setup (max) or hold (min)
# slack, and at every budgeted output the latest (max) or earliest (min)
# arrival from the clock port, on the final database and on the model in a
# wrapper. The worst must agree, and the model may be optimistic on no port,
# within the tolerance. Each corner's model of both levels is checked for
# setup and hold: the lane's are the views that the top was built with.
HANDOFF_CHECK_CORNER ?= SS
HANDOFF_CHECK_DELAY ?= max
HANDOFF_CHECK_DESIGN ?= lzc_top
HANDOFF_CHECKS ?= SS:max SS:min FF:max FF:min TT:max TT:min
HANDOFF_CHECK_MODEL ?= $(HANDOFF_DIR)/$(HANDOFF_CHECK_DESIGN)_$(HANDOFF_CHECK_CORNER).lib
HANDOFF_TOLERANCE ?= 5
HANDOFF_CHECK = $(HANDOFF_WORK)/port_slack_$(subst lzc_,,$(HANDOFF_CHECK_DESIGN))_$(HANDOFF_CHECK_CORNER)_$(HANDOFF_CHECK_DELAY)
handoff_port_slack = HANDOFF_CORNER=$(HANDOFF_CHECK_CORNER) HANDOFF_CHECK_DELAY=$(HANDOFF_CHECK_DELAY) \
  HANDOFF_DESIGN=$(HANDOFF_CHECK_DESIGN) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
  HANDOFF_WRAPPER_NETLIST=$(HANDOFF_CHECK)/wrapper.v HANDOFF_WRAPPER_SDC=$(HANDOFF_CHECK)/wrapper.sdc \
  HANDOFF_SLACK_DATABASE=$(HANDOFF_CHECK)/database.csv HANDOFF_SLACK_MODEL=$(HANDOFF_CHECK)/model.csv \
  HANDOFF_ARRIVAL_DATABASE=$(HANDOFF_CHECK)/database_outputs.csv HANDOFF_ARRIVAL_MODEL=$(HANDOFF_CHECK)/model_outputs.csv

define handoff_model_check
	mkdir -p $(HANDOFF_CHECK)
	@echo "handoff: port slack of $(HANDOFF_CHECK_DESIGN) at $(HANDOFF_CHECK_CORNER) ($(HANDOFF_CHECK_DELAY)) on the final database, in $(HANDOFF_CHECK)"
	@$(handoff_port_slack) HANDOFF_LIBERTY="$(call handoff_liberty,$(HANDOFF_CHECK_DESIGN),$(HANDOFF_CHECK_CORNER))" \
	  HANDOFF_DB=$(call handoff_db,$(HANDOFF_CHECK_DESIGN),odb) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(HANDOFF_CHECK_DESIGN)_$(HANDOFF_CHECK_CORNER).spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(HANDOFF_CHECK_DESIGN).func.sdc HANDOFF_NETLIST=$(HANDOFF_DIR)/$(HANDOFF_CHECK_DESIGN).v \
	  $(HANDOFF_SESSION) flow/handoff/port_slack.tcl > $(HANDOFF_CHECK)/database.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/database.log; exit 1; }
	@echo "handoff: port slack of $(HANDOFF_CHECK_MODEL) in a wrapper"
	@$(handoff_port_slack) HANDOFF_LIBERTY="$(call handoff_kit_liberty,$(HANDOFF_CHECK_CORNER))" HANDOFF_MODEL=$(HANDOFF_CHECK_MODEL) \
	  $(HANDOFF_SESSION) flow/handoff/port_slack.tcl > $(HANDOFF_CHECK)/model.log 2>&1; status=$$?; \
	  grep -h '^handoff:' $(HANDOFF_CHECK)/database.log $(HANDOFF_CHECK)/model.log; \
	  grep -q '^handoff: PASS' $(HANDOFF_CHECK)/model.log && exit $$status; \
	  echo "handoff: FAIL, see $(HANDOFF_CHECK)/model.log"; exit 1
endef

$(HANDOFF_WORK)/model_checks.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(HANDOFF_CHECKS) $(HANDOFF_TOLERANCE)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(HANDOFF_WORK)/model_check.sha256: FORCE $(HANDOFF_WORK)/copies.done $(HANDOFF_WORK)/liberty.done \
  $(HANDOFF_WORK)/model_checks.txt
	$(call content_hash,$(foreach design,lzc_lane lzc_top,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(design)_$(corner).lib) \
	  $(HANDOFF_DIR)/$(design).v $(HANDOFF_DIR)/$(design).func.sdc) $(HANDOFF_WORK)/model_checks.txt \
	  flow/handoff/port_slack.tcl flow/handoff/common.tcl)

$(HANDOFF_WORK)/model_check.done: $(HANDOFF_WORK)/model_check.sha256
	@set -e; for design in lzc_lane lzc_top; do for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory handoff-model-check HANDOFF_CHECK_DESIGN=$$design \
	    HANDOFF_CHECK_CORNER=$${check%:*} HANDOFF_CHECK_DELAY=$${check#*:}; \
	done; done
	touch $@

.PHONY: handoff-model-check
handoff-model-check:
	$(handoff_model_check)

# MACRO MAP
# Each withdrawn macro of every lane to its two replacements, placed in the
# block's coordinates.
MACRO_MAP_LEF = $(TECH_PLATFORM)/lef/fakeram_256x64.lef
$(HANDOFF_WORK)/macro_map.sha256: FORCE $(TECH_DONE) $(HANDOFF_WORK)/variables.txt
	$(call handoff_require,$(call handoff_db,lzc_top,def) $(call handoff_db,lzc_lane,def),$(HANDOFF_FROM_FLOWS))
	$(call content_hash,$(call handoff_db,lzc_top,def) $(call handoff_db,lzc_lane,def) $(MACRO_MAP_LEF) \
	  $(sort $(wildcard rtl/lane/*.sv rtl/common/*.sv)) $(HANDOFF_WORK)/variables.txt scripts/macro_map.py)

$(HANDOFF_DIR)/macro_map.rst: $(HANDOFF_WORK)/macro_map.sha256
	mkdir -p $(@D)
	python3 scripts/macro_map.py --top-def $(call handoff_db,lzc_top,def) --lane-def $(call handoff_db,lzc_lane,def) \
	  --macro-lef $(MACRO_MAP_LEF) --rtl rtl --top-run $(HANDOFF_TOP_RUN) --lane-run $(HANDOFF_LANE_RUN) --rst $@

.PHONY: macro-map
macro-map: $(HANDOFF_DIR)/macro_map.rst

# MANIFEST
# The lane's release and the constraints' sources are named in the manifest only.
$(HANDOFF_WORK)/manifest_variables.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(HANDOFF_LANE_RELEASE) $(HANDOFF_SDC_SOURCES)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/manifest.csv: $(HANDOFF_WORK)/copies.done $(HANDOFF_WORK)/gds.done $(HANDOFF_WORK)/spef.done \
  $(HANDOFF_WORK)/sdc.done $(HANDOFF_WORK)/lef.done $(HANDOFF_WORK)/liberty.done $(HANDOFF_WORK)/model_check.done \
  $(HANDOFF_DIR)/macro_map.rst $(HANDOFF_WORK)/variables.txt $(HANDOFF_WORK)/manifest_variables.txt
	$(handoff_sdc_portable)
	tclsh flow/handoff/manifest.tcl $(HANDOFF_DIR) $(HANDOFF_LANE_RUN) $(HANDOFF_TOP_RUN) $(HANDOFF_TOP_RELEASE) $(HANDOFF_TOP_RULES) \
	  $(HANDOFF_LANE_RELEASE) $(HANDOFF_SDC_SOURCES)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.csv

# HAND-OFF VIEWS OF RELEASE 1.5
# The eight-lane engine's views of both levels. The top's pins are placed in
# bit order, so its LEF is read back as a pin map with each bus's edge and
# order.
LANES8_RUN_NAME ?= unnamed
LANES8_LANE_RUN_NAME ?= unnamed
HANDOFF_LANES8_DIR := $(ROOT)/build/lanes8/handoff

.PHONY: handoff-lanes8
handoff-lanes8:
	$(MAKE) --no-print-directory GRADE=lanes8 handoff HANDOFF_DIR=$(HANDOFF_LANES8_DIR) HANDOFF_TOP_RELEASE=1.5 \
	  HANDOFF_LANE_RELEASE=1.4 RUN_NAME=$(LANES8_RUN_NAME) LANE_RUN_NAME=$(LANES8_LANE_RUN_NAME)
	HANDOFF_TECH_LEF=$(TECH_PLATFORM)/lef/asap7_tech_1x_201209.lef HANDOFF_LEF=$(HANDOFF_LANES8_DIR)/lzc_top.lef \
	  HANDOFF_PIN_MAP=$(HANDOFF_LANES8_DIR)/run/pin_map.txt \
	  $(HANDOFF_SESSION) flow/handoff/pin_map.tcl > $(HANDOFF_LANES8_DIR)/run/pin_map.log 2>&1 \
	  || { tail -20 $(HANDOFF_LANES8_DIR)/run/pin_map.log; exit 1; }
	grep '^handoff:' $(HANDOFF_LANES8_DIR)/run/pin_map.log
	cat $(HANDOFF_LANES8_DIR)/run/pin_map.txt

# WORST PATHS
# The worst setup path at SS and the worst hold path at FF of each level in
# each mode, with the ten worst endpoints, one session each. The lane is timed
# alone and the top with the lanes' views, each on its flow's extraction, with
# the run-time Liberty copies of the own checks. The excerpts are then copied
# into runs/ under the run's name.
PATHS_DIR = $(HANDOFF_DIR)/paths
PATHS_RECORD_DIR ?= runs
paths_check = $(if $(filter SS,$(1)),setup,hold)
paths_liberty = $(call own_liberty,$(2)) $(if $(filter lzc_top,$(1)),$(call handoff_lane_view,$(2)))

$(HANDOFF_WORK)/paths.sha256: FORCE $(OWN_LIBERTY)/done
	$(call handoff_require,$(foreach level,lzc_lane lzc_top,$(call handoff_db,$(level),odb) $(call handoff_db,$(level),spef)),$(HANDOFF_FROM_FLOWS))
	$(call content_hash,$(foreach level,lzc_lane lzc_top,$(call handoff_db,$(level),odb) $(call handoff_db,$(level),spef) \
	    $(call handoff_sdc,$(level),func) $(call handoff_sdc,$(level),shift)) \
	  $(foreach corner,SS FF,$(call handoff_lane_view,$(corner))) $(TECH_DIR)/inputs.sha256 \
	  scripts/path_excerpts.tcl flow/handoff/common.tcl$(HANDOFF_SDC_READ:%= %))

$(HANDOFF_WORK)/paths.done: $(HANDOFF_WORK)/paths.sha256
	mkdir -p $(PATHS_DIR)
	@$(foreach level,lzc_lane lzc_top,$(foreach mode,func shift,$(foreach corner,SS FF, \
	  PATHS_MODE=$(mode) PATHS_CORNER=$(corner) PATHS_CHECK=$(call paths_check,$(corner)) \
	    PATHS_LIBERTY="$(call paths_liberty,$(level),$(corner))" PATHS_DB=$(call handoff_db,$(level),odb) \
	    PATHS_SPEF=$(call handoff_db,$(level),spef) PATHS_SDC=$(ROOT)/$(call handoff_sdc,$(level),$(mode)) \
	    PATHS_OUT=$(PATHS_DIR)/$(level)_$(mode)_$(corner)_$(call paths_check,$(corner)).txt \
	    $(HANDOFF_SESSION) scripts/path_excerpts.tcl > $(HANDOFF_WORK)/paths_$(level)_$(mode)_$(corner).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/paths_$(level)_$(mode)_$(corner).log; exit 1; }; \
	  grep '^paths:' $(HANDOFF_WORK)/paths_$(level)_$(mode)_$(corner).log;)))
	touch $@

.PHONY: path-excerpts
path-excerpts: $(HANDOFF_WORK)/paths.done
	@test -n "$(RUN_NAME)" || { echo "path-excerpts: excerpts are in $(PATHS_DIR); name the run (RUN_NAME=...) to copy them into $(PATHS_RECORD_DIR)"; exit 1; }
	mkdir -p $(PATHS_RECORD_DIR)
	for level in lane top; do \
	  record=$(PATHS_RECORD_DIR)/paths_$$level.txt; \
	  run=$$([ $$level = lane ] && echo $(HANDOFF_LANE_RUN) || echo $(HANDOFF_TOP_RUN)); \
	  { echo "Run $$run: worst paths of lzc_$$level on its final database, written by scripts/path_excerpts.tcl (make path-excerpts)."; \
	    for excerpt in $(PATHS_DIR)/lzc_$${level}_func_SS_setup.txt $(PATHS_DIR)/lzc_$${level}_func_FF_hold.txt \
	      $(PATHS_DIR)/lzc_$${level}_shift_SS_setup.txt $(PATHS_DIR)/lzc_$${level}_shift_FF_hold.txt; do \
	      echo; echo; cat $$excerpt; \
	    done; } > $$record; \
	  echo "path-excerpts: $$record"; \
	done
