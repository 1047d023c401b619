set platform [lindex $argv 0]
set out [lindex $argv 1]
set sources [lrange $argv 2 end]
set lib_dir $platform/lib/NLDM

set_thread_count 4

# LIBRARIES
# Slow corner, as for the lane: LVT first, so flops, clock buffers and the time
# unit are LVT's.
set vts {L R SL}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELLS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
# The lanes are hardened partitions: lzc_lane stays a black box, and its RTL
# only gives the ports. Registers keep their names, polarity and count. The
# blocks of the spine keep their borders, and every gate in the flat netlist
# begins with its block's instance name, which the floorplan's regions go by.
set_keep_hierarchy lzc_splitter lzc_crossbar lzc_handoff lzc_stitcher lzc_counters \
  lzc_ahb_regs lzc_config_cdc lzc_counter_cdc lzc_reset
read_rtl -top lzc_top -blackbox lzc_lane $sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort high
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist -flat -paths $out/synth.v
