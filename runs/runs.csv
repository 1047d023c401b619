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
lane-07,2026-12-20,lzc_lane,clock tree,4.2,0,12.1,,,7494.4,44152,"RTL fdcc186; memories on BUFx4 copies of their nearest leaf buffer, clocked 245-275 ps against a register mean of 224 ps (SS); hold margin 15 ps: hold repair stopped at its limit of 7,360 buffers; utilization 56.0%; estimated wires"
lane-08,2026-12-20,lzc_lane,clock tree (global route stopped),22.1,0,8.0,,,7256.3,41010,"memory clock buffers BUFx12f, memories 215-240 ps, spread over registers and memories 31.1 ps (SS); hold margin 8 ps, 4,183 hold buffers; utilization 55.1%; global route stopped on DRT-0073, no access to 1,532 memory pins"
lane-09,2026-12-20,lzc_lane,detailed route (stopped),12.9,0,8.1,0,707,7485.3,43487,"memories moved onto the M4/M5 track grid; figures at global route; 707 router violations at the fakeregfile pin edges"
lane-10,2026-12-20,lzc_lane,global route (stopped),,,,1,,,,"M4 blockage at the memory edges; one track of overflow on M6 beside the west window column"
lane-11,2026-12-20,lzc_lane,detailed route (stopped),14.7,0,8.0,0,1092,7480.2,43474,"M6 held back 15% at global route; figures at global route; 1,092 router violations, still at the fakeregfile pin edges"
lane-12,2026-12-20,lzc_lane,detailed route (stopped),,,,0,4,,,"lane's own fakeregfile abstract, M4 obstructed to its edges; 4 router violations at the joint of the stacked window macros"
lane-13,2026-12-20,lzc_lane,GDS and views,15.5,0,5.9,0,0,7379.3,42707,"window halves one halo apart; extracted, each corner with its own SPEF: setup SS +15.5 ps, hold SS +14.9 ps and FF +5.9 ps; skew over registers and memories 36.6 ps (SS), 24.3 ps (FF); insertion 198-235 ps (SS); port registers within 16.0 ps of the mean; 5,802 hold buffers; utilization 53.1% placed, 55.6% routed"
lane-14,2026-12-20,lzc_lane,GDS and views,27.7,0,1.4,0,0,7319.5,42289,"hash-table memories get six more M5 strap pairs each; scan_out ports buffered; extracted, each corner with its own SPEF: setup SS +27.7 ps, hold SS +5.1 ps and FF +1.4 ps; skew over registers and memories 46.4 ps (SS, tree builder 44.9 ps), 28.0 ps (FF); insertion 199-245 ps (SS); port registers within 15.1 ps of the mean; 5,460 hold buffers; utilization 53.1% placed, 55.3% routed"
lane-14s,2026-12-20,lzc_lane,sign-off of lane-14,34.0,0,1.8,0,0,7224.4,39026,"signoff --only logic,timing,layout,decks,gatesim --record: 22 checks pass (SIGNOFF PARTIAL); hold SS +6.9 ps, FF +1.8 ps; clock latency 217.5 ps, skew 41.2 ps, port skew 26.4 ps, clock slew 39.0 ps; IR 0.755%; power 66.8 mW; the whole run of lane-13 before it failed structure, electrical, gatesim, ir and record"
top-06,2026-12-20,lzc_top,detailed placement and repair,23.8,0,6.5,60,,,,"RTL 749749b, seven lanes, 30,693 cells from synthesis; splitter in the lower row's free place, stitcher region over the whole spine height, AHB region at the centre; no scan; +11.4 ps on the global route; placed-lane abstract"
top-07,2026-12-20,lzc_top,detailed placement and repair,-172.4,-572.7,14.1,1276,,6340.8,39841,"as top-06 with the top's flops swapped to scan flops and stitched; m_axis paths through buffers placed west of the stitcher region; -93.3 ps on the global route"
top-08,2026-12-20,lzc_top,detailed placement and repair,84.1,0,14.1,34,,6443.8,40697,"trial 5 of top-06.rst: stitcher region 12 um clear of both lane pin edges, AHB block in the free place with its pins over the channel between lanes 0 and 1; +61.3 ps on the global route; placed-lane abstract"
top-09,2026-12-20,lzc_top,global route,39.1,0,11.2,17,,7429.5,58952,"lane-13 views; clock tree balanced to the lanes by their insertion; both levels' registers spread 103.5 ps at SS; AHB pins stood over lane 0; stock global route reserve"
top-10,2026-12-20,lzc_top,GDS,24.9,0,9.8,0,0,7345.1,58193,"lane clock pins delayed by buffers; global route reserve 5% on M4 and M6, 15% on M2; 2 tracks over after the repairs' incremental route; extracted, each corner its own SPEF: hold SS +29.0 ps; top register spread 44.4 ps, both levels 90.1 ps (SS)"
top-11,2026-12-20,lzc_top,GDS,50.6,0,8.5,0,0,7360.4,58228,"lane-14 views and GDS; whole global route again after the repairs; extracted: hold SS +28.2 ps; both levels 84.6 ps (SS), 47.2 ps (FF); sign-off timing subset failed shift hold at scan_in[0] (-65.7 ps), 37 scan_en pin slews, two unbuffered chain ports, one unbounded crossing"
top-12,2026-12-20,lzc_top,GDS,8.9,0,10.1,0,0,7183.4,55622,"RTL 749749b, func SDC 3473581; chain 7 ports on ahb_clk, chain port hold repaired, chain port buffers, repair at 80% of slew limits; extracted: hold SS +23.5 ps; top register spread 36.7 ps, both levels 91.1 ps (SS), 67.4 ps (FF); placed WNS +26.8 ps"
top-13,2026-12-20,lzc_top,GDS,30.5,0,9.2,1,0,7197.3,54768,"as top-12 with the scan_en case analysis lifted for the placement's slew repair; 400 core clock buffers; extracted: hold SS +29.6 ps; top register spread 45.4 ps, both levels 69.1 ps (SS), 43.2 ps (FF); one track over at the last whole global route, detailed route clean; placed WNS +20.0 ps"
lane-14w,2026-12-20,lzc_lane,whole sign-off,34.0,0,1.8,0,0,7224.4,39026,"frozen RTL cf54f95; SIGNOFF PASS, 29 checks pass (runs/lane_signoff_pass.txt); the run before failed only its record check, for the bench figure missing from runs/signoff.csv"
top-13s,2026-12-20,lzc_top,sign-off in parts,44.1,0,9.5,1,,6983.7,,"every check passes in partial runs except ir (4.11% VDD, a tool: row with the lane-pin check standing in at 1.05%) and drc (whole run not finished); structure and crossings pass once the constant and unread AHB ports and the crossings are listed (runs/top_signoff_fix.txt); the tool: reading of ir and the lane-pin figure were later found wrong (runs/top-14.rst)"
lane-14e,2026-12-20,lzc_lane,whole sign-off,34.0,0,1.8,0,0,7224.4,39026,"lane-14 with the supply-via ECO stage (165 VIA45 removed at the west memories' pin edges, runs/lane-14e.rst); views unchanged byte for byte; SIGNOFF PASS on commit aebd43f and the bench of 5b1c750 (runs/lane_signoff_pass.txt); DRC with --seed 2 and --seed 3, 51 windows each, passes"
top-14,2026-12-20,lzc_top,GDS,38.1,0,9.5,0,0,7158.4,54593,"top-13's netlist (byte for byte) with M2 reserve 10% at global route: no overflow (top-13: one track over at the crossbar); extracted hold SS +24.0 ps; both levels 87.1 ps (SS) by the flow's report"
top-15,2026-12-20,lzc_top,global route,,,,1,,,,"new supply grid (M8 and M9 straps, bumps to 12 um from the edge, M7 pair every 2.7 um over the whole die): one track over on M7 at lane 5's pin edge; stopped at global route"
top-16,2026-12-20,lzc_top,GDS,38.1,0,10.5,0,0,7329.2,56410,"as top-15 with the dense M7 over the lanes only (runs/top-14.rst); extracted hold SS +25.5 ps; both levels 100.4 ps (SS) by the flow's report, 94.3 ps by the own flat skew check; sign-off ir 1.36% VDD, 1.41% VSS; sign-off drc on 548 windows: no marker outside the rules that stock blocks break; electrical and shift-mode hold fail (see top-17)"
top-17,2026-12-20,lzc_top,GDS,38.4,0,10.7,0,0,7340.7,56588,"as top-16 with the scan enable tree repaired again on the global route (case analysis lifted) and 12 delay buffers on the chain ports under 40 ps of hold (scan_in 0, 4, 6, 7); top-16's sign-off found 44 scan enable pins over 320 ps of slew and scan_in[7] 0.6 to 6.9 ps short of hold in shift mode, and its DRC (548 windows) clean; both levels 97.6 ps (SS) by the flow's report"
top-18,2026-12-21,lzc_top,GDS,32.1,0,10.7,0,0,7341.0,56610,"as top-17 with a repair on extracted parasitics after detailed routing (13 pins at or over limits before it, 1 after, by the router's extraction); both levels 97.6 ps (SS) by the flow's report, 88.4 ps by the own flat skew check"
top-18w,2026-12-21,lzc_top,whole sign-off,31.9,0,10.6,0,0,7127.4,49285,"SIGNOFF PASS, 30 checks passed, record written (--record) (runs/top_signoff_pass.txt); ir 1.36% VDD, 1.41% VSS; DRC 548 of 2,736 windows; 491.2 mW; own checks all pass (runs/own_checks_final.txt)"
top-18r,2026-12-21,lzc_top,whole sign-off,31.9,0,10.6,0,0,7127.4,49285,"second whole run on top-18 after the figures were committed: SIGNOFF PASS, 31 checks passed, record 16 of 16 (runs/top_signoff_pass.txt)"
lane-15,2026-12-21,lzc_lane,GDS,14.4,0,6.3,0,0,7381.0,42617,"outline redrawn at 52%: core 167.562 x 148.77 um, die 25,616 um2, 51.99% placed by the floorplan check (lane-14: 53.13%, fails the new 0.5-point tolerance); M3 reserve 20% (at 25%, one track over at global route); hold census: 5,868 hold buffers, 4,509 on scan inputs (runs/lane-16.rst)"
lane-16,2026-12-21,lzc_lane,GDS,39.1,0,12.3,0,0,7136.4,39189,"lane-15 with chains ordered by clock gate, hold margin 14 ps and M3 reserve 15% (at 20%, one track over beside an M5 strap): 188 scan links across clock gates (lane-15: 7,809), 2,364 hold buffers (runs/lane-16.rst)"
lane-16s,2026-12-21,lzc_lane,whole sign-off,45.5,0,11.8,0,0,7040.3,35895,"29 checks passed, record failed on the four figures that the new outline changes (cell area, core and die area, wire length; recorded on lane-14e); goals pass (die 25,616 um2); ir 0.773%, 67.3 mW; DRC 51 windows"
top-19,2026-12-21,lzc_top,GDS,16.4,0,10.1,0,0,7292.7,56560,"lane-15's views: die 718.902 x 382.05 um (274,657 um2); lane pins 221.4 to 240.0 ps at SS after extraction; spread of every register's arrival across both levels 72.7 ps (SS) by the flow's report"
top-20,2026-12-21,lzc_top,GDS,63.4,0,8.8,0,0,,54243,lane-16's views (chains ordered by clock gate); lane pins 218.0 to 232.8 ps at SS; spread across both levels 61.2 ps (SS) by the flow's report
top-21,2026-12-21,lzc_top,GDS,63.4,0,8.8,0,0,,54245,"top-20 with the lane clock balance on extracted wires (flow/top/lane_clock_trim.tcl): one BUFx12f_SL in front of lanes 1 and 6, pins 9.1 ps apart at SS (14.9 before); spread across both levels 55.4 ps (SS); own skew check 45.0, 34.3, 34.1 ps at SS, FF, TT; own flat timing setup +45.4 ps, hold +8.3 ps (FF) (runs/top-21.rst); a clean clone builds the same DEF byte for byte"
lane-16r,2026-12-21,lzc_lane,whole sign-off,45.5,0,11.8,0,0,7040.3,35895,"--record at commit b08e163: SIGNOFF PASS, 29 checks (runs/lane_signoff_pass.txt); DRC 55 of 272 windows; further draws --seed 1 to --seed 4 (55 windows each) pass; a clean clone builds the same DEF, netlist and SPEF byte for byte"
top-21r,2026-12-21,lzc_top,whole sign-off,59.4,0,8.3,0,0,6907.0,46887,"--record at commit 8f8d04c (design of b08e163): SIGNOFF PASS, 30 checks (runs/top_signoff_pass.txt); ir 1.33% VDD, 1.12% VSS; 494.0 mW; DRC 562 of 2,808 windows; a first attempt was killed by the out-of-memory killer with four DRC draws beside it; --seed 1 to --seed 4 pass (562 windows each, run after the release, row top-21d)"
release,2026-12-21,both,"whole sign-off, release bars",59.4,0,8.3,0,0,,,"make -j 2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14 in a clean clone of 3e83cc2 (release 1.0), empty build folder and HOME: lane SIGNOFF PASS (29), top SIGNOFF PASS (30, record 16 of 16), own checks and four-state check pass, 5,474 s (runs/release_signoff.txt); same DEF, netlists and SPEF as lane-16 and top-21"
top-21d,2026-12-21,lzc_top,DRC draws,,,,,0,,,"--only drc --seed 1 to --seed 4 on top-21's GDS, 7 cores each, two side by side: all four pass, 562 of 2,808 windows each (5,790 s, 5,848 s, 4,922 s, 4,912 s); --seed 1 and 2 after the release run, --seed 3 and 4 later the same day (runs/top-21.rst)"
eco-1,2026-12-21,lzc_top,ECO to GDS,-320.2,-2345,8.2,0,0,,,"release 1.1 first patch on top-21's routed database: 9 registers added, 6 changed, 45 cone gates (37 existing nets reused), 54 cells added, 6 removed, 0 moved, 130 nets rerouted; the lane number crossed 435 um on one INVx1: 59 pins over the slew limit, 7 over capacitance (runs/eco-5.rst)"
eco-2,2026-12-21,lzc_top,ECO to GDS,-13.1,-34.6,8.2,0,0,,,"taps at the nearest buffer of 30 inputs and repeaters every 100 um (22): 76 cells added; electrical passes"
eco-3,2026-12-21,lzc_top,ECO to GDS,-20.5,-56.2,8.2,0,0,,,"repeater chains start beside the driving gate, one every 80 um (38): 92 cells added"
eco-4,2026-12-21,lzc_top,whole sign-off,58.0,0,8.2,0,0,6918.5,,"new cells on paths under 10 ps given SLVT twins on extracted wires (17): 92 added, 6 removed, 0 moved, 185 nets rerouted; whole --record run with release 1.0's bench: every layout, timing and deck check passes (DRC 562 of 2,808 windows, LVS, frozen, equiv, rtl), the bench-based ones fail on the old LANE_CYCLES checks; --only drc --seed 1 passes"
eco-5,2026-12-21,lzc_top,ECO to GDS,40.5,0,8.2,0,0,6923.5,,"patch with the late-lane count completed (the patched bench's lane_deadline failed on eco-4's RTL): 11 registers added, 19 changed, 86 cone gates, 144 cells added (47 repeaters), 14 removed, 0 moved or resized, 301 nets rerouted, 18 SLVT twins; bench 16 of 16, slack, electrical, equiv, structure, frozen pass; slack, size and placement renewed with --record"
release11,2026-12-21,both,"whole sign-off, release bars",40.5,0,8.2,0,0,6923.5,,"make -j 2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14 in a clean clone of ab5ad7d (release 1.1) beside the lock, empty build folder and HOME, 1 h 15 min: lane SIGNOFF PASS (30, lock compared); ECO'd top 31 checks pass (DRC 562 of 2,808 windows, LVS, frozen, equiv, rtl, mutants, IR 1.33%/1.12%, 494.05 mW) and SIGNOFF FAIL on the record check alone (bench_lane_bytes_per_cycle and power_mw not yet recorded); own checks on the ECO'd top pass (flat setup +38.3, hold +8.2 ps; skew 45.1, 34.3, 34.1 ps), four-state checks pass; the ECO'd DEF and netlist equal eco-5's byte for byte (runs/release11_signoff.txt)"
release11b,2026-12-21,lzc_top,"whole sign-off, release bars",40.5,0,8.2,0,0,6923.5,,"the ECO'd top again in the release clone after bench throughput and power were recorded (d9c437a, records only): SIGNOFF PASS, 32 checks, record 16 of 16, lock compared, DRC default draw 562 of 2,808 windows, 3,079 s (runs/release11_signoff.txt)"
eco-5d,2026-12-21,lzc_top,DRC draws,,,,,0,,,"--only drc --seed 1 to --seed 4 on the ECO'd top's GDS of the release clone (d9c437a, DEF equal to eco-5's), 7 cores each, two side by side: all four pass, 562 of 2,808 windows each (3,053 s, 3,084 s, 3,020 s, 3,025 s; runs/eco_drc_draws.txt)"
eco-5r,2026-12-21,lzc_top,whole sign-off,40.5,0,8.2,0,0,6923.5,,"whole --record run on eco-5 at commit 03acb11, with the patched bench (lane_second added) and the seven faults of the lane number logic: SIGNOFF PASS, 31 checks, faults 9 of 9, mutants 26 of 30 and 19 of 20, DRC 562 of 2,808 windows, 2,314 s on 14 cores; figures equal to the release run's, timed endpoints and wire length recorded anew in place of eco-4's (runs/eco_signoff_record.txt)"
grade-census,2026-12-22,both,timing at 0.870 ns,-36.1,-379.5,8.7,,,,,"the routed lane-16 and eco-5 timed at the 1.15 GHz grade's period with its constraints, on the flow's extraction: lane WNS -33.9 ps (182 failing endpoints: high fan-out 155, logic depth 17, clock 10), top -36.1 ps (42: port 18, logic depth 13, high fan-out 7, clock 3, lane pin 1); s_axis_tvalid -11.5 ps (runs/grade-census.rst)"
lane-f1,2026-12-22,lzc_lane_fast,GDS,26.1,0,10.6,0,0,7136.3,39487,"1.15 GHz grade: the lane's scripts unchanged, synthesis and repair at 0.870 ns; global route +21.0 ps; register clock spread 45.8 ps at SS (lane-16: 27.2 ps); abstract equal to the 1.06 GHz lane's (runs/grade-fast.rst)"
top-f1,2026-12-22,lzc_top_fast,GDS,34.1,0,10.3,0,,,55968,"release 1.1's function at 0.870 ns with the top's scripts unchanged and lane-f1's views; s_axis_tvalid +43.2 ps; 292 of 463 signal pins moved by up to 22.8 um from release 1.1's places, so the top's LEF differed (make handoff-fast failed its LEF comparison)"
top-f2,2026-12-22,lzc_top_fast,GDS,0.3,0,9.9,0,0,7489.8,58084,"top-f1 with every pin placed from release 1.0's placement (flow/top/pin_places.tcl): pins equal to top-21's; after the tree +2.1 ps, global route -40.8 ps (stitcher read multiplexer, lane ports)"
top-f3,2026-12-22,lzc_top_fast,GDS,32.2,0,7.3,0,0,7572.3,57784,"top-f2 with every repair aiming 20 ps past the period (SETUP_SLACK_MARGIN): after the tree -27.3 ps, global route -38.4 ps, final +32.2 ps with s_axis_tvalid the worst path; both levels' register spread 63.7 ps at SS by the flow's report"
lane-f1w,2026-12-22,lzc_lane_fast,whole sign-off,26.1,0,9.0,0,0,7040.3,36193,"SIGNOFF PASS, 29 checks, figures recorded (--record); IR 0.855% of 0.95%; 72.5 mW; DRC default draw; a second whole run on the same DEF gave the same verdict and figures (runs/grade-fast.rst)"
top-f3w,2026-12-22,lzc_top_fast,whole sign-off,24.8,0,6.9,0,0,7357.8,50426,"27 checks pass (timing, DRC 562 of 2,808 windows, LVS, equiv, bench, mutants, faults 9 of 9); power, ir and levels failed with an error because the lane's second whole run, started beside it, had emptied the lane's folder that they read; worst setup s_axis_tvalid to the splitter (runs/grade-fast.rst)"
top-f3p,2026-12-22,lzc_top_fast,"sign-off in part (power, ir, levels)",,,,,,,,"--only power,ir,levels --record after the lane's run had ended: all pass; engine 534.1 mW on the workload at TT, IR 1.44% VDD and 1.21% VSS of 1.55%, power recorded"
lane-f1d,2026-12-22,lzc_lane_fast,DRC draws,,,,,0,,,"--only drc --seed 1 and --seed 2 on lane-f1's GDS, 2 cores each: both pass, 55 of 272 windows each (963 s, 957 s)"
top-f3d,2026-12-22,lzc_top_fast,DRC draws,,,,,0,,,"--only drc --seed 1 and --seed 2 on top-f3's GDS, 7 cores each: both pass, 562 of 2,808 windows each (3,240 s and 3,987 s, the second beside the first release run)"
release12a,2026-12-22,both,"release run, stopped",,,,,,,,"make -j 2 signoff then make -j 2 signoff-1.1 with the release bars in a clean clone of 1556b9a beside the lock, empty build folder and HOME: the grade's lane SIGNOFF PASS, 30 checks, twice, since make signoff ran the lane's run a second time; the top's run was killed by the out-of-memory killer in its equiv check, beside a CI run and a DRC draw; stopped, the target fixed (signoff-grade)"
release12b,2026-12-22,both,"whole sign-off, release bars",24.8,0,6.9,0,0,,,"release 1.2 at f47f15f in a clean clone beside the lock, empty build folder and HOME: make -j 2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7, exit 0 after 103 minutes, lane_fast SIGNOFF PASS (30), top_fast SIGNOFF PASS (31, record 16 of 16), own checks and four-state check pass; make -j 2 signoff-1.1 in the same clone, exit 0 after 97 minutes, lane SIGNOFF PASS (30), ECO'd top SIGNOFF PASS (32), own checks and both four-state checks pass (a first start beside make signoff was ended by the out-of-memory killer); DEF, netlists and SPEF of both grades equal to lane-f1, top-f3, lane-16, top-21 and eco-5 byte for byte (runs/release12_signoff.txt)"
ci-f47f15f,2026-12-22,both,CI,,,,,,,,".ci/run in a fresh clone of f47f15f with an empty HOME: every part passes, 1,117 s, lane-place-fast 197 s and early-lane-fast 114 s (runs/ci.rst)"
lanes8-1,2026-12-21,lzc_top8,routed (first trial),23.2,0,8.4,0,,,57347,"eight-lane derivative's first global route: no overflow, M4 29.9% and M6 29.6% used, tightest gcell 118% (run record lanes8); its whole run stopped at the placement check with a range error (rows not contiguous)"
lanes8-2,2026-12-21,lzc_top8,routed,0.4,0,,0,,,64650,"rows kept in the channels; the placer filled them (run record lanes8)"
lanes8-3,2026-12-21,lzc_top8,routed,-3.0,,8.8,0,,,66865,"soft blockages over the channels' rows; lane 0 ob_rd_data to the stitcher's west read group (run record lanes8)"
lanes8-4,2026-12-21,lzc_top8,routed,69.9,0,9.2,0,,,63314,"repairs aim 20 ps past the period; top hold models 6.4 ps optimistic on ahb_hready (run record lanes8)"
lanes8-5,2026-12-22,lzc_top8,routed,21.6,0,9.0,0,,8150.1,65504,"port buffers beside their pins (run record lanes8)"
lanes8-5w,2026-12-22,lzc_top8,whole sign-off with record,25.7,0,8.6,0,0,7826.5,,"SIGNOFF FAIL on mutants alone (25 of 30, bar 85%), 29 checks pass; IR 1.33% VDD, power 564.19 mW (runs/lanes8_signoff.txt)"
mut-p8,2026-12-22,lzc_top8,mutants,,,,,,,,"--only mutants on lanes8-5's sources with patience 8 (not committed): the same five survivors, 25 of 30 and 19 of 20 (run record lanes8)"
mut-xb,2026-12-22,lzc_top8,"design, bench, coverage, mutants, faults",,,,,,,,"short-reset bench as an extra bench and its fault: mutants 26 of 30 and 19 of 20, faults 10 of 10; the one failing item was the pending row, removed in f59e5f6"
lanes8-5d,2026-12-22,lzc_top8,DRC draws,,,,,0,,,"--only drc --seed 1 and --seed 2 on lanes8-5's GDS: both pass, 562 of 2,808 windows each (4,262 s and 4,955 s; runs/lanes8_drc_draws.txt)"
release13,2026-12-22,both,"whole sign-off, release bars",25.7,0,8.6,0,0,7826.5,,"release 1.3 at f59e5f6 in a clean clone beside the lock, empty build folder and HOME: lane SIGNOFF PASS (30), lzc_top8 SIGNOFF FAIL on mutants alone (the locked bench's 25 of 30 binds at a release), 30 checks pass; own checks, four-state check, figures pass; release-rebuilds 17 of 17 equal; handoff-lanes8 passes (runs/release13_signoff.txt)"
lanes8-6a,2026-12-22,lzc_top8,whole sign-off with record,25.7,0,8.6,0,0,7826.5,,"--record with the short-reset bench, reading a copy of the release clone's lane run: levels FAIL (that run judged another build's lane GDS), power 25.9 mW without the lanes; figures not kept"
lanes8-6r,2026-12-22,lzc_top8,whole sign-off with record,25.7,0,8.6,0,0,7826.5,,"--record at 705c29f (sources of f59e5f6) after a whole lane run: SIGNOFF PASS, 30 checks, mutants 26 of 30 and 19 of 20 with the short-reset bench; figures equal runs/signoff.csv's (runs/lanes8_signoff_record.txt)"
lane-17,2026-12-23,lzc_lane,GDS and views,13.9,0,9.8,0,0,7135.3,39784,"repaired RTL at 6899a53: synthesis 30,545 cells, 12,000 registers; placed 51.84%; make lane-gds lane-views in the outline of lane-16"
lane-17w,2026-12-23,lzc_lane,whole sign-off,24.5,0,10.0,0,0,7039.3,,"SIGNOFF FAIL on mutants (24 of 30, bar 26) and record (figures moved); 28 checks passed; IR 0.785%, 66.6 mW"
lane-17r,2026-12-23,lzc_lane,whole sign-off with record,24.5,0,10.0,0,0,7039.3,,"--record at 89c4a24 with the throughput bench as extra bench: SIGNOFF PASS, 29 checks, mutants 27 of 30 and 18 of 20 (24 of 30 by the locked bench alone); runs/release14_lane_signoff.txt"
lanes8-7,2026-12-23,lzc_top8,GDS,34.7,0,11.1,0,0,8265.9,66089,"repaired RTL at 6899a53 in release 1.3's floorplan and settings; global route without overflow; wire length 1,196,339 um"
lanes8-7p,2026-12-23,lzc_top8,"sign-off, physical checks",42.4,0,10.8,0,,7942.3,,"--only all but function, DRC and project checks: 22 pass; IR 1.32% VDD, 1.11% VSS; 557.7 mW; own checks on its export pass (flat +21.3/+10.0 ps, skew 45.8 ps SS)"
lanes8-7w,2026-12-23,lzc_top8,whole sign-off with record,42.4,0,10.8,0,0,7942.3,,"at 9670fad after lane-17r: 29 checks pass, drc and levels included; mutants ERROR, its workload run without a mutant failed (block 1 of text0 all zeros), cause not found; figures not kept"
lanes8-7r,2026-12-23,lzc_top8,whole sign-off with record,42.4,0,10.8,0,0,7942.3,,"--record at 5af13fe after lane-17r: SIGNOFF PASS, 30 checks; mutants 26 of 30 and 19 of 20 with the extra benches (25 and 19 by the locked bench alone), faults 13 of 13; IR 1.32% VDD, 1.11% VSS; 557.69 mW; runs/release14_top_signoff.txt"
lanes8-8,2026-12-23,lzc_top8,GDS,43.0,0,8.2,0,0,8404.8,69199,"stitcher hold repaired (0c7a389), make GRADE=lanes8 top-final at dda1114 in release 1.4's floorplan and settings, the lane rebuilt with lane-17's flow figures; placed 78.4%; global route without overflow, setup +15.7 ps"
lane-17s,2026-12-23,lzc_lane,whole sign-off with record,24.5,0,10.0,0,0,7039.3,,"--record at dda1114 on the rebuilt lane-17: SIGNOFF PASS, 29 checks, figures equal to lane-17r's; runs/release15_lane_signoff.txt"
lanes8-8w,2026-12-23,lzc_top8,whole sign-off with record,34.6,0,7.7,0,0,8081.3,,"--record at 3805579 after lane-17s: 29 checks pass, faults 14 of 14; mutants ERROR, the sign-off command's read of the RTL ended with a segmentation fault (the same script crashed in 1 of 16 repeats by hand); figures not kept"
lanes8-8r,2026-12-23,lzc_top8,whole sign-off with record,34.6,0,7.7,0,0,8081.3,,"--record at 3805579 after lane-17s: SIGNOFF PASS, 30 checks; mutants 26 of 30 and 19 of 20 with the extra benches (25 and 19 by the locked bench alone), faults 14 of 14; IR 1.32% VDD, 1.11% VSS; 557.7 mW; own checks pass (flat +17.7/+7.7 ps, skew 68.6 ps SS); runs/release15_top_signoff.txt"
ci-bdc221f,2026-12-23,both,CI,,,,,,,,".ci/run in a fresh clone of bdc221f with an empty HOME: every part passes, 1,649 s, function-top8 890 s, top-benches 678 s (runs/ci.rst)"
ci-61275d3,2026-12-23,both,CI,,,,,,,,".ci/run in a fresh clone of 61275d3 with an empty HOME: every part passes, 3,074 s, function-top8 1,605 s; repeats of the sign-off read beside its last 24 minutes (runs/ci.rst)"
ci-280d990,2026-12-23,both,CI,,,,,,,,".ci/run in a fresh clone of 280d990, sign-off's synthesis pool pinned to one thread: every part passes, 3,399 s, function-top8 1,810 s, beside six hung threaded reads (runs/ci.rst)"
ci-e46c4f1,2026-12-23,both,CI,,,,,,,,".ci/run in a fresh clone of e46c4f1, otherwise idle: function-top8 fails after 1,425 s, mutants over all modules 25 of 30 with survivor 0 not set aside; 19 parts pass, 2,895 s (runs/ci.rst)"
mutA,2026-12-23,lzc_top8,mutants only,,,,,,,,"--only mutants -j 7 at e46c4f1 beside mutB, pinned pool: PASS, 26 of 30 and 19 of 20, survivor 0 set aside (runs/ci.rst)"
mutB,2026-12-23,lzc_top8,mutants only,,,,,,,,"--only mutants -j 7 at e46c4f1 beside mutA, pinned pool: FAIL, 25 of 30 and 19 of 20, survivor 0 survived (runs/ci.rst)"
mutC,2026-12-23,lzc_top8,mutants only,,,,,,,,"--only mutants -j 7 at e46c4f1 with patience 8, beside mutD, pinned pool: PASS, 26 of 30 and 19 of 20 (runs/ci.rst)"
mutD,2026-12-23,lzc_top8,mutants only,,,,,,,,"--only mutants -j 7 at e46c4f1 with patience 8, beside mutC, pinned pool: PASS, 26 of 30 and 19 of 20 (runs/ci.rst)"
ci-914867a,2026-12-24,both,CI,,,,,,,,".ci/run in a fresh clone of 914867a with an empty HOME, otherwise idle: every part passes, 2,851 s, function-top8 1,414 s with mutants 26 of 30 and 19 of 20 and a note that nothing fails under the pending row (runs/ci.rst)"
