# CLOCKS
# The core period of the 1.06 GHz grade, unless a grade's constraints set
# ::core_clk_period just before (constraints/lzc_fast.period.sdc for
# 1.15 GHz). The setting is taken and cleared, so that constraints read later
# in the same session do not inherit it.
set core_period 943
if {[info exists ::core_clk_period]} {
    set core_period $::core_clk_period
    unset ::core_clk_period
}
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name ahb_clk -period 2000 [get_ports ahb_hclk]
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
# Functional mode: the chains are not shifting and the clock gates obey their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the test enable of every clock gate is off.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival ahb_clk]

# host stream, west edge
set s_axis_in [get_ports -filter "direction == input" s_axis_*]
set s_axis_out [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$core_outside -max 470 $s_axis_in
set_input_delay {*}$core_outside -min 0 $s_axis_in
set_output_delay {*}$core_outside -max 470 $s_axis_out
set_output_delay {*}$core_outside -min 0 $s_axis_out

# block stream, east edge
set m_axis_in [get_ports -filter "direction == input" m_axis_*]
set m_axis_out [get_ports -filter "direction == output" m_axis_*]
set_input_delay {*}$core_outside -max 380 $m_axis_in
set_input_delay {*}$core_outside -min 0 $m_axis_in
set_output_delay {*}$core_outside -max 380 $m_axis_out
set_output_delay {*}$core_outside -min 0 $m_axis_out

# AHB-Lite, north edge; ahb_hresetn is released on an ahb_hclk edge and goes with the bus
set ahb_in [get_ports -filter "direction == input && name != ahb_hclk" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$ahb_outside -max 1000 $ahb_in
set_input_delay {*}$ahb_outside -min 0 $ahb_in
set_output_delay {*}$ahb_outside -max 1000 $ahb_out
set_output_delay {*}$ahb_outside -min 0 $ahb_out

# CORE RESET
# rst_n is asserted with no relation to any clock and only reaches the reset
# synchronizer, so it gets a bound instead of a budget, and no removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# CLOCK DOMAIN CROSSINGS
# The configuration copy and the counter snapshot cross between the unrelated
# core and AHB clocks through request-acknowledge handshakes. Each crossing
# is bounded to one core period so that the held data settles before the
# synchronized request is seen, and hold between the clocks has no meaning.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]

# SCAN PORTS
# No chain captures its scan input while scan_en is held at 0, and the chain
# outputs carry test data only, though the lanes' timing models keep their
# scan arcs. The chain ports keep their shift-mode delays and clocks here
# (chain 7 holds the AHB register file) and are cut; shift mode times them.
set ahb_chain 7
set core_scan_in [get_ports -filter "name != scan_in\[$ahb_chain\]" scan_in*]
set core_scan_out [get_ports -filter "name != scan_out\[$ahb_chain\]" scan_out*]
set_input_delay {*}$core_outside -max 2500 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 2500 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ahb_outside -max 2500 [get_ports scan_in\[$ahb_chain\]]
set_input_delay {*}$ahb_outside -min 0 [get_ports scan_in\[$ahb_chain\]]
set_output_delay {*}$ahb_outside -max 2500 [get_ports scan_out\[$ahb_chain\]]
set_output_delay {*}$ahb_outside -min 0 [get_ports scan_out\[$ahb_chain\]]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
