# The power sources are the supply bumps, which the top's grid script writes
# for the drawn die.
include = ["signoff/lzc_top.limits.toml", "signoff/lzc_top.power.toml"]
design = "designs/lzc_top.json"
patience = 4

[files]
synth = "build/top/synth/synth.v"
def = "build/top/final/lzc_top.def"
gds = "build/top/final/lzc_top.gds"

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

[[mutants.keep]]
module = "lzc_stitch_plan"
reason = "tool: the bench simulator reads Yosys's form of the indexed descriptor and run-length writes (a part-select wider than its source, at a negative offset) as if the offset were 0, so with no mutant on every run fails; simulated as written, the Yosys reading of every other module passes all twelve runs"

[[fault]]
patch = "tests/faults/round_trip_stage.patch"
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
