# The power sources are the supply bumps, which the top's grid script writes
# for the drawn die.
include = ["signoff/lzc_top.limits.toml", "signoff/lzc_top.power.toml", "signoff/lzc_top.common.toml"]
design = "designs/lzc_top.json"
patience = 4

[files]
synth = "build/top/synth/synth.v"
def = "build/top/final/lzc_top.def"
gds = "build/top/final/lzc_top.gds"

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

# A lane with many short matches, once in a middle lane and once in the last.
# Each run below is the short one of its bench; make top-benches runs the
# full ones.
[[extra_bench]]
top = "lzc_throughput_tb"
files = ["tb/models/fakeram_256x64.v", "tb/models/fakeregfile_128x64.v", "tb/models/ICGx1_ASAP7_75t_R.v",
         "tests/top/lzc_throughput_tb.sv"]
plusargs = ["+test=symbols", "+test=records", "+test=other", "+test=extensions"]

# A lane that finishes one cycle before the deadline, or at it, with a
# successor or as the last lane, with the stitcher still sending the previous
# block at the deadline
[[extra_bench]]
top = "lzc_deadline_tb"
files = ["tb/models/fakeram_256x64.v", "tb/models/fakeregfile_128x64.v", "tb/models/ICGx1_ASAP7_75t_R.v",
         "tests/top/lzc_deadline_tb.sv"]
plusargs = ["+test=middle_busy +sweep=short", "+test=last_busy +sweep=short"]

# Twelve lone resets of either domain at drifting phases, each followed by
# CLEARs that must clear every counter and a SKIP_SHIFT write that the next
# chunk must use
[[extra_bench]]
top = "lzc_crossings_tb"
files = ["tb/models/fakeram_256x64.v", "tb/models/fakeregfile_128x64.v", "tb/models/ICGx1_ASAP7_75t_R.v",
         "tests/top/lzc_crossings_tb.sv"]
plusargs = ["+test=ahb_resets +sweep=short", "+test=core_resets +sweep=short"]

# A final beat held until the previous slot's last cycle and taken in it, once
# after one chunk and once in seven chunks at full rate
[[extra_bench]]
top = "lzc_final_beat_tb"
files = ["tb/models/fakeram_256x64.v", "tb/models/fakeregfile_128x64.v", "tb/models/ICGx1_ASAP7_75t_R.v",
         "tests/top/lzc_final_beat_tb.sv"]
plusargs = ["+test=held_final", "+test=full_rate"]

[[fault]]
patch = "tests/faults/round_trip_stage.patch"
fails = "bench"

[[fault]]
name = "control_register_without_reset"
patch = "tests/faults/xcheck_no_reset.patch"
command = "make -s -f tests/xcheck.mk xcheck"
says = "XCHECK FAIL"
