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
include tests/tests.mk
include scripts/own_checks.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*

# SIGN-OFF OF BOTH LEVELS
# The lane first: the top's levels check reads the lane's whole run.
.PHONY: signoff signoff-lane signoff-top
signoff: signoff-top
	$(MAKE) --no-print-directory -k own-checks
	$(MAKE) --no-print-directory xcheck

signoff-lane:
	$(MAKE) --no-print-directory lane-gds lane-views
	$(SIGNOFF) run signoff/lzc_lane.toml -j 8 --out $(BUILD)/signoff/lzc_lane

signoff-top: signoff-lane
	$(MAKE) --no-print-directory top-final
	$(SIGNOFF) run signoff/lzc_top.toml -j 8 --out $(BUILD)/signoff/lzc_top
