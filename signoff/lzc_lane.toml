include = ["signoff/lzc_lane.limits.toml", "signoff/lzc_lane.common.toml"]
design = "designs/lzc_lane.json"
patience = 4

[files]
synth = "build/lane/synth/synth.v"
def = "build/lane/final/lzc_lane.def"
gds = "build/lane/final/lzc_lane.gds"

# The lane is laid out with its own copy of the fakeregfile abstract, whose M4
# obstruction reaches the macro's edges (flow/lane/lane.mk).
[[macro]]
name = "fakeregfile_128x64"
lef = "build/lane/lef/fakeregfile_128x64.lef"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/lzc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzc_lane.shift.sdc"]

# Port budgets. Every lane port is a register with no logic before or after it,
# and the other end is a spine register of the top. The top gets 613 ps (65%)
# of each path: its longest hop, the bank request from the spine centre to the
# farthest lane, needs about 380 ps with the cross-level skew. The lane keeps
# 302 ps after uncertainty for its port wires and buffers. scan_en feeds every
# scan flop, so the lane keeps 65% for its buffer tree instead.
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

# In shift mode the top, which adds the chip's own 2.5 ns scan pin delay, gets
# half of the 10 ns period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The throughput bench at the top, with the lane's mutant in every lane. Each
# chunk must match the model's block and its slowest lane must take no more
# cycles than the design's own count for it.
[[extra_bench]]
top = "lzc_throughput_tb"
files = ["rtl/top/lzc_ahb_regs.sv", "rtl/top/lzc_config_cdc.sv", "rtl/top/lzc_counter_cdc.sv", "rtl/top/lzc_counters.sv",
         "rtl/top/lzc_crossbar.sv", "rtl/top/lzc_field_bytes.sv", "rtl/top/lzc_field_setup.sv", "rtl/top/lzc_handoff.sv",
         "rtl/top/lzc_packer.sv", "rtl/top/lzc_reset.sv", "rtl/top/lzc_splitter.sv", "rtl/top/lzc_stitch_plan.sv",
         "rtl/top/lzc_stitch_read.sv", "rtl/top/lzc_stitch_sequencer.sv", "rtl/top/lzc_stitcher.sv", "rtl/top/lzc_top.sv",
         "tb/models/fakeram_256x64.v", "tb/models/fakeregfile_128x64.v", "tb/models/ICGx1_ASAP7_75t_R.v",
         "tests/top/lzc_throughput_tb.sv"]
plusargs = ["+test=symbols", "+test=records", "+test=other", "+test=extensions"]
