# TESTS AND CHECKS
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := $(BUILD)/signoff

include tools/equiv.mk

.PHONY: model-test bench-top bench-lane function-top function-lane early-lane early-top

model-test:
	python3 -m pytest -q -p no:cacheprovider model

bench-top:
	$(SIGNOFF) run signoff/lzc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/top.bench

bench-lane:
	$(SIGNOFF) run signoff/lzc_lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/lane.bench

function-top:
	$(SIGNOFF) run signoff/lzc_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/top.function

function-lane:
	$(SIGNOFF) run signoff/lzc_lane.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/lane.function

# EARLY SIGN-OFF
# Constraints and taps of the placed lane, and constraints of the top on its
# synthesized netlist. SIGNOFF PARTIAL is the best verdict of such a run and
# exits 0; FAIL and ERROR exit 1 and 2.
early-lane: lane-place
	$(SIGNOFF) run signoff/lzc_lane.toml -j $(SIGNOFF_JOBS) --early $(LANE_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/lane.early

early-top: top-synth
	$(SIGNOFF) run signoff/lzc_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_SYNTH_NETLIST) --out $(SIGNOFF_OUT)/top.early

# CONTINUOUS INTEGRATION
# Each part runs in a make of its own, in this order, and is timed. A part
# whose prerequisite part failed is not run and counts as failed, and any
# failed part fails ci.
CI_DIR := $(BUILD)/ci
CI_JOBS := 4
CI_PARTS := model-test function-lane function-top tech lane-synth lane-place lane-check-floorplan \
  lane-equiv early-lane top-synth early-top check-withdrawn

.PHONY: ci
ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	-$(MAKE) --no-print-directory -k $(CI_PARTS:%=$(CI_DIR)/%.pass)
	@echo "CI SUMMARY"
	@failed=0; \
	for part in $(CI_PARTS); do \
	  if [ -e $(CI_DIR)/$$part.pass ]; then result=PASS; \
	  elif [ -e $(CI_DIR)/$$part.seconds ]; then result=FAIL; failed=$$((failed + 1)); \
	  else result="FAIL, not run after a failed part"; failed=$$((failed + 1)); fi; \
	  printf '%-22s %6s s  %s\n' $$part "$$(cat $(CI_DIR)/$$part.seconds 2>/dev/null || echo -)" "$$result"; \
	done; \
	test $$failed -eq 0 || { echo "ci: $$failed of $(words $(CI_PARTS)) parts failed"; exit 1; }

$(CI_DIR)/%.pass:
	@echo "CI PART $*"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory SIGNOFF_JOBS=$(CI_JOBS) $*; status=$$?; \
	echo $$(($$(date +%s) - start)) > $(CI_DIR)/$*.seconds; \
	exit $$status
	@touch $@

# Parts that need another part
$(CI_DIR)/lane-synth.pass $(CI_DIR)/top-synth.pass: | $(CI_DIR)/tech.pass
$(CI_DIR)/lane-place.pass: | $(CI_DIR)/lane-synth.pass
$(CI_DIR)/lane-check-floorplan.pass $(CI_DIR)/lane-equiv.pass $(CI_DIR)/early-lane.pass: | $(CI_DIR)/lane-place.pass
$(CI_DIR)/early-top.pass: | $(CI_DIR)/top-synth.pass
$(CI_DIR)/check-withdrawn.pass: | $(CI_DIR)/lane-equiv.pass $(CI_DIR)/top-synth.pass
include tests/xcheck.mk
