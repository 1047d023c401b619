# CLOCKS
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name ahb_clk -period 10000 [get_ports ahb_hclk]
# The crossings below keep the functional core period: the 1.06 GHz grade's,
# unless a grade's constraints set ::core_clk_period just before, which is
# taken and cleared as in functional mode.
set core_period 943
if {[info exists ::core_clk_period]} {
    set core_period $::core_clk_period
    unset ::core_clk_period
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The kit's SRAMs come with a typical view only, so wherever one is timed at this
# level it gets 10% each way in place of the 5% above.
foreach master {fakeram_256x64 fakeregfile_128x64} {
    foreach cell [get_lib_cells -quiet */$master] {
        set_timing_derate -early -cell_delay 0.90 $cell
        set_timing_derate -late -cell_delay 1.10 $cell
    }
}

# MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: every clock gate passes the clock whatever its enable.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival ahb_clk]

# chain 7 holds the AHB register file; the other top chains and every lane chain are on core_clk
set ahb_chain 7
set ahb_scan_in [get_ports scan_in\[$ahb_chain\]]
set ahb_scan_out [get_ports scan_out\[$ahb_chain\]]
set core_scan_in [get_ports -filter "name != scan_in\[$ahb_chain\]" scan_in*]
set core_scan_out [get_ports -filter "name != scan_out\[$ahb_chain\]" scan_out*]

# core domain
set core_in [concat [get_ports -filter "direction == input" {s_axis_* m_axis_*}] $core_scan_in]
set core_out [concat [get_ports -filter "direction == output" {s_axis_* m_axis_*}] $core_scan_out]
set_input_delay {*}$core_outside -max 2500 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 2500 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# AHB domain; ahb_hresetn is released on an ahb_hclk edge and goes with the bus
set ahb_in [concat [get_ports -filter "direction == input && name != ahb_hclk" ahb_*] $ahb_scan_in]
set ahb_out [concat [get_ports -filter "direction == output" ahb_*] $ahb_scan_out]
set_input_delay {*}$ahb_outside -max 2500 $ahb_in
set_input_delay {*}$ahb_outside -min 0 $ahb_in
set_output_delay {*}$ahb_outside -max 2500 $ahb_out
set_output_delay {*}$ahb_outside -min 0 $ahb_out

# CORE RESET
# rst_n is asserted with no relation to any clock and only reaches the reset
# synchronizer, so it gets a bound instead of a budget, and no removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# The two shift clocks are unrelated, as in functional mode. The handshake
# crossings keep their functional bound of one core period, and hold between
# the clocks has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
