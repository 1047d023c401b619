# The top of the 1.15 GHz grade (release 1.2): release 1.1's function, the
# RTL with the patches in eco/, laid out anew at a core period of 0.870 ns
# with the grade's lane views. Same outline and pins as releases 1.0 and 1.1.
# Built with make GRADE=fast under build/fast; the power sources are the
# supply bumps that the grade's grid script writes for the drawn die.
include = ["signoff/lzc_top_fast.limits.toml", "signoff/lzc_top_fast.power.toml", "signoff/lzc_top.common.toml"]
design = "designs/lzc_top_fast.json"
patience = 4

[files]
synth = "build/fast/top/synth/synth.v"
def = "build/fast/top/final/lzc_top.def"
gds = "build/fast/top/final/lzc_top.gds"

[[macro]]
name = "lzc_lane"
lef = "build/fast/lane/views/lzc_lane.lef"
gds = "build/fast/lane/final/lzc_lane.gds"
lib = { slow = "build/fast/lane/views/lzc_lane_slow.lib", fast = "build/fast/lane/views/lzc_lane_fast.lib", typical = "build/fast/lane/views/lzc_lane_typical.lib" }
report = "build/fast/signoff/lzc_lane_fast/report.json"

[[mode]]
name = "func"
sdc = ["constraints/lzc_top_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzc_top_fast.shift.sdc"]

[[fault]]
patch = "tests/faults/round_trip_stage.patch"
build = "make GRADE=fast eco-src"
fails = "bench"

# Faults of the lane number logic, each a change to the RTL patch
[[fault]]
patch = "tests/faults/eco_tie_higher_lane.patch"
build = "make GRADE=fast eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_max_on_equal_count.patch"
build = "make GRADE=fast eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_lane_last_kept_on_clear.patch"
build = "make GRADE=fast eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_lane_most_kept_on_clear.patch"
build = "make GRADE=fast eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_late_count_dropped.patch"
build = "make GRADE=fast eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_lane_one_stage_early.patch"
build = "make GRADE=fast eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_short_count_in_time.patch"
build = "make GRADE=fast eco-src"
fails = "bench"

[[fault]]
name = "control_register_without_reset"
patch = "tests/faults/xcheck_no_reset.patch"
command = "make -s -f tests/xcheck.mk xcheck"
says = "XCHECK FAIL"
