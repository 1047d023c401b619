LANE_DIR := $(LANE_BUILD)/lane
LANE_ORFS := $(LANE_DIR)/orfs
LANE_RESULTS := $(LANE_ORFS)/results/asap7/lzc_lane/base
LANE_LOGS := $(LANE_ORFS)/logs/asap7/lzc_lane/base
LANE_REPORTS := $(LANE_ORFS)/reports/asap7/lzc_lane/base
LANE_FINAL := $(LANE_DIR)/final
LANE_VIEWS := $(LANE_DIR)/views
NETLISTS_TO_CHECK += $(LANE_SYNTH_NETLIST)

# The flow's own makefile, on the platform copy and the lane's netlist, with
# every thread count at 8. DONT_USE_CELLS goes on the command line, where the
# platform cannot overwrite it. The flow runs one step at a time (-j1) under a
# parallel make, since its stages share files that its rules do not name.
LANE_FLOW_VARIABLES = LANE_ROOT=$(ROOT) LANE_PLATFORM=$(TECH_PLATFORM) LANE_NETLIST=$(LANE_SYNTH_NETLIST) \
  LANE_REGFILE_LEF=$(LANE_REGFILE_LEF) $(if $(LANE_GRADE),LANE_GRADE=$(LANE_GRADE) LANE_FUNC_SDC=$(LANE_FUNC_SDC)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
LANE_ORFS_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/lane/config.mk $(LANE_FLOW_VARIABLES)

# The lane's own run, whose synthesis step is passed over (-o).
LANE_FLOW = $(LANE_ORFS_MAKE) WORK_HOME=$(LANE_ORFS) \
  -o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc

# STAGE INPUTS
# Each stage is redone when the content of its own inputs or of an earlier
# stage's changes. Report scripts change no database and are not inputs.
LANE_PLACE_INPUTS = flow/lane/config.mk flow/lane/pins.tcl flow/lane/scan_swap.tcl flow/lane/macros.tcl \
  flow/lane/pdn.tcl flow/lane/scan_stitch.tcl $(LANE_SDC_INPUTS) $(if $(LANE_GRADE),flow/lane/grade_$(LANE_GRADE).mk)
LANE_CTS_INPUTS = flow/lane/cts.mk flow/lane/clock_detach.tcl flow/lane/clock_attach.tcl
LANE_ROUTE_INPUTS = flow/lane/route.mk flow/lane/route_setup.tcl
LANE_ECO_INPUTS = flow/lane/eco_supply_vias.tcl

$(LANE_DIR)/flow_variables.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(subst ','',$(LANE_FLOW_VARIABLES))" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# FAKEREGFILE ABSTRACT
# The kit's fakeregfile_128x64 leaves M4 free for 100 nm along its edges,
# where its supply bars start beside and in line with the signal pins, and
# wires brought to those pins break spacing to the bars. The lane's copy
# obstructs M4 over the whole macro, as the kit's fakeram does, so that the
# pins are reached from outside the macro alone.
LANE_REGFILE_LEF := $(LANE_DIR)/lef/fakeregfile_128x64.lef
$(LANE_REGFILE_LEF): $(TECH_DONE)
	mkdir -p $(@D)
	sed 's/^    RECT 0.1 0 8.260 33.600 ;$$/    RECT 0 0 8.360 33.600 ;/' $(TECH_PLATFORM)/lef/fakeregfile_128x64.lef > $@.new
	test "$$(grep -c '^    RECT 0 0 8.360 33.600 ;$$' $@.new)" = 4 || { echo "fakeregfile LEF: M4 obstruction not found"; exit 1; }
	mv $@.new $@

$(LANE_DIR)/flow.sha256: FORCE $(LANE_SYNTH_DIR)/synth.done $(LANE_DIR)/flow_variables.txt $(LANE_REGFILE_LEF)
	$(call content_hash,$(LANE_PLACE_INPUTS) $(LANE_DIR)/flow_variables.txt $(LANE_REGFILE_LEF) $(LANE_SYNTH_NETLIST) $(TECH_DIR)/inputs.sha256 /opt/signoff/sdc.tcl)

$(LANE_DIR)/cts.sha256: FORCE
	$(call content_hash,$(LANE_CTS_INPUTS))

$(LANE_DIR)/route.sha256: FORCE
	$(call content_hash,$(LANE_ROUTE_INPUTS))

$(LANE_DIR)/eco.sha256: FORCE
	$(call content_hash,$(LANE_ECO_INPUTS))

# FLOORPLAN TO DETAILED PLACEMENT
# A changed input redoes the whole run, from a clean folder.
$(LANE_DIR)/place.done: $(LANE_DIR)/flow.sha256
	scripts/check_withdrawn.sh $(LANE_SYNTH_NETLIST)
	rm -rf $(LANE_ORFS)
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_SYNTH_NETLIST) $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_FUNC_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_FLOW) place
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lane/check_place.tcl RUN_LOG_NAME_STEM=3_check
	$(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lane/report_place.tcl RUN_LOG_NAME_STEM=3_report
	LANE_PLATFORM=$(TECH_PLATFORM) LANE_DEF=$(LANE_RESULTS)/3_place.def LANE_PICTURE=$(LANE_DIR)/lane_place.png \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit -no_splash flow/lane/picture.tcl \
	  > $(LANE_LOGS)/3_picture.log 2>&1 || { tail -20 $(LANE_LOGS)/3_picture.log; exit 1; }
	touch $@

.PHONY: lane-place place
lane-place: $(LANE_DIR)/place.done
place: lane-place

# CLOCK TREE
# The tree is built without the memories, which join it afterwards; timing
# is then repaired against the port budgets at the mean clock arrival.
$(LANE_DIR)/cts.done: $(LANE_DIR)/place.done $(LANE_DIR)/cts.sha256
	$(LANE_FLOW) do-cts
	touch $@

# GLOBAL AND DETAILED ROUTE
# Detailed routing starts only from a global route without overflow.
$(LANE_DIR)/grt.done: $(LANE_DIR)/cts.done $(LANE_DIR)/route.sha256
	$(LANE_FLOW) do-5_1_grt
	@awk '/Final congestion report/ {final = 1} final && /^Total/ {print "global route: total overflow " $$NF; exit ($$NF != 0)}' \
	  $(LANE_LOGS)/5_1_grt.log || { echo "global route: overflow, see $(LANE_LOGS)/5_1_grt.log"; exit 1; }
	touch $@

$(LANE_DIR)/route.done: $(LANE_DIR)/grt.done
	$(LANE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@count=$$(grep -c "violation type" $(LANE_REPORTS)/5_route_drc.rpt); echo "detailed route: $$count violations"; test $$count = 0
	cp $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route_routed.odb
	touch $@

# ECO ON THE ROUTED DATABASE
# Supply vias that the grid drops at a memory's pin edge are removed
# (eco_supply_vias.tcl says why). The stage reads the router's database, kept
# aside, and writes the one that the finishing stage reads.
$(LANE_DIR)/eco.done: $(LANE_DIR)/route.done $(LANE_DIR)/eco.sha256
	LANE_ECO_IN=$(LANE_RESULTS)/5_route_routed.odb LANE_ECO_OUT=$(LANE_RESULTS)/5_route.odb \
	  $(LANE_FLOW) run RUN_SCRIPT=$(ROOT)/flow/lane/eco_supply_vias.tcl RUN_LOG_NAME_STEM=5_4_eco
	@grep "supply vias removed" $(LANE_LOGS)/5_4_eco.log
	touch $@

# FINISH AND GDS
# The kit's fakeram and fakeregfile have no layout, so the merge allows them
# empty (GDS_ALLOW_EMPTY). The final layout, netlist and SDC are copied where
# sign-off reads them.
$(LANE_DIR)/final.done: $(LANE_DIR)/eco.done
	$(LANE_FLOW) do-finish
	$(LANE_FLOW) do-gds
	mkdir -p $(LANE_FINAL)
	cp $(LANE_RESULTS)/6_final.def $(LANE_FINAL)/lzc_lane.def
	cp $(LANE_RESULTS)/6_final.gds $(LANE_FINAL)/lzc_lane.gds
	cp $(LANE_RESULTS)/6_final.v $(LANE_FINAL)/lzc_lane.v
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_FINAL)/lzc_lane.sdc
	cp $(LANE_RESULTS)/6_final.spef $(LANE_FINAL)/lzc_lane.spef
	LANE_PLATFORM=$(TECH_PLATFORM) LANE_DEF=$(LANE_FINAL)/lzc_lane.def LANE_PICTURE=$(LANE_DIR)/lane_route_full.png \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit -no_splash flow/lane/picture.tcl \
	  > $(LANE_LOGS)/6_picture.log 2>&1 || { tail -20 $(LANE_LOGS)/6_picture.log; exit 1; }
	convert $(LANE_DIR)/lane_route_full.png -resize 560x -colors 32 PNG8:$(LANE_DIR)/lane_route.png
	touch $@

# VIEWS FOR THE TOP
# One session for each corner: with several corners loaded, every timing view
# gets the slow corner's clock-to-output. The SDC goes in without its driving
# cells, which would count the clock port's driver into every arc. A view
# whose content is unchanged keeps its date, so that an ECO that leaves the
# lane's timing and abstract alone does not redo the top from the start.
LANE_VIEW_CORNERS = slow fast typical
copy_if_changed = cmp -s $(1) $(2) || cp $(1) $(2)
$(LANE_DIR)/views.done: $(LANE_DIR)/final.done
	rm -rf $(LANE_DIR)/views_work
	mkdir -p $(LANE_VIEWS)
	for corner in $(LANE_VIEW_CORNERS); do \
	  work=$(LANE_DIR)/views_work/$$corner; \
	  results=$$work/results/asap7/lzc_lane/base; \
	  mkdir -p $$results; \
	  cp $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef $$results/; \
	  grep -v '^set_driving_cell' $(LANE_RESULTS)/6_final.sdc > $$results/6_final.sdc; \
	  $(LANE_ORFS_MAKE) WORK_HOME=$$work CORNERS=$$corner ABSTRACT_SOURCE=6_final do-generate_abstract || exit 1; \
	  $(call copy_if_changed,$$results/lzc_lane_$$corner.lib,$(LANE_VIEWS)/lzc_lane_$$corner.lib); \
	done
	$(call copy_if_changed,$(LANE_DIR)/views_work/slow/results/asap7/lzc_lane/base/lzc_lane.lef,$(LANE_VIEWS)/lzc_lane.lef)
	touch $@

.PHONY: lane-cts lane-grt lane-route lane-gds lane-views
lane-cts: $(LANE_DIR)/cts.done
lane-grt: $(LANE_DIR)/grt.done
lane-route: $(LANE_DIR)/route.done
lane-gds: $(LANE_DIR)/final.done
lane-views: $(LANE_DIR)/views.done

# FLOORPLAN AND SCAN CHECK
.PHONY: lane-check-floorplan
lane-check-floorplan: $(LANE_DIR)/place.done
	LANE_PLATFORM=$(TECH_PLATFORM) LANE_DEF=$(LANE_RESULTS)/3_place.def LANE_CONFIG=flow/lane/config.mk \
	  $(PICTURE_EXE) -no_init -exit -no_splash scripts/check_floorplan.tcl
