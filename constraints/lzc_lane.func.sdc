# Times in ps, loads in fF.

# CORE CLOCK
# The period of the 1.06 GHz grade, unless a grade's constraints set
# ::core_clk_period just before (constraints/lzc_fast.period.sdc for
# 1.15 GHz). The setting is taken and cleared, so that constraints read later
# in the same session do not inherit it.
set core_period 943
if {[info exists ::core_clk_period]} {
    set core_period $::core_clk_period
    unset ::core_clk_period
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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
# Every lane port is a register in the lane with no logic in front of it, and
# the spine register at the lane's column is the other end. The top gets 65%
# of the period of each port path (613 ps at 943, 566 ps at 870), the lane the
# rest after uncertainty (302 ps, 276 ps). The longest top hop (bank request
# from the spine centre to the farthest lane) needs about 380 ps with the
# cross-level skew.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set top_share [expr {round(0.65 * $core_period)}]

# slot control and status
set_input_delay {*}$outside -max $top_share [get_ports {ctl_*}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_*}]
set_output_delay {*}$outside -max $top_share [get_ports {sts_*}]
set_output_delay {*}$outside -min 0 [get_ports {sts_*}]

# window writes from the splitter
set_input_delay {*}$outside -max $top_share [get_ports {wr_*}]
set_input_delay {*}$outside -min 0 [get_ports {wr_*}]

# crossbar request and response of this lane
set_output_delay {*}$outside -max $top_share [get_ports {xrq_*}]
set_output_delay {*}$outside -min 0 [get_ports {xrq_*}]
set_input_delay {*}$outside -max $top_share [get_ports {xrs_*}]
set_input_delay {*}$outside -min 0 [get_ports {xrs_*}]

# bank request and read data
set_input_delay {*}$outside -max $top_share [get_ports {bkq_*}]
set_input_delay {*}$outside -min 0 [get_ports {bkq_*}]
set_output_delay {*}$outside -max $top_share [get_ports {bkr_*}]
set_output_delay {*}$outside -min 0 [get_ports {bkr_*}]

# handoff to the next lane and from the previous one
set_output_delay {*}$outside -max $top_share [get_ports {ho_*}]
set_output_delay {*}$outside -min 0 [get_ports {ho_*}]
set_input_delay {*}$outside -max $top_share [get_ports {hi_*}]
set_input_delay {*}$outside -min 0 [get_ports {hi_*}]

# stitcher reads and descriptor
set_input_delay {*}$outside -max $top_share [get_ports {ob_rd_valid ob_rd_window ob_rd_half ob_rd_line*}]
set_input_delay {*}$outside -min 0 [get_ports {ob_rd_valid ob_rd_window ob_rd_half ob_rd_line*}]
set_output_delay {*}$outside -max $top_share [get_ports {ob_rd_data* ob_skip* ob_nomatch ob_lead_len* ob_first_off* ob_first_len* ob_body_len* ob_trail_len* ob_overflow}]
set_output_delay {*}$outside -min 0 [get_ports {ob_rd_data* ob_skip* ob_nomatch ob_lead_len* ob_first_off* ob_first_len* ob_body_len* ob_trail_len* ob_overflow}]

# scan
# scan_en and scan_mode stay free here so that the flow times the shift
# paths too. scan_en fans out to every scan flop, so the lane keeps 65% of
# the period for its buffer tree (330 ps to the top at 943, 305 ps at 870).
set_input_delay {*}$outside -max [expr {round(0.35 * $core_period)}] [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max $top_share [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
