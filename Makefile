# Launet-LZC build. Every result under build/ is rebuilt from committed files.

SHELL := /bin/bash
ROOT := $(abspath .)

# SPEED GRADE AND LANE COUNT
# GRADE=lanes8 builds release 1.5, the eight-lane engine, under build/lanes8:
# the RTL with the patches in eco/ and the top's LANES set to 8 in the patched
# copy, the 1.06 GHz constraints, the 1.06 GHz lane from build/lane, and the
# top's stage settings (flow/top/grade_lanes8.mk). Its top's sign-off level is
# lzc_top8. The same RTL also builds with seven lanes: by default at 1.06 GHz
# under build/, without the patches, and with GRADE=fast at 1.15 GHz under
# build/fast, with the patches, the grade's constraints, which set the core
# period once (constraints/lzc_fast.period.sdc), and each level's stage
# settings for the grade (flow/lane/grade_fast.mk, flow/top/grade_fast.mk).
# Neither seven-lane build is signed off.
GRADE ?=
ifeq ($(GRADE),)
BUILD := $(ROOT)/build
GRADE_SUFFIX :=
LANE_SDC_INPUTS := constraints/lzc_lane.func.sdc
TOP_SDC_INPUTS := constraints/lzc_top.func.sdc constraints/lzc_top.shift.sdc
else ifeq ($(GRADE),fast)
BUILD := $(ROOT)/build/fast
GRADE_SUFFIX := _fast
LANE_SDC_INPUTS := constraints/lzc_lane_fast.func.sdc constraints/lzc_fast.period.sdc constraints/lzc_lane.func.sdc
TOP_SDC_INPUTS := constraints/lzc_top_fast.func.sdc constraints/lzc_top_fast.shift.sdc constraints/lzc_fast.period.sdc \
  constraints/lzc_top.func.sdc constraints/lzc_top.shift.sdc
else ifeq ($(GRADE),lanes8)
BUILD := $(ROOT)/build/lanes8
GRADE_SUFFIX :=
LANE_SDC_INPUTS := constraints/lzc_lane.func.sdc
TOP_SDC_INPUTS := constraints/lzc_top.func.sdc constraints/lzc_top.shift.sdc
else
$(error GRADE is empty (seven lanes, 1.06 GHz), fast (seven lanes, 1.15 GHz) or lanes8 (release 1.5, eight lanes))
endif
LANE_FUNC_SDC := constraints/lzc_lane$(GRADE_SUFFIX).func.sdc
LANE_SHIFT_SDC := constraints/lzc_lane.shift.sdc
TOP_FUNC_SDC := constraints/lzc_top$(GRADE_SUFFIX).func.sdc
TOP_SHIFT_SDC := constraints/lzc_top$(GRADE_SUFFIX).shift.sdc
LANE_LEVEL := lzc_lane$(GRADE_SUFFIX)
TOP_LEVEL := lzc_top$(if $(filter lanes8,$(GRADE)),8,$(GRADE_SUFFIX))
# The lane and the kit's copy are built under LANE_BUILD with the lane's grade
# LANE_GRADE. The derivative takes the 1.06 GHz lane as it is, from build/.
ifeq ($(GRADE),lanes8)
LANE_BUILD := $(ROOT)/build
LANE_GRADE :=
else
LANE_BUILD := $(BUILD)
LANE_GRADE := $(GRADE)
endif
BUILD_RELATIVE := $(patsubst $(ROOT)/%,%,$(BUILD))

.PHONY: all
all: place

include tools/tools.mk
include flow/tech.mk
include flow/lane/lane.mk
include flow/top/top.mk
include flow/eco/eco.mk
include tests/tests.mk
include tests/top.mk
include tools/reset_pulse.mk
include tests/figures.mk
include scripts/own_checks.mk
include scripts/hold_census.mk
include scripts/grade_census.mk
include flow/handoff/handoff.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*

# SIGN-OFF
# make signoff signs off release 1.5, the eight-lane engine: the lane and the
# top lzc_top8, with the project's own checks and the four-state check of the
# top's function. The lane runs first, since the top's levels check reads the
# lane's whole run; with make -j 2 the top is built meanwhile. SIGNOFF_FLAGS
# takes --release or --record. Releases 1.0 to 1.4 are built and signed off
# from the commits that the README names.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-1.5 signoff-grade signoff-lane signoff-top
signoff: signoff-1.5

signoff-1.5:
	$(MAKE) --no-print-directory GRADE=lanes8 signoff-grade

signoff-grade: signoff-top
	$(MAKE) --no-print-directory -k own-checks
	$(MAKE) --no-print-directory xcheck-eco

signoff-lane: lane-gds lane-views
	$(SIGNOFF) run signoff/$(LANE_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(LANE_BUILD)/signoff/$(LANE_LEVEL)

signoff-top: signoff-lane top-final
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP_LEVEL)
