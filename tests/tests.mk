# TESTS AND CHECKS
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := $(BUILD)/signoff

include tools/equiv.mk

.PHONY: model-test bench-top bench-lane function-top function-lane early-lane early-top bench-top-eco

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

# Release 1.1: the patched bench on the patched RTL
bench-top-eco: eco-src
	$(SIGNOFF) run signoff/lzc_top_eco.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/top_eco.bench

# Release 1.1: the patched bench's runs that hold a lane test, and the
# workload, on copies of the patched RTL at 6 and 8 lanes. The simulator's
# commands stand in tools/lane_counts.mk.
include tools/lane_counts.mk

.PHONY: bench-top-eco-lanes
bench-top-eco-lanes: eco-src
	LANE_COUNTS_BUILD="$(LANE_COUNTS_BUILD)" LANE_COUNTS_RUN_OPTIONS="$(LANE_COUNTS_RUN_OPTIONS)" \
	  LANE_COUNTS_FAILURE="$(LANE_COUNTS_FAILURE)" scripts/lane_counts.sh

# EARLY SIGN-OFF
# Constraints and taps of the placed lane, and constraints of the top on its
# synthesized netlist. SIGNOFF PARTIAL is the best verdict of such a run and
# exits 0; FAIL and ERROR exit 1 and 2.
early-lane: lane-place
	$(SIGNOFF) run signoff/$(LANE_LEVEL).toml -j $(SIGNOFF_JOBS) --early $(LANE_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/lane.early

early-top: top-synth
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) --early $(TOP_SYNTH_NETLIST) --out $(SIGNOFF_OUT)/top.early

# The 1.15 GHz grade's lane through placement, and the early run on it. The
# grade's function checks are release 1.1's, which run above.
.PHONY: lane-place-fast early-lane-fast
lane-place-fast:
	$(MAKE) --no-print-directory GRADE=fast lane-place

early-lane-fast: lane-place-fast
	$(MAKE) --no-print-directory GRADE=fast early-lane

# CONTINUOUS INTEGRATION
# Each part runs in a make of its own and is timed. The top's function checks
# run on nine cores. Beside them the other parts run one at a time, in the
# order below, each signoff run on six cores. The lane's synthesis and
# placement keep the eight threads of their own settings and come first, while
# the top's checks still prepare their mutants on one or two threads. A part
# whose prerequisite part failed is not run and counts as failed, and any
# failed part fails ci.
CI_DIR := $(BUILD)/ci
CI_JOBS := 6
CI_JOBS_function-top := 9
CI_OTHER_PARTS := model-test bench-top-eco bench-top-eco-lanes tech lane-synth lane-place lane-check-floorplan lane-equiv early-lane \
  top-synth early-top check-withdrawn function-lane lane-place-fast early-lane-fast
CI_PARTS := function-top $(CI_OTHER_PARTS)

# The flow's parts never run side by side: each make hashes the kit and the
# lane's inputs again, and two makes writing one hash at once could redo a
# stage under a running part. .WAIT keeps the order and still runs a part
# after an unrelated part has failed.
.PHONY: ci-other-parts
ci-other-parts: $(firstword $(CI_OTHER_PARTS:%=$(CI_DIR)/%.pass)) \
  $(foreach part,$(wordlist 2,$(words $(CI_OTHER_PARTS)),$(CI_OTHER_PARTS)),.WAIT $(CI_DIR)/$(part).pass)

# A part's own make runs one recipe at a time, as it does alone.
CI_PART_MAKE = MAKEFLAGS="$(filter-out -j% -O% --jobserver-auth=% --sync-mutex=%,$(MAKEFLAGS))" \
  $(MAKE) --no-print-directory

.PHONY: ci
ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	@date +%s > $(CI_DIR)/start
	-$(MAKE) --no-print-directory -k -j2 --output-sync=line $(CI_DIR)/function-top.pass ci-other-parts
	@echo "CI SUMMARY (start and end in seconds from the start of ci)"
	@failed=0; ci_start=$$(cat $(CI_DIR)/start); \
	for part in $(CI_PARTS); do \
	  if [ -e $(CI_DIR)/$$part.pass ]; then result=PASS; \
	  elif [ -e $(CI_DIR)/$$part.times ]; then result=FAIL; failed=$$((failed + 1)); \
	  else result="FAIL, not run after a failed part"; failed=$$((failed + 1)); fi; \
	  if [ -e $(CI_DIR)/$$part.times ]; then read start end < $(CI_DIR)/$$part.times; \
	    times="$$((start - ci_start)) $$((end - ci_start)) $$((end - start))"; else times="- - -"; fi; \
	  printf '%-22s %6s %6s %6s s  %s\n' $$part $$times "$$result"; \
	done; \
	echo "ci: $$(( $$(date +%s) - ci_start )) s"; \
	test $$failed -eq 0 || { echo "ci: $$failed of $(words $(CI_PARTS)) parts failed"; exit 1; }

# With line output, the first line shows at once and the part's log when it ends.
$(CI_DIR)/%.pass:
	@echo "CI PART $* started at $$(date +%T)"
	@start=$$(date +%s); \
	$(CI_PART_MAKE) SIGNOFF_JOBS=$(or $(CI_JOBS_$*),$(CI_JOBS)) $*; status=$$?; \
	end=$$(date +%s); \
	echo "$$start $$end" > $(CI_DIR)/$*.times; \
	echo "CI PART $* $$(test $$status -eq 0 && echo PASS || echo FAIL), $$(date -d @$$start +%T) to $$(date -d @$$end +%T), $$((end - start)) s"; \
	exit $$status
	@touch $@

# Parts that need another part
$(CI_DIR)/lane-synth.pass $(CI_DIR)/top-synth.pass: | $(CI_DIR)/tech.pass
$(CI_DIR)/lane-place.pass: | $(CI_DIR)/lane-synth.pass
$(CI_DIR)/lane-check-floorplan.pass $(CI_DIR)/lane-equiv.pass $(CI_DIR)/early-lane.pass: | $(CI_DIR)/lane-place.pass
$(CI_DIR)/early-top.pass: | $(CI_DIR)/top-synth.pass
$(CI_DIR)/check-withdrawn.pass: | $(CI_DIR)/lane-equiv.pass $(CI_DIR)/top-synth.pass
$(CI_DIR)/early-lane-fast.pass: | $(CI_DIR)/lane-place-fast.pass
include tests/xcheck.mk
