name,figure,value
lzc_lane,bench_lane_bytes_per_cycle,0.871
lzc_lane,cell_area_um2,7224.39
lzc_lane,core_area_um2,24402.5
lzc_lane,die_area_um2,25083.2
lzc_lane,excepted_endpoints,0
lzc_lane,exceptions,2
lzc_lane,hold_slack_ns,0.001785
lzc_lane,period_ns,0.943
lzc_lane,power_mw,66.8258
lzc_lane,setup_slack_ns,0.03399
lzc_lane,synth_cells,29812
lzc_lane,timed_endpoints,64347
lzc_lane,wire_length_um,295029
