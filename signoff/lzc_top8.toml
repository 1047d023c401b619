# Release 1.5, the eight-lane engine: the RTL with the patches in eco/ and the
# top's LANES set to 8 in the patched copy, at the 1.06 GHz limits and
# constraints. Built with make GRADE=lanes8 under build/lanes8; the lane's
# views and its whole run stand under build/. The power sources are the
# supply bumps that the top's grid script writes for the drawn die.
include = ["signoff/lzc_top8.limits.toml", "signoff/lzc_top8.power.toml", "signoff/lzc_top.common.toml"]
design = "designs/lzc_top8.json"
patience = 4

[files]
synth = "build/lanes8/top/synth/synth.v"
def = "build/lanes8/top/final/lzc_top.def"
gds = "build/lanes8/top/final/lzc_top.gds"

[[macro]]
name = "lzc_lane"
lef = "build/lane/views/lzc_lane.lef"
gds = "build/lane/final/lzc_lane.gds"
lib = { slow = "build/lane/views/lzc_lane_slow.lib", fast = "build/lane/views/lzc_lane_fast.lib", typical = "build/lane/views/lzc_lane_typical.lib" }
report = "build/signoff/lzc_lane/report.json"

[[mode]]
name = "func"
sdc = ["constraints/lzc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzc_top.shift.sdc"]

# A core reset low at exactly one clock edge, with a block held on m_axis and
# with s_axis_tready high. Sign-off counts this bench for coverage and
# mutants, but not at a release.
[[extra_bench]]
top = "lzc_reset_pulse_tb"
files = ["build/lanes8/eco/src/tb/models/fakeram_256x64.v", "build/lanes8/eco/src/tb/models/fakeregfile_128x64.v",
         "build/lanes8/eco/src/tb/models/ICGx1_ASAP7_75t_R.v", "tests/top8/lzc_reset_pulse_tb.sv"]
plusargs = ["+test=output_stalled", "+test=input_open"]

# A lane with many short matches, once in a middle lane and once in the last.
# Each run below is the short one of its bench; make top-benches runs the
# full ones.
[[extra_bench]]
top = "lzc_throughput_tb"
files = ["build/lanes8/eco/src/tb/models/fakeram_256x64.v", "build/lanes8/eco/src/tb/models/fakeregfile_128x64.v",
         "build/lanes8/eco/src/tb/models/ICGx1_ASAP7_75t_R.v", "tests/top/lzc_throughput_tb.sv"]
plusargs = ["+test=symbols", "+test=records", "+test=other", "+test=extensions"]

# A lane that finishes one cycle before the deadline, or at it, with a
# successor or as the last lane, with the stitcher still sending the previous
# block at the deadline
[[extra_bench]]
top = "lzc_deadline_tb"
files = ["build/lanes8/eco/src/tb/models/fakeram_256x64.v", "build/lanes8/eco/src/tb/models/fakeregfile_128x64.v",
         "build/lanes8/eco/src/tb/models/ICGx1_ASAP7_75t_R.v", "tests/top/lzc_deadline_tb.sv"]
plusargs = ["+test=middle_busy +sweep=short", "+test=last_busy +sweep=short"]

# Twelve lone resets of either domain at drifting phases, each followed by
# CLEARs that must clear every counter and a SKIP_SHIFT write that the next
# chunk must use
[[extra_bench]]
top = "lzc_crossings_tb"
files = ["build/lanes8/eco/src/tb/models/fakeram_256x64.v", "build/lanes8/eco/src/tb/models/fakeregfile_128x64.v",
         "build/lanes8/eco/src/tb/models/ICGx1_ASAP7_75t_R.v", "tests/top/lzc_crossings_tb.sv"]
plusargs = ["+test=ahb_resets +sweep=short", "+test=core_resets +sweep=short"]

# A final beat held until the previous slot's last cycle and taken in it, once
# after one chunk and once in seven chunks at full rate
[[extra_bench]]
top = "lzc_final_beat_tb"
files = ["build/lanes8/eco/src/tb/models/fakeram_256x64.v", "build/lanes8/eco/src/tb/models/fakeregfile_128x64.v",
         "build/lanes8/eco/src/tb/models/ICGx1_ASAP7_75t_R.v", "tests/top/lzc_final_beat_tb.sv"]
plusargs = ["+test=held_final", "+test=full_rate"]

[[fault]]
patch = "tests/faults/round_trip_stage.patch"
build = "make GRADE=lanes8 eco-src"
fails = "bench"

# Faults of the lane number logic, each a change to the RTL patch
[[fault]]
patch = "tests/faults/eco_tie_higher_lane.patch"
build = "make GRADE=lanes8 eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_max_on_equal_count.patch"
build = "make GRADE=lanes8 eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_lane_last_kept_on_clear.patch"
build = "make GRADE=lanes8 eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_lane_most_kept_on_clear.patch"
build = "make GRADE=lanes8 eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_lane_one_stage_early.patch"
build = "make GRADE=lanes8 eco-src"
fails = "bench"

[[fault]]
name = "control_register_without_reset"
patch = "tests/faults/xcheck_no_reset.patch"
command = "make -s -f tests/xcheck.mk xcheck"
says = "XCHECK FAIL"

# The extra bench runs in a make target of its own, since a release does not
# count it in the bench check
[[fault]]
name = "reset_sync_first_flop_without_reset"
patch = "tests/faults/reset_sync_stage1_not_reset.patch"
build = "make GRADE=lanes8 eco-src"
command = "make -s reset-pulse-bench"
says = "RESET PULSE BENCH FAIL"

# Faults of the repairs of the lane throughput, the deadline decision and the
# crossings. Sign-off's bench check runs the locked bench alone, so each is
# run with the bench that targets it, through make top-benches or make
# crossing-benches
[[fault]]
name = "candidate_lines_always_paired"
patch = "tests/faults/candidate_lines_always_paired.patch"
build = "make GRADE=lanes8 eco-src"
command = "make -s top-benches TOP_BENCH_LEVELS=lzc_top8 TOP_BENCH_RUNS=lzc_throughput_tb:test=symbols"
says = "TOP BENCH FAIL"

[[fault]]
name = "decision_one_cycle_early"
patch = "tests/faults/decision_one_cycle_early.patch"
build = "make GRADE=lanes8 eco-src"
command = "make -s top-benches TOP_BENCH_LEVELS=lzc_top8 TOP_BENCH_RUNS=lzc_deadline_tb:test=middle_busy,sweep=short"
says = "TOP BENCH FAIL"

[[fault]]
name = "done_waits_for_handoff"
patch = "tests/faults/done_waits_for_handoff.patch"
build = "make GRADE=lanes8 eco-src"
command = "make -s top-benches TOP_BENCH_LEVELS=lzc_top8 TOP_BENCH_RUNS=lzc_deadline_tb:test=middle_busy,sweep=short"
says = "TOP BENCH FAIL"

# The output halves held through the descriptor fetch's register stages, so
# that at eight lanes a final beat is taken a cycle after the previous slot's
# last cycle. The locked bench passes with it.
[[fault]]
name = "final_beat_hold_through_capture"
patch = "tests/faults/final_beat_hold_through_capture.patch"
build = "make GRADE=lanes8 eco-src"
command = "make -s top-benches TOP_BENCH_LEVELS=lzc_top8 TOP_BENCH_RUNS=lzc_final_beat_tb:test=held_final"
says = "TOP BENCH FAIL"

[[fault]]
name = "config_crossing_without_hold"
patch = "tests/faults/config_crossing_without_hold.patch"
command = "make -s crossing-benches"
says = "CROSSING BENCH FAIL"

[[fault]]
name = "counter_crossing_without_hold"
patch = "tests/faults/counter_crossing_without_hold.patch"
command = "make -s crossing-benches"
says = "CROSSING BENCH FAIL"
