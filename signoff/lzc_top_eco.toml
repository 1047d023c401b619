# Release 1.1: the top of release 1.0 (run top-21) with the lane number in
# LANE_CYCLES_LAST and LANE_CYCLES_MAX, made as an ECO on its routed database.
# The limits, the lanes' views and the supply bumps are release 1.0's.
include = ["signoff/lzc_top.limits.toml", "signoff/lzc_top.power.toml"]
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
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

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

[[coverage.exclude]]
module = "lzc_match_extender"
text = ["if (squash) begin"]
reason = "a pair is held only on the distance of the last pair dispatched before it, and dispatched pairs pop their results in queue order, so when a held pair resolves the known compare is always that pair's and no mispredict can occur"

[[coverage.exclude]]
module = "lzc_stitch_sequencer"
text = ["default: begin"]
reason = "the state register is reset to IDLE and only ever given the six named codes, so the arm for the two unused codes is never taken (the piece case's own default arm, which runs, matches the same text)"

[[coverage.exclude]]
module = "lzc_stitch_sequencer"
text = ["if (run_valid[lane])"]
reason = "the scan sums a lane's closing run at most LANES + 4 cycles after the descriptor fetch starts, while the sequencer reaches that lane's next token only after at least 64 leading bytes, the match field and the body, so it never waits for the run"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register file answers every transfer without a wait state and with OKAY (interface notes, Registers)"

[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[0]",
  "ahb_haddr[1]",
  "ahb_haddr[8]",
  "ahb_haddr[9]",
  "ahb_haddr[10]",
  "ahb_haddr[11]",
  "ahb_haddr[12]",
  "ahb_haddr[13]",
  "ahb_haddr[14]",
  "ahb_haddr[15]",
  "ahb_haddr[16]",
  "ahb_haddr[17]",
  "ahb_haddr[18]",
  "ahb_haddr[19]",
  "ahb_haddr[20]",
  "ahb_haddr[21]",
  "ahb_haddr[22]",
  "ahb_haddr[23]",
  "ahb_haddr[24]",
  "ahb_haddr[25]",
  "ahb_haddr[26]",
  "ahb_haddr[27]",
  "ahb_haddr[28]",
  "ahb_haddr[29]",
  "ahb_haddr[30]",
  "ahb_haddr[31]",
  "ahb_hsize[0]",
  "ahb_hsize[1]",
  "ahb_hsize[2]",
  "ahb_hwdata[4]",
  "ahb_hwdata[5]",
  "ahb_hwdata[6]",
  "ahb_hwdata[7]",
  "ahb_hwdata[8]",
  "ahb_hwdata[9]",
  "ahb_hwdata[10]",
  "ahb_hwdata[11]",
  "ahb_hwdata[12]",
  "ahb_hwdata[13]",
  "ahb_hwdata[14]",
  "ahb_hwdata[15]",
  "ahb_hwdata[16]",
  "ahb_hwdata[17]",
  "ahb_hwdata[18]",
  "ahb_hwdata[19]",
  "ahb_hwdata[20]",
  "ahb_hwdata[21]",
  "ahb_hwdata[22]",
  "ahb_hwdata[23]",
  "ahb_hwdata[24]",
  "ahb_hwdata[25]",
  "ahb_hwdata[26]",
  "ahb_hwdata[27]",
  "ahb_hwdata[28]",
  "ahb_hwdata[29]",
  "ahb_hwdata[30]",
  "ahb_hwdata[31]",
  "ahb_htrans[0]"
]
reason = "address bits 7:2 select the register, every access is taken as 32 bits, no register is wider than four bits, and SEQ and NONSEQ start a transfer alike (interface notes, Registers)"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.acknowledge", "u_config_cdc.request", "u_counter_cdc.acknowledge", "u_counter_cdc.request"]
reason = "request and acknowledge toggles of the configuration and counter handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_counter_cdc.held", "u_config_cdc.held_skip_shift", "u_config_cdc.held_clear"]
reason = "copies held in the sending domain for a whole transfer and taken only when the synchronized request toggle says they are stable"

[[crossing]]
scheme = "other"
from = ["u_config_cdc.config_valid", "u_splitter.lanes_ready"]
to = ["u_counter_cdc.u_status_sync.stage1"]
reason = "STATUS bit 0 is the AND of two core registers that rise once after a core reset and fall together in the next one, so the synchronizer's input changes monotonically and cannot glitch"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "chain inputs, which move only in shift mode; in functional mode scan_en is 0 and the chains' first flops take their functional data"
