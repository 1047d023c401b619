# RELEASE 1.1: FUNCTIONAL ECO ON THE ROUTED TOP OF RELEASE 1.0
# Kept for reference and not included by the Makefile. With the RTL of
# releases 1.0 to 1.3 it ran as make top-eco, handoff-eco and
# path-excerpts-eco; the README names the commit at which it runs.

# PATCH
# The cones of the changed and added registers, between the netlist that the
# routed top was built from and the netlist of the patched RTL.
ECO_LIB_DIR = $(TECH_PLATFORM)/lib/NLDM
ECO_CELL_LEFS = $(wildcard $(TECH_PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
ECO_CELL_LIBS = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
	$(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
ECO_PATCH := $(ECO_BUILD)/patch.tcl

$(ECO_BUILD)/cones.sha256: FORCE
	$(call content_hash,flow/eco/cones.py)

# The netlists' done-files stand for them, since each is copied only when its
# content changes.
$(ECO_PATCH): $(TOP_SYNTH_DIR)/synth.done $(ECO_SYNTH_DIR)/synth.done $(TOP_RESULTS)/6_final.def $(ECO_BUILD)/cones.sha256
	rm -f $@.new
	python3 flow/eco/cones.py $(TOP_SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) --lef $(ECO_CELL_LEFS) \
	  --liberty $(ECO_CELL_LIBS) --start $(TOP_RESULTS)/6_final.def --out $@.new | tee $(ECO_BUILD)/cones.log
	test -s $@.new
	mv $@.new $@

# LAYOUT
# The stock flow's finishing steps and GDS merge run with the top's own
# settings in a work folder of the ECO's own. Its start is a copy of the
# signed-off top's final database.
ECO_WORK := $(ECO_BUILD)/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/lzc_top/base
ECO_LOGS := $(ECO_WORK)/logs/asap7/lzc_top/base
ECO_FINAL := $(ECO_BUILD)/final
ECO_ORFS = $(subst WORK_HOME=$(TOP_BUILD),WORK_HOME=$(ECO_WORK),$(TOP_ORFS)) \
	ECO_FLOW=$(ROOT)/flow/eco ECO_PATCH=$(ECO_PATCH)

$(ECO_BUILD)/edit.sha256: FORCE
	$(call content_hash,flow/eco/edit.tcl flow/eco/netlist.tcl flow/eco/place.tcl flow/eco/repeaters.tcl flow/eco/scan_clock.tcl \
	  flow/top/dont_use.tcl flow/top/fastroute.tcl)
$(ECO_BUILD)/route.sha256: FORCE
	$(call content_hash,flow/eco/route.tcl flow/eco/repair.tcl)

$(ECO_RESULTS)/5_0_start.odb: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $@
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_start.sdc

$(ECO_RESULTS)/5_1_edit.odb: $(ECO_RESULTS)/5_0_start.odb $(ECO_PATCH) $(ECO_BUILD)/edit.sha256
	$(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco/edit.tcl RUN_LOG_NAME_STEM=5_1_edit
	grep -q "^eco edit:" $(ECO_LOGS)/5_1_edit.log
	test -e $@

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_1_edit.odb $(ECO_BUILD)/route.sha256
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco/route.tcl RUN_LOG_NAME_STEM=5_2_route
	test -e $@
	cp $(ECO_RESULTS)/5_0_start.sdc $(ECO_RESULTS)/5_route.sdc

# Finish, GDS merged with the lanes' GDS of release 1.0, and the files that
# sign-off reads.
$(ECO_FINAL)/lzc_top.def: $(ECO_RESULTS)/5_route.odb
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/lzc_top.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/lzc_top.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_FINAL)/lzc_top.sdc
	cp $(ECO_RESULTS)/6_final.def $@
	TOP_PICTURE_DEF=$@ TOP_PICTURE_PNG=$(ECO_BUILD)/route.png $(TOP_PICTURE)
	magick $(ECO_BUILD)/route.png -colors 32 -strip $(ECO_BUILD)/route.png

# The start comes from the top flow, which make top-eco runs first.
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def:
	@echo "eco: $@ is missing; the top flow makes it (make top-final)"; exit 1

.PHONY: top-eco top-eco-edit top-eco-route
top-eco-edit: $(ECO_RESULTS)/5_1_edit.odb
top-eco-route: $(ECO_RESULTS)/5_route.odb
top-eco: top-final
	$(MAKE) --no-print-directory $(ECO_FINAL)/lzc_top.def

# A script of one's own on the ECO's results, with the flow's settings
# (make top-eco-run ECO_RUN_SCRIPT=...).
.PHONY: top-eco-run
top-eco-run:
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_RUN_SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(ECO_RUN_SCRIPT)))

# HAND-OFF VIEWS OF RELEASE 1.1
# The ECO'd top's views beside the lane's views of release 1.0, in a folder
# of their own. The top's LEF must equal release 1.0's but for its title
# line, which names the run; release 1.0's views are made first.
ECO_RUN_NAME ?= unnamed
HANDOFF_ECO_DIR := $(BUILD)/handoff_1.1

.PHONY: handoff-eco
handoff-eco: top-eco
	test -s $(BUILD)/handoff/lzc_top.lef || { echo "handoff-eco: release 1.0's views are missing (make handoff)"; exit 1; }
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(HANDOFF_ECO_DIR) HANDOFF_TOP_RESULTS=$(ECO_RESULTS) \
	  HANDOFF_TOP_RELEASE=1.1 HANDOFF_TOP_RULES=flow/eco/eco.mk RUN_NAME=$(ECO_RUN_NAME) LANE_RUN_NAME=$(HANDOFF_LANE_RUN)
	diff <(grep -v '^#' $(BUILD)/handoff/lzc_top.lef) <(grep -v '^#' $(HANDOFF_ECO_DIR)/lzc_top.lef) \
	  > $(HANDOFF_ECO_DIR)/run/lef_diff.txt \
	  || { echo "handoff-eco: FAIL, the top's LEF differs from release 1.0's"; head -20 $(HANDOFF_ECO_DIR)/run/lef_diff.txt; exit 1; }
	diff $(BUILD)/handoff/lzc_top.lef $(HANDOFF_ECO_DIR)/lzc_top.lef > $(HANDOFF_ECO_DIR)/run/lef_diff_whole.txt || true
	echo "handoff-eco: lzc_top.lef equals release 1.0's but for the title line:"; cat $(HANDOFF_ECO_DIR)/run/lef_diff_whole.txt

# Worst paths of the ECO'd top, into runs/ beside those of release 1.0
.PHONY: path-excerpts-eco
path-excerpts-eco: top-eco
	$(MAKE) --no-print-directory path-excerpts HANDOFF_DIR=$(HANDOFF_ECO_DIR) HANDOFF_TOP_RESULTS=$(ECO_RESULTS) \
	  RUN_NAME=$(ECO_RUN_NAME) LANE_RUN_NAME=$(HANDOFF_LANE_RUN) PATHS_RECORD_DIR=$(ECO_BUILD)/paths
	cp $(ECO_BUILD)/paths/paths_top.txt runs/paths_top_eco.txt
