run,date,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,cells,notes
lane-01,2026-12-20,lzc_lane,detailed placement,57.9,0,-8.3,,,4849.4,28313,"first RTL (aaa1009), 8,468 flops; core 150.012 x 132.84 um; utilization 55.3%; slow corner, ideal clocks; hold before the clock tree"
lane-02,2026-12-20,lzc_lane,detailed placement,16.0,0,-7.9,,,4949.4,28583,"RTL aaa1009 with uncommitted edits, 8,588 flops; same core; utilization 55.8%"
lane-03,2026-12-20,lzc_lane,detailed placement,24.5,0,-7.8,,,6497.2,34669,"RTL b3ab95f, 11,785 flops; core 155.466 x 137.70 um; utilization 59.2%"
lane-04,2026-12-20,lzc_lane,detailed placement,42.2,0,-7.9,,,6517.8,34896,"RTL b3ab95f with uncommitted edits, 11,828 flops; core 165.834 x 147.15 um; utilization 52.0%"
lane-05,2026-12-20,lzc_lane,detailed placement,29.7,0,-8.7,,,6478.0,34811,"RTL db43860 with uncommitted edits, 11,836 flops; utilization 51.9%; floorplan check and flow check pass; early sign-off partial, 5 of 5 groups pass"
lane-06,2026-12-20,lzc_lane,detailed placement,19.0,0,-6.6,,,6739.5,36168,"RTL fdcc186, 12,386 flops; pins spread over the whole spine edge; utilization 52.9%"
top-01,2026-12-20,lzc_top,detailed placement and repair,40.8,0,,160622,,6188.2,45556,"RTL 0f4b708, flat netlist of 33,612 cells; regions of registers only (m_axis port registers east, AHB block, crossbar centre); -552.0 ps before the repair, -372.6 ps on the global route; lane views of the first placed lane; barred xp cells in the repair"
top-02,2026-12-20,lzc_top,detailed placement and repair,45.1,0,,40,,5867.3,42193,"as top-01 without regions; -132.9 ps before the repair, +35.3 ps on the global route; barred xp cells in the repair"
top-03,2026-12-20,lzc_top,detailed placement and repair,74.4,0,,3854,,6433.6,46859,"RTL 377eefa, block borders kept, 34,683 cells; whole-block regions (splitter west, stitcher east, AHB block centre); -119.3 ps on the global route into the stitcher's west group; barred xp cells in the repair"
top-04,2026-12-20,lzc_top,detailed placement and repair,54.4,0,,563,,6327.5,45510,"as top-03 with u_read.group_west and its gates out of the stitcher region; +17.8 ps on the global route; barred xp cells in the repair"
top-05,2026-12-20,lzc_top,detailed placement and repair,62.9,0,14.3,1929,,6437.5,45908,"RTL aba4fc9, 33,839 cells from synthesis; lane-06 abstract, die 711.990 x 378.810 um; both west groups out of the stitcher region, barred cells kept out of the repair; -187.7 ps before the repair, +63.5 ps on the global route; slow corner, ideal clocks; hold before the clock tree"
