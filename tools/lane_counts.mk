# PATCHED BENCH AT OTHER LANE COUNTS: poppy
# poppy verilate builds the bench in Verilator's way, as the sign-off bench
# check does, with two build threads; the bench runs on one thread.
# scripts/lane_counts.sh puts the build folder for {folder} and the file list
# for {list}, and runs {folder}/bench. Registers start at zero, with the seed
# that sign-off gives its runs.
LANE_COUNTS_BUILD := poppy verilate --binary --timing -j 2 --build-jobs 2 \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module lzc_tb -Mdir {folder} -o bench -f {list}
LANE_COUNTS_RUN_OPTIONS := +verilator+seed+1

# Lines of a run-time error or a failed assertion
LANE_COUNTS_FAILURE := %Error|Assertion failed
