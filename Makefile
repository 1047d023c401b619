# Launet-LZC build. Every result under build/ is rebuilt from committed files.

SHELL := /bin/bash
ROOT := $(abspath .)

# SPEED GRADE AND DERIVATIVE
# By default make builds the 1.06 GHz grade of releases 1.0 and 1.1 under
# build/. GRADE=fast builds the 1.15 GHz grade of release 1.2 under build/fast,
# with the grade's constraints, which set the core period once
# (constraints/lzc_fast.period.sdc), and each level's stage settings for the
# grade (flow/lane/grade_fast.mk, flow/top/grade_fast.mk). The grade's top is
# built from release 1.1's function, the RTL with the patches in eco/.
# GRADE=lanes8 builds the eight-lane derivative of release 1.3 under
# build/lanes8: release 1.1's function with the top's LANES set to 8 in the
# patched copy, the 1.06 GHz constraints, the 1.06 GHz lane from build/lane
# as it is, and the top's stage settings for the derivative
# (flow/top/grade_lanes8.mk). Its top's sign-off level is lzc_top8.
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
$(error GRADE is empty (1.06 GHz), fast (1.15 GHz) or lanes8 (the eight-lane derivative))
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
# make signoff signs off release 1.3, the eight-lane derivative: the lane and
# the derivative's top, with the project's own checks and the four-state check
# of the derivative's function. make signoff-1.2 does the same for the
# 1.15 GHz grade, and make signoff-1.1 and make signoff-1.0 for the 1.06 GHz
# grade's release 1.1 (the ECO'd top) and release 1.0, whose top is the ECO's
# start. The lane runs first, since a top's levels check reads the lane's
# whole run; with make -j 2 the top is built meanwhile. SIGNOFF_FLAGS takes
# --release or --record. make release-rebuilds builds releases 1.1 and 1.2
# and compares their DEF, netlists and SPEF with the recorded runs' files.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-1.3 signoff-1.2 signoff-grade signoff-1.1 signoff-1.0 signoff-lane signoff-top signoff-top-eco
signoff: signoff-1.3

signoff-1.3:
	$(MAKE) --no-print-directory GRADE=lanes8 signoff-grade

signoff-1.2:
	$(MAKE) --no-print-directory GRADE=fast signoff-grade

signoff-grade: signoff-top
	$(MAKE) --no-print-directory -k own-checks
	$(MAKE) --no-print-directory xcheck-eco

signoff-1.1: signoff-lane top-eco
	$(MAKE) --no-print-directory signoff-top-eco
	$(MAKE) --no-print-directory -k own-checks-eco
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-eco

signoff-1.0: signoff-top
	$(MAKE) --no-print-directory -k own-checks
	$(MAKE) --no-print-directory xcheck

signoff-lane: lane-gds lane-views
	$(SIGNOFF) run signoff/$(LANE_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(LANE_BUILD)/signoff/$(LANE_LEVEL)

signoff-top: signoff-lane top-final
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP_LEVEL)

# Release 1.1: the ECO'd top. Its levels check reads the lane's whole run,
# which make signoff-1.1 has made by then.
signoff-top-eco: top-eco
	@test -s $(BUILD)/signoff/lzc_lane/report.json || { echo "signoff-top-eco: no whole run of the lane (make signoff-lane)"; exit 1; }
	$(SIGNOFF) run signoff/lzc_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lzc_top_eco

# REBUILDS OF EARLIER RELEASES
# Releases 1.2 and 1.1 rebuilt from this commit, each file compared with the
# one that its recorded run made (lane-f1 and top-f3, lane-16 and eco-5).
# The GDS files carry time stamps and are left out. The 1.15 GHz grade comes
# first: it shares no build folder with the derivative, whose make signoff
# may still be building the 1.06 GHz lane beside it.
.PHONY: release-rebuilds
release-rebuilds:
	$(MAKE) --no-print-directory GRADE=fast top-final
	$(MAKE) --no-print-directory top-eco
	sha256sum -c runs/release_rebuilds.sha256
