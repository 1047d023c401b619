# Times in ps, loads in fF.

# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# SHIFT MODE
# Scan shift holds both test inputs high; every flop then loads from its chain.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so their arcs get 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Half of the shift period goes to the top, which also carries the chip's own
# scan pin delay of 2.5 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set top_share 5000
set inputs [get_ports {ctl_* wr_* xrs_* bkq_* hi_* ob_rd_valid ob_rd_window ob_rd_half ob_rd_line* scan_in*}]
set outputs [all_outputs]

set_input_delay {*}$outside -max $top_share $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $top_share $outputs
set_output_delay {*}$outside -min 0 $outputs
