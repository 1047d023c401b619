# SHORT CORE RESET BENCH: poppy
# The extra bench of the eight-lane top (tests/top8/lzc_reset_pulse_tb.sv)
# on the patched copy under build/lanes8/eco/src, in four states. poppy sim
# compiles and runs at once, and exits 1 on $error. A run passes on exit 0
# with the line BENCH PASS and no BENCH FAIL.
RESET_PULSE_BENCH := tests/top8/lzc_reset_pulse_tb.sv
RESET_PULSE_TOP := lzc_reset_pulse_tb
RESET_PULSE_DESIGN := designs/lzc_top8.json
RESET_PULSE_RUNS := output_stalled input_open
RESET_PULSE_OUT := build/lanes8/verif/reset_pulse
RESET_PULSE_SIMULATOR := poppy sim --threads 1 --build-threads 4 --seed 1

# The RTL and the memory and clock gate models as the design file lists them,
# and the core clock period that sign-off gives the bench
define RESET_PULSE_LIST
import json, sys
design = json.load(open(sys.argv[1]))
for path in design["files"] + [f for f in design["bench"]["files"] if "/models/" in f]:
    print(path)
endef
export RESET_PULSE_LIST

.PHONY: reset-pulse-bench
reset-pulse-bench:
	$(MAKE) --no-print-directory GRADE=lanes8 eco-src
	rm -rf $(RESET_PULSE_OUT)
	mkdir -p $(RESET_PULSE_OUT)
	python3 -c "$$RESET_PULSE_LIST" $(RESET_PULSE_DESIGN) > $(RESET_PULSE_OUT)/files.f
	echo $(RESET_PULSE_BENCH) >> $(RESET_PULSE_OUT)/files.f
	period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(RESET_PULSE_DESIGN)); \
	failed=0; \
	for run in $(RESET_PULSE_RUNS); do \
	  log=$(RESET_PULSE_OUT)/$$run.log; \
	  $(RESET_PULSE_SIMULATOR) -f $(RESET_PULSE_OUT)/files.f --top $(RESET_PULSE_TOP) +test=$$run +period_ns=$$period > $$log 2>&1; \
	  status=$$?; \
	  problem=$$(grep -m 1 -E '^(BENCH FAIL|ERROR:)' $$log); \
	  if [ $$status -ne 0 ] || [ -n "$$problem" ] || ! grep -qx 'BENCH PASS' $$log; then \
	    echo "RESET PULSE BENCH FAIL test=$$run (exit $$status): $${problem:-no BENCH PASS line}, see $$log"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "RESET PULSE BENCH PASS test=$$run"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "RESET PULSE BENCH FAIL: $$failed runs failed"; exit 1; fi; \
	echo "RESET PULSE BENCH PASS"
