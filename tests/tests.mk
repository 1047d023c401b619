# TESTS AND CHECKS
# The sign-off command's synthesis tool runs some passes in a thread pool as
# wide as the machine. The mutants check's read of the RTL, repeated 96 times
# with that pool, ended with a segmentation fault in a worker thread 3 times,
# hung in opt_clean for over an hour 6 times (33 s is its time), and wrote
# four different logs. With the pool pinned to one thread the tool starts no
# thread: 64 of 64 repeats passed, all with one log (runs/ci.rst).
SIGNOFF ?= YOSYS_MAX_THREADS=1 signoff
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

# The patched bench's runs that hold a lane test, and the workload, on a copy
# of the patched RTL at 6 lanes. Eight lanes are release 1.5's, whose function
# checks run every test (function-top8). The simulator's commands stand in
# tools/lane_counts.mk.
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

# PIN ORDER
# Every bus of the top on one edge, in bit order along it
# (scripts/check_pin_order.tcl). Releases 1.0 to 1.2 keep the placer's order
# and fail. The check must also fail on the same pins written to a DEF with
# s_axis_tdata[3] and [4] swapped, and on nothing else there.
PIN_ORDER_DESIGN ?= $(TOP_RESULTS)/2_floorplan.odb
PIN_ORDER_DIR = $(TOP_BUILD)/pin_order
PIN_ORDER_SESSION = $(PNR_EXE) -threads 4 -no_splash -no_init -exit
PIN_ORDER_SWAP := tests/cases/pin_order/swap_tdata_3_4.sed

.PHONY: top-check-pin-order top-check-pin-order-swapped
top-check-pin-order:
	PIN_ORDER_DESIGN=$(PIN_ORDER_DESIGN) $(PIN_ORDER_SESSION) scripts/check_pin_order.tcl

top-check-pin-order-swapped:
	rm -rf $(PIN_ORDER_DIR)
	mkdir -p $(PIN_ORDER_DIR)
	printf 'read_db %s\nwrite_def %s\n' $(PIN_ORDER_DESIGN) $(PIN_ORDER_DIR)/design.def > $(PIN_ORDER_DIR)/write_def.tcl
	$(PIN_ORDER_SESSION) $(PIN_ORDER_DIR)/write_def.tcl > $(PIN_ORDER_DIR)/write_def.log 2>&1 || { tail -5 $(PIN_ORDER_DIR)/write_def.log; exit 1; }
	awk '/^PINS /{pins = 1} pins || /^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) /{print} /^END PINS/{print "END DESIGN"; exit}' \
	  $(PIN_ORDER_DIR)/design.def > $(PIN_ORDER_DIR)/pins.def
	sed -f $(PIN_ORDER_SWAP) $(PIN_ORDER_DIR)/pins.def > $(PIN_ORDER_DIR)/swapped.def
	! cmp -s $(PIN_ORDER_DIR)/pins.def $(PIN_ORDER_DIR)/swapped.def || { echo "pin order: $(PIN_ORDER_SWAP) swapped nothing"; exit 1; }
	PIN_ORDER_DESIGN=$(PIN_ORDER_DIR)/swapped.def PIN_ORDER_TECH_LEF=$(TECH_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  $(PIN_ORDER_SESSION) scripts/check_pin_order.tcl > $(PIN_ORDER_DIR)/swapped.log 2>&1; status=$$?; \
	grep -E '^(FAIL|  |check_pin_order)' $(PIN_ORDER_DIR)/swapped.log; \
	if [ $$status -eq 1 ] && [ "$$(grep -c '^FAIL' $(PIN_ORDER_DIR)/swapped.log)" = 1 ] && \
	  grep -q '^FAIL s_axis_tdata\[0:127\], .*, 1 out of bit order$$' $(PIN_ORDER_DIR)/swapped.log; then \
	  echo "pin order: the swapped pair fails, and nothing else"; \
	else echo "pin order: FAIL, exit $$status on the swapped pair, not one failure of s_axis_tdata"; exit 1; fi

# EIGHT LANES
# Release 1.5's parts of CI, each in a make of GRADE=lanes8. CI has no routed
# lane, so the pins are checked on a floorplan of the top over an abstract of
# the placed lane, in a folder of its own beside the top.
LANES8_PLACED_TOP := $(ROOT)/build/lanes8/top_placed_lane
.PHONY: bench-top-lanes8 function-top8 top-synth-lanes8 early-top-lanes8 top-pin-order-lanes8
bench-top-lanes8:
	$(MAKE) --no-print-directory GRADE=lanes8 eco-src
	$(SIGNOFF) run signoff/lzc_top8.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(ROOT)/build/lanes8/signoff/top8.bench

function-top8:
	$(MAKE) --no-print-directory GRADE=lanes8 eco-src
	$(SIGNOFF) run signoff/lzc_top8.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(ROOT)/build/lanes8/signoff/top8.function

top-synth-lanes8:
	$(MAKE) --no-print-directory GRADE=lanes8 top-synth

early-top-lanes8:
	$(MAKE) --no-print-directory GRADE=lanes8 early-top

top-pin-order-lanes8:
	$(MAKE) --no-print-directory GRADE=lanes8 TOP_LANE_SOURCE=placed TOP_BUILD=$(LANES8_PLACED_TOP) top-floorplan
	$(MAKE) --no-print-directory GRADE=lanes8 TOP_BUILD=$(LANES8_PLACED_TOP) top-check-pin-order top-check-pin-order-swapped

# CONTINUOUS INTEGRATION
# Each part runs in a make of its own and is timed. Two queues run side by
# side, each one part at a time in the order below. The first holds the
# eight-lane top's function checks on nine cores, then the other function
# parts, which share no build folder with the flow. The second holds the other
# parts, each signoff run on six cores. The lane's synthesis and placement
# keep the eight threads of their own settings and come first, while the top's
# checks still prepare their mutants on one or two threads. A part whose
# prerequisite part failed is not run and counts as failed, and any failed
# part fails ci.
CI_DIR := $(BUILD)/ci
CI_JOBS := 6
CI_JOBS_function-top8 := 9
CI_FUNCTION_PARTS := function-top8 top-benches bench-top bench-top-eco-lanes
CI_OTHER_PARTS := model-test tech lane-synth lane-place lane-check-floorplan lane-equiv early-lane \
  top-synth early-top check-withdrawn function-lane lane-place-fast early-lane-fast \
  top-synth-lanes8 early-top-lanes8 top-pin-order-lanes8
CI_PARTS := $(CI_FUNCTION_PARTS) $(CI_OTHER_PARTS)

# The flow's parts never run side by side: each make hashes the kit and the
# lane's inputs again, and two makes writing one hash at once could redo a
# stage under a running part. .WAIT keeps the order and still runs a part
# after an unrelated part has failed.
ci_queue = $(firstword $(1:%=$(CI_DIR)/%.pass)) $(foreach part,$(wordlist 2,$(words $(1)),$(1)),.WAIT $(CI_DIR)/$(part).pass)

.PHONY: ci-function-parts ci-other-parts
ci-function-parts: $(call ci_queue,$(CI_FUNCTION_PARTS))

ci-other-parts: $(call ci_queue,$(CI_OTHER_PARTS))

# A part's own make runs one recipe at a time, as it does alone.
CI_PART_MAKE = MAKEFLAGS="$(filter-out -j% -O% --jobserver-auth=% --sync-mutex=%,$(MAKEFLAGS))" \
  $(MAKE) --no-print-directory

.PHONY: ci
ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	@date +%s > $(CI_DIR)/start
	-$(MAKE) --no-print-directory -k -j2 --output-sync=line ci-function-parts ci-other-parts
	@for part in $(CI_PARTS); do \
	  if [ ! -e $(CI_DIR)/$$part.pass ] && [ -e $(CI_DIR)/$$part.log ]; then \
	    echo "CI FAILED PART $$part, its last 40 lines:"; tail -n 40 $(CI_DIR)/$$part.log | cut -c1-400; fi; \
	done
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
# The log is also kept, and the last lines of each failed part come just
# before the summary, so that the cause stands at the end of the output.
$(CI_DIR)/%.pass:
	@echo "CI PART $* started at $$(date +%T)"
	@start=$$(date +%s); \
	$(CI_PART_MAKE) SIGNOFF_JOBS=$(or $(CI_JOBS_$*),$(CI_JOBS)) $* 2>&1 | tee $(CI_DIR)/$*.log; \
	status=$${PIPESTATUS[0]}; \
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
$(CI_DIR)/top-synth-lanes8.pass: | $(CI_DIR)/tech.pass
$(CI_DIR)/early-top-lanes8.pass: | $(CI_DIR)/top-synth-lanes8.pass
$(CI_DIR)/top-pin-order-lanes8.pass: | $(CI_DIR)/lane-place.pass $(CI_DIR)/top-synth-lanes8.pass
include tests/xcheck.mk
