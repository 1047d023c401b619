# Release 1.1: the top of release 1.0 (run top-21) with the lane number in
# LANE_CYCLES_LAST and LANE_CYCLES_MAX, made as an ECO on its routed database.
# The limits, the lanes' views and the supply bumps are release 1.0's.
include = ["signoff/lzc_top.limits.toml", "signoff/lzc_top.power.toml", "signoff/lzc_top.common.toml"]
design = "designs/lzc_top_eco.json"
patience = 4

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/final/lzc_top.def"
gds = "build/eco/final/lzc_top.gds"

# The start is the signed-off top of release 1.0, as make rebuilds it. The
# fourteen cells removed drove only the old next state of changed registers:
# the six AND gates that gave the held copies of the lane bits of
# LANE_CYCLES_LAST and LANE_CYCLES_MAX their constant 0 once taken, and two
# gates and six repair buffers of the stitch plan's old cycle count input.
# The new cones drive those registers instead.
[frozen]
start = "build/top/final/lzc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "u_counter_cdc._2243_",
  "u_counter_cdc._2245_",
  "u_counter_cdc._2247_",
  "u_counter_cdc._2307_",
  "u_counter_cdc._2309_",
  "u_counter_cdc._2311_",
  "u_stitcher._18291_",
  "u_stitcher._18303_",
  "load_slew15912",
  "load_slew15961",
  "rebuffer3916",
  "rebuffer3917",
  "rebuffer3952",
  "rebuffer3953"
]
reason = "gates and repair buffers that fed only the release 1.0 next state of the changed snapshot and cycle count registers drive nothing after the patch and are removed"

# Size of the change: the 11 new registers, the 86 gates of the cones that
# the patched netlist gives them and the 19 changed registers, and 47
# repeaters that carry the lane number and the cycle count between the
# stitcher and the counters (flow/eco/repeaters.tcl), less the 14 cells those
# cones replace. No cell of the start database may change size or place. The
# routed nets are the 278 that the edit touches (every net of a new cell, the
# chain, clock and scan enable nets it joins, and the nets of the removed
# cells) and the few that the router moves beside them.
[[goal]]
figure = "cells_added"
max = 144

[[goal]]
figure = "cells_removed"
max = 14

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 310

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

[[fault]]
patch = "tests/faults/round_trip_stage.patch"
build = "make eco-src"
fails = "bench"

# Faults of the lane number logic, each a change to the RTL patch
[[fault]]
patch = "tests/faults/eco_tie_higher_lane.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_max_on_equal_count.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_lane_last_kept_on_clear.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_lane_most_kept_on_clear.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_late_count_dropped.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_lane_one_stage_early.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco_short_count_in_time.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
name = "control_register_without_reset"
patch = "tests/faults/xcheck_no_reset.patch"
command = "make -s -f tests/xcheck.mk xcheck"
says = "XCHECK FAIL"
