kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.870
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.95

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.96
macro_mw.fakeregfile_128x64 = 2.61

[[goal]]
figure = "die_area_um2"
min = 25350.0
max = 25850.0
