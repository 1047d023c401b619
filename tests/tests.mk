# TESTS AND CHECKS
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: test model-test bench-top bench-lane function-top function-lane early-lane early-top

model-test:
	python3 -m pytest -q -p no:cacheprovider model

bench-top:
	$(SIGNOFF) run signoff/lzc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/top.bench

bench-lane:
	$(SIGNOFF) run signoff/lzc_lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/lane.bench

function-top:
	$(SIGNOFF) run signoff/lzc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/top.function

function-lane:
	$(SIGNOFF) run signoff/lzc_lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/lane.function
