name,figure,value
lzc_lane,bench_lane_bytes_per_cycle,0.959
lzc_lane,cell_area_um2,7039.25
lzc_lane,core_area_um2,24928.2
lzc_lane,die_area_um2,25616.1
lzc_lane,excepted_endpoints,0
lzc_lane,exceptions,2
lzc_lane,hold_slack_ns,0.009998
lzc_lane,period_ns,0.943
lzc_lane,power_mw,66.6229
lzc_lane,setup_slack_ns,0.024515
lzc_lane,synth_cells,30545
lzc_lane,timed_endpoints,62537
lzc_lane,wire_length_um,296402
lzc_lane_fast,bench_lane_bytes_per_cycle,0.871
lzc_lane_fast,cell_area_um2,7040.27
lzc_lane_fast,core_area_um2,24928.2
lzc_lane_fast,die_area_um2,25616.1
lzc_lane_fast,excepted_endpoints,0
lzc_lane_fast,exceptions,2
lzc_lane_fast,hold_slack_ns,0.009039
lzc_lane_fast,period_ns,0.87
lzc_lane_fast,power_mw,72.5472
lzc_lane_fast,setup_slack_ns,0.026148
lzc_lane_fast,synth_cells,29867
lzc_lane_fast,timed_endpoints,64347
lzc_lane_fast,wire_length_um,313807
lzc_top,bench_lane_bytes_per_cycle,0.871
lzc_top,cell_area_um2,6906.98
lzc_top,core_area_um2,272283
lzc_top,die_area_um2,274657
lzc_top,excepted_endpoints,1272
lzc_top,exceptions,18
lzc_top,hold_slack_ns,0.008264
lzc_top,max_delays_ns,0.943
lzc_top,period_ns,0.943
lzc_top,power_mw,494.017
lzc_top,setup_slack_ns,0.059399
lzc_top,synth_cells,30686
lzc_top,timed_endpoints,41384
lzc_top,wire_length_um,1.02367e+06
lzc_top8,bench_lane_bytes_per_cycle,0.961
lzc_top8,cell_area_um2,8081.27
lzc_top8,core_area_um2,272283
lzc_top8,die_area_um2,274657
lzc_top8,excepted_endpoints,1280
lzc_top8,exceptions,18
lzc_top8,hold_slack_ns,0.007696
lzc_top8,max_delays_ns,0.943
lzc_top8,period_ns,0.943
lzc_top8,power_mw,557.704
lzc_top8,setup_slack_ns,0.034642
lzc_top8,synth_cells,34791
lzc_top8,timed_endpoints,44836
lzc_top8,wire_length_um,1.20464e+06
lzc_top_eco,bench_lane_bytes_per_cycle,0.871
lzc_top_eco,cell_area_um2,6923.52
lzc_top_eco,core_area_um2,272283
lzc_top_eco,die_area_um2,274657
lzc_top_eco,excepted_endpoints,1272
lzc_top_eco,exceptions,18
lzc_top_eco,hold_slack_ns,0.008175
lzc_top_eco,max_delays_ns,0.943
lzc_top_eco,period_ns,0.943
lzc_top_eco,power_mw,494.049
lzc_top_eco,setup_slack_ns,0.040545
lzc_top_eco,synth_cells,30999
lzc_top_eco,timed_endpoints,41428
lzc_top_eco,wire_length_um,1.02783e+06
lzc_top_fast,bench_lane_bytes_per_cycle,0.871
lzc_top_fast,cell_area_um2,7357.78
lzc_top_fast,core_area_um2,272283
lzc_top_fast,die_area_um2,274657
lzc_top_fast,excepted_endpoints,1272
lzc_top_fast,exceptions,18
lzc_top_fast,hold_slack_ns,0.006933
lzc_top_fast,max_delays_ns,0.87
lzc_top_fast,period_ns,0.87
lzc_top_fast,power_mw,534.103
lzc_top_fast,setup_slack_ns,0.024831
lzc_top_fast,synth_cells,31357
lzc_top_fast,timed_endpoints,41428
lzc_top_fast,wire_length_um,1.02768e+06
