# The lane of the 1.15 GHz grade (release 1.2): the same lane at a core
# period of 0.870 ns, built with make GRADE=fast under build/fast.
include = ["signoff/lzc_lane_fast.limits.toml", "signoff/lzc_lane.common.toml"]
design = "designs/lzc_lane_fast.json"
patience = 4

[files]
synth = "build/fast/lane/synth/synth.v"
def = "build/fast/lane/final/lzc_lane.def"
gds = "build/fast/lane/final/lzc_lane.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "build/fast/lane/lef/fakeregfile_128x64.lef"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/lzc_lane_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzc_lane.shift.sdc"]

# Port budgets scale with the period, as in the 1.06 GHz grade: the top gets
# 65% of each lane port path (566 ps) and 35% of the scan enable's (305 ps).
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_pct = [0.0, 35.0]

[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_pct = [0.0, 35.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
