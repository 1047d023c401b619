# Launet-LZC build. Every result under build/ is rebuilt from committed files.

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := $(ROOT)/build

.PHONY: all
all: place

include tools/tools.mk
include flow/tech.mk
include flow/lane/lane.mk
include flow/top/top.mk
include flow/eco/eco.mk
include tests/tests.mk
include tests/figures.mk
include scripts/own_checks.mk
include scripts/hold_census.mk
include flow/handoff/handoff.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*

# SIGN-OFF
# make signoff signs off release 1.1: the lane and the ECO'd top, with the
# project's own checks and the four-state check. make signoff-1.0 does the
# same for release 1.0, whose top is the ECO's start. The lane runs first,
# since a top's levels check reads the lane's whole run; with make -j 2 the
# top is built meanwhile. SIGNOFF_FLAGS takes --release or --record.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-1.0 signoff-lane signoff-top signoff-top-eco
signoff: signoff-lane top-eco
	$(MAKE) --no-print-directory signoff-top-eco
	$(MAKE) --no-print-directory -k own-checks-eco
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-eco

signoff-1.0: signoff-top
	$(MAKE) --no-print-directory -k own-checks
	$(MAKE) --no-print-directory xcheck

signoff-lane: lane-gds lane-views
	$(SIGNOFF) run signoff/lzc_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lzc_lane

signoff-top: signoff-lane top-final
	$(SIGNOFF) run signoff/lzc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lzc_top

# Release 1.1: the ECO'd top. Its levels check reads the lane's whole run,
# which make signoff has made by then.
signoff-top-eco: top-eco
	@test -s $(BUILD)/signoff/lzc_lane/report.json || { echo "signoff-top-eco: no whole run of the lane (make signoff-lane)"; exit 1; }
	$(SIGNOFF) run signoff/lzc_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lzc_top_eco
