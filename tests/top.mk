# TOP BENCHES
# The extra benches under tests/top, at seven lanes (rtl/ as it is) and at
# eight (the patched copy of make GRADE=lanes8 eco-src), built by Verilator
# as sign-off builds them. These are the full runs: every count of the
# deadline sweep with the stitcher free and busy, 96 lone resets of each
# domain, every throughput case, and both final-beat runs. Sign-off's
# configurations list the short runs of the same benches, and the final-beat
# runs as they are. A run passes on exit 0 with BENCH PASS as its last line
# and no BENCH FAIL or ERROR line. The crossing benches run each crossing
# module alone and are no sign-off bench.
TOP_BENCH_OUT := $(ROOT)/build/verif/top_benches
TOP_BENCH_THREADS ?= 4
TOP_BENCH_TIMEOUT ?= 600
TOP_BENCH_LEVELS := lzc_top lzc_top8
TOP_BENCH_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(TOP_BENCH_THREADS)

# One word a run: the bench, then its plusargs without '+', joined by ','
TOP_BENCH_RUNS := \
  lzc_throughput_tb:test=symbols \
  lzc_throughput_tb:test=records \
  lzc_throughput_tb:test=other \
  lzc_throughput_tb:test=extensions \
  lzc_deadline_tb:test=middle_free,sweep=full \
  lzc_deadline_tb:test=middle_busy,sweep=full \
  lzc_deadline_tb:test=last_free,sweep=full \
  lzc_deadline_tb:test=last_busy,sweep=full \
  lzc_final_beat_tb:test=held_final \
  lzc_final_beat_tb:test=full_rate \
  lzc_crossings_tb:test=ahb_resets,sweep=full \
  lzc_crossings_tb:test=core_resets,sweep=full
export TOP_BENCH_RUNS

# One line a bench of the level: its top, its build folder, its runs
# separated by '|', and then the files (the design's RTL, the memory and
# clock gate models, and the bench). The eight-lane models are the patched
# copy's, as in the level's sign-off configuration.
define TOP_BENCH_LIST
import json, os, sys
level, out = sys.argv[1], sys.argv[2]
design = json.load(open("designs/%s.json" % level))
models = "build/lanes8/eco/src/tb/models" if level == "lzc_top8" else "tb/models"
runs = {}
for word in os.environ["TOP_BENCH_RUNS"].split():
    top, plusargs = word.split(":")
    runs.setdefault(top, []).append(plusargs)
for top, plusargs in runs.items():
    files = design["files"] + ["%s/%s" % (models, name) for name in
                               ("fakeram_256x64.v", "fakeregfile_128x64.v", "ICGx1_ASAP7_75t_R.v")]
    files.append("tests/top/%s.sv" % top)
    print(top, "%s/%s/%s" % (out, level, top), "|".join(plusargs), " ".join(files))
endef
export TOP_BENCH_LIST

# Period of the first clock, which sign-off adds as the last plusarg
TOP_BENCH_PERIOD = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' designs/lzc_top.json)

.PHONY: top-benches top-benches-build crossing-benches
top-benches:
	$(MAKE) --no-print-directory GRADE=lanes8 eco-src
	rm -rf $(TOP_BENCH_OUT)
	mkdir -p $(TOP_BENCH_OUT)
	@failed=0; \
	for level in $(TOP_BENCH_LEVELS); do \
	  python3 -c "$$TOP_BENCH_LIST" $$level $(TOP_BENCH_OUT) > $(TOP_BENCH_OUT)/$$level.list || { echo "TOP BENCH FAIL $$level: no bench list"; failed=$$((failed + 1)); continue; }; \
	  while read top folder runs files; do \
	    mkdir -p $$folder; \
	    start=$$(date +%s); \
	    if ! $(TOP_BENCH_VERILATOR) --top-module $$top --Mdir $$folder/obj -o sim $$files > $$folder/build.log 2>&1; then \
	      echo "TOP BENCH FAIL $$level $$top: build, see $$folder/build.log"; failed=$$((failed + 1)); continue; \
	    fi; \
	    echo "$$level $$top built in $$(( $$(date +%s) - start )) s"; \
	    for run in $$(echo $$runs | tr '|' ' '); do echo "$$level $$top $$folder $$run"; done >> $(TOP_BENCH_OUT)/runs.list; \
	  done < $(TOP_BENCH_OUT)/$$level.list; \
	done; \
	test -s $(TOP_BENCH_OUT)/runs.list || { echo "TOP BENCH FAIL: no run"; exit 1; }; \
	xargs -P $(TOP_BENCH_THREADS) -L 1 sh -c 'log=$$2/$$(echo $$3 | tr -c "a-zA-Z0-9_=\n" _).log; start=$$(date +%s); \
	  ( cd $(ROOT) && timeout $(TOP_BENCH_TIMEOUT) $$2/obj/sim $$(echo $$3 | tr , " " | sed "s/\([^ ]*\)/+\1/g") +period_ns='"$(TOP_BENCH_PERIOD)"' ) > $$log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  problem=$$(grep -m 1 -E "^(BENCH FAIL|ERROR)" $$log); \
	  if [ $$status -ne 0 ] || [ -n "$$problem" ] || [ "$$(grep -v "^- " $$log | grep -v "^ *$$" | tail -1)" != "BENCH PASS" ]; then \
	    echo "TOP BENCH FAIL $$0 $$1 $$3 ($$seconds s, exit $$status): $${problem:-no BENCH PASS line}"; \
	  else echo "TOP BENCH PASS $$0 $$1 $$3 ($$seconds s)"; fi' \
	  < $(TOP_BENCH_OUT)/runs.list | tee $(TOP_BENCH_OUT)/results.txt; \
	failed=$$((failed + $$(grep -c '^TOP BENCH FAIL' $(TOP_BENCH_OUT)/results.txt))); \
	$(MAKE) --no-print-directory crossing-benches || failed=$$((failed + 1)); \
	if [ $$failed -ne 0 ]; then echo "TOP BENCHES FAIL: $$failed failed"; exit 1; fi; \
	echo "TOP BENCHES PASS"

# CROSSING BENCHES
# Each crossing module alone, with lone resets of either domain at swept
# phases. One PASS or FAIL line a module.
CROSSING_BENCHES := lzc_config_cdc lzc_counter_cdc
CROSSING_OUT := $(ROOT)/build/verif/crossing_benches

crossing-benches:
	rm -rf $(CROSSING_OUT)
	mkdir -p $(CROSSING_OUT)
	@failed=0; \
	for module in $(CROSSING_BENCHES); do \
	  folder=$(CROSSING_OUT)/$$module; \
	  mkdir -p $$folder; \
	  if ! $(TOP_BENCH_VERILATOR) --top-module $${module}_tb --Mdir $$folder/obj -o sim \
	      rtl/common/lzc_sync.sv rtl/top/$$module.sv tests/top/$${module}_tb.sv > $$folder/build.log 2>&1; then \
	    echo "CROSSING BENCH FAIL $$module: build, see $$folder/build.log"; failed=$$((failed + 1)); continue; \
	  fi; \
	  start=$$(date +%s); \
	  timeout $(TOP_BENCH_TIMEOUT) $$folder/obj/sim +period_ns=$(TOP_BENCH_PERIOD) > $$folder/run.log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  problem=$$(grep -m 1 -E '^(BENCH FAIL|ERROR)' $$folder/run.log); \
	  if [ $$status -ne 0 ] || [ -n "$$problem" ] || [ "$$(grep -v '^- ' $$folder/run.log | grep -v '^ *$$' | tail -1)" != "BENCH PASS" ]; then \
	    echo "CROSSING BENCH FAIL $$module ($$seconds s, exit $$status): $${problem:-no BENCH PASS line}"; failed=$$((failed + 1)); \
	  else echo "CROSSING BENCH PASS $$module ($$seconds s)"; fi; \
	done; \
	test $$failed -eq 0
