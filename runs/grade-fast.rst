lane-f1 and top-f1 to top-f3: the 1.15 GHz grade
=================================================

The 1.15 GHz grade runs ``core_clk`` at 0.870 ns at SS, 0.63 V, 100 C, with
the function and bench of release 1.1, inside release 1.1's outlines, lane
places and top pins (Launet-LZC plan, section "The 1.15 GHz grade"). It is
built with ``make GRADE=fast`` under build/fast and signed off as the levels
``lzc_lane_fast`` and ``lzc_top_fast``. Before any script changed, the routed
databases of release 1.1 were timed at 870 ps (run record grade-census): the
lane missed by 33.9 ps and the top by 36.1 ps.

The lane
--------

Run lane-f1 is the lane built by the lane's scripts unchanged. Synthesis reads
the grade's constraints, so it maps for 870 ps, and the repairs after the tree
and on the global route work to the new period. Every class of the census was
met: global route ended at +21.0 ps and the final database at +26.1 ps at SS,
by the flow's extraction. The lane's abstract equals the 1.06 GHz lane's, so
its pins did not move. The register clock arrivals spread 45.8 ps at SS
(27.2 ps on lane-16), more than the lane's 40 ps share of the skew budget,
and the skew across both levels is measured below.

The lane's first whole run (lane-f1w, 18 minutes on 8 cores) gave SIGNOFF
PASS with 29 checks and recorded its figures. A second whole run on the same
DEF gave the same verdict and figures. Its GDS was written again in between,
which changes its bytes but not its content, and the top's levels check reads
the lane's run on the GDS that the top merges.

The top
-------

Run top-f1 built release 1.1's function with the top's scripts unchanged and
lane-f1's views. It met every class of the census, with ``s_axis_tvalid`` at
+43.2 ps (−11.5 ps on eco-5), and ended at +34.1 ps by the flow's report.
Its hand-off LEF, however, differed from release 1.1's: the placer had put 292
of the 463 signal pins up to 22.8 µm from their places, each within its edge
span, because ``flow/top/pins.tcl`` gives the pin groups a span and lets the
placer order them. The grade must keep the pins, so top-f1 was set aside.

Run top-f2 places every pin from a copy of release 1.0's pin placement, which
release 1.1 kept (``flow/top/pin_places.tcl``, written by ``make
top-pin-places`` from the 1.06 GHz top and committed, and read as the grade's
footprint so that the placer's own pin placement is left out). Its pins equal
top-21's but for their FIXED status. With the pins held, the flow ended at
+0.3 ps, and its global route at −40.8 ps against +2.1 ps after the tree.

::

  -40.8 u_stitcher.u_read.select[3][0] -> u_stitcher.u_read.group_west[47]
        launch clock 526.8 ps, capture 471.9 ps; the select reaches its 43
        loads through six repair buffers, and two hold buffers end the path

The repairs stop at the slack of their own wire estimate, and the routed wires
cost up to 43 ps on the stitcher's read multiplexer and the lane ports, which
a pinned top with the grade's netlist cannot absorb. Run top-f3 lets every
repair, at placement, after the tree and on the global route, aim 20 ps past
the period (``SETUP_SLACK_MARGIN = 20`` in ``flow/top/grade_fast.mk``). Its
global route was still at −38.4 ps, on the packer's byte count into the
output counters, and the repair on the routed wires closed it: the final
database is at +32.2 ps, the worst path being ``s_axis_tvalid`` to the
splitter, as the census foresaw.

.. list-table:: The grade's top runs, by the flow's report
   :header-rows: 1

   * - Run
     - After the tree
     - Global route
     - Final setup, SS
     - Final hold, FF
     - Cells
   * - top-f1 (pins free)
     - +0.6 ps
     - +17.1 ps
     - +34.1 ps
     - +10.3 ps
     - 55,968
   * - top-f2 (pins held)
     - +2.1 ps
     - −40.8 ps
     - +0.3 ps
     - +9.9 ps
     - 58,084
   * - top-f3 (pins held, 20 ps aim)
     - −27.3 ps
     - −38.4 ps
     - +32.2 ps
     - +7.3 ps
     - 57,784

The whole run of top-f3 (top-f3w, 63 minutes on 8 cores) passed 27 checks,
timing, DRC on its default draw, LVS, equivalence, bench, mutants and faults
among them. It failed power, ir and levels with an error, because a second
whole run of the lane had been started beside it and had emptied the lane's
folder, whose report those three checks read. They were run again on their
own once the lane's run had ended (top-f3p, ``--only power,ir,levels
--record``), and passed: the engine draws 534.1 mW on the workload at TT, the static drop is 1.44% on VDD and 1.21% on VSS against 1.55%, and the levels check found lane-f1w's run on the same GDS and RTL. The release run of commit f47f15f then
passed both levels whole with the release bars (lane 30 checks, top 31,
record 16 of 16), on DEF, netlists and SPEF equal byte for byte to lane-f1's
and top-f3's (runs/releases.rst).

Sign-off and own checks
-----------------------

.. list-table:: Worst paths at sign-off
   :header-rows: 1

   * - Level
     - Setup, SS
     - Hold, FF
   * - lzc_lane_fast (lane-f1w)
     - +26.1 ps, ``scan_in[1]`` to the first flop of its chain against the
       top's 566 ps; +33.4 ps inside the lane, ``u_extender.head_position[2]``
       to ``match_cover[8]``
     - +9.0 ps, ``u_encoder.write_data[63]`` into an output memory's write
       data, both modes
   * - lzc_top_fast (top-f3w)
     - +24.8 ps, ``s_axis_tvalid`` to ``u_splitter.beat_count[7]``
     - +6.9 ps, the scan link ``u_stitcher.u_packer.held[30]`` to
       ``held[246]``, both modes

The own checks ran on the sign-off exports of lane-f1w and top-f3w (``make
GRADE=fast own-checks``): SLVT 4.6% of the lane's cells, 11.5% of the top's
and 5.8% of the engine's (limit 35%); channels 9.99 to 10.04 µm; flat timing
across both levels +31.2 ps setup at SS and +6.9 ps hold at FF in both modes,
shift mode +507.0 ps; skew over every flop and SRAM clock pin of both levels
61.8 ps at SS, 53.5 ps at FF and 53.6 ps at TT (limit 100 ps); every one of
the 36 chains shifts a 64-bit pattern. The four-state check of release 1.1's
function passes on the grade's patched copy (``make GRADE=fast xcheck-eco``).
The grade's netlists hold no withdrawn macro (``scripts/check_withdrawn.sh``
on both synthesized and both final netlists).

Before and after
----------------

1.06 GHz figures are release 1.1's (lane-16, eco-5, their whole runs lane-16r
and eco-5r and the release 1.1 run); 1.15 GHz figures are lane-f1w, top-f3w
and top-f3p with the own checks above. Cells at synthesis and utilization
are sign-off's; the placed census is the own check's, fill, decap and macros
apart. Power is on the workload at TT.

.. list-table:: The lane
   :header-rows: 1

   * - Figure
     - 0.943 ns
     - 0.870 ns
   * - Setup WNS / TNS at SS, func
     - +45.5 ps / 0
     - +26.1 ps / 0
   * - Setup WNS at SS, shift
     - +4,733.4 ps
     - +4,722.1 ps
   * - Hold at FF, func and shift
     - +11.8 ps
     - +9.0 ps
   * - SLVT share of cells
     - 4.0%
     - 4.6%
   * - Cells at synthesis
     - 29,812
     - 29,867
   * - Placed: logic, repair buffers, hold buffers, clock cells, taps
     - 29,876, 2,975, 2,364, 680, 3,294 (39,189)
     - 29,999, 3,130, 2,189, 875, 3,294 (39,487)
   * - Utilization
     - 53.4%
     - 53.4%
   * - Power
     - 67.3 mW
     - 72.5 mW
   * - Static IR drop (limit)
     - 0.773% (0.8%)
     - 0.855% (0.95%)
   * - Wire length
     - 306,201 µm
     - 313,807 µm
   * - DRC, default draw and seeds
     - pass, and seeds 1 to 4 (55 of 272 windows each)
     - pass, and seeds 1 and 2 (55 of 272 windows each)

.. list-table:: The top
   :header-rows: 1

   * - Figure
     - 0.943 ns (release 1.1)
     - 0.870 ns
   * - Setup WNS / TNS at SS, func
     - +40.5 ps / 0
     - +24.8 ps / 0
   * - Setup WNS at SS, shift
     - +571.4 ps
     - +507.1 ps
   * - Hold at FF, func and shift
     - +8.2 ps
     - +6.9 ps
   * - SLVT share of cells, top and engine
     - 6.6%, 4.4%
     - 11.5%, 5.8%
   * - Cells at synthesis
     - 30,999
     - 31,357
   * - Placed: logic, repair buffers, hold buffers, clock cells, taps
     - 31,018, 12,649, 3,040, 266, 7,358 (54,331)
     - 31,613, 13,466, 5,092, 255, 7,358 (57,784)
   * - Utilization
     - 68.5%
     - 68.6%
   * - Power, engine
     - 494.05 mW
     - 534.1 mW
   * - Static IR drop, VDD and VSS (limit)
     - 1.33%, 1.12% (1.7%)
     - 1.44%, 1.21% (1.55%)
   * - Wire length
     - 1,027,825 µm
     - 1,027,679 µm
   * - DRC, default draw and seeds
     - pass, and seeds 1 to 4 (562 of 2,808 windows each)
     - pass, and seeds 1 and 2 (562 of 2,808 windows each)
   * - Flat timing, setup SS and hold FF
     - +38.3 ps, +8.2 ps
     - +31.2 ps, +6.9 ps
   * - Skew across both levels, SS, FF, TT
     - 45.1, 34.3, 34.1 ps
     - 61.8, 53.5, 53.6 ps

The grade costs the top 2,052 hold buffers more than release 1.1, since the
repairs aim 20 ps past the period and take faster cells on paths that are
also short, and hold at FF is 1.3 ps thinner. The skew across both levels
grows by 17 to 19 ps with the lane's wider spread and stays within 62% of its
limit. Worst-path excerpts of both levels are in runs/paths_lane_fast.txt and
runs/paths_top_fast.txt.

Not run or open
---------------

- The window round-trip figures (``make figures``) were not run on the
  grade's netlists. Its cycle counts are release 1.1's, and sign-off's
  gate-level simulation ran the bench on both of the grade's final netlists.
- DRC is sampled as in the 1.06 GHz grade: the default draw and two seeds at
  each level, a fifth of the windows each, which may overlap.
- The lane's register clock spread at SS (45.8 ps by the flow's report) is
  over its 40 ps share; the limit across both levels holds with 38 ps to
  spare.
