source constraints/lzc_top.func.sdc

# Uncertainty of nearly a whole period each way, so that setup and hold fail.
set_clock_uncertainty -setup 900 [get_clocks core_clk]
set_clock_uncertainty -hold 900 [get_clocks core_clk]
