Run record release14: the new layout of the repaired RTL
=========================================================

Release 1.4 is the eight-lane engine built from the repaired RTL (run record
rtl-repairs) at 1.06 GHz: a new run of both levels in the outlines of release
1.3, with the same floorplans, pins, grids and stage settings. The lane is
rebuilt because its extender and port arbiter changed, and the top because
its splitter, stitch plan, stitcher and crossings changed. Nothing was tuned
for the new RTL. ``make GRADE=lanes8 top-final`` built both at commit 6899a53
in about 14 minutes, and the RTL has not changed since. Figures are the
flow's reports unless a line names sign-off or the own checks.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - What
     - Result
   * - lane-17
     - The lane from RTL to GDS (``make lane-gds lane-views``)
     - Synthesis 30,545 cells (sign-off's count), 12,000 registers. Placed
       at 51.84% (cells 6,742.6 µm², macros 6,179.7 µm², core 24,928.2
       µm²), within the specification's 52% by 0.16 points. Routed setup
       +13.9 ps at SS, hold +9.8 ps at FF, 39,784 cells, no router
       violation
   * - lane-17w
     - Whole sign-off run on lane-17 at 6899a53, the lane's locked bench
       alone
     - SIGNOFF FAIL on mutants (24 of 30, bar 26) and record (the figures
       moved); 28 checks passed. Setup +24.5 ps, hold +10.0 ps at FF, IR
       0.785% of the lane's 0.8%, 66.6 mW
   * - lane-17r
     - Whole run with ``--record`` at 89c4a24, with the throughput bench as
       the lane's extra bench (run record mutants-lane)
     - SIGNOFF PASS, 29 checks; mutants 27 of 30 and 18 of 20, coverage
       100% of lines and branches, bench 0.959 bytes a cycle
       (runs/release14_lane_signoff.txt)
   * - lanes8-7
     - The top from RTL to GDS (``make GRADE=lanes8 top-final``)
     - Synthesis 34,344 cells. Global route without overflow, wire length
       1,196,339 µm. Routed setup +34.7 ps at SS (``s_axis_tvalid`` to the
       splitter), hold +11.1 ps at FF, 66,089 cells
   * - lanes8-7p
     - Sign-off's physical checks on lanes8-7 (``--only`` all but the
       function, DRC and project checks)
     - 22 checks passed. Setup +42.4 ps, hold +10.8 ps at FF, IR 1.32% VDD
       and 1.11% VSS of the top's 1.7%, 557.7 mW. The own checks on its
       export passed: flat setup +21.3 ps and hold +10.0 ps, skew 45.8 ps
       at SS, SLVT 7.6% at the top and 4.2% in the engine, channels 9.99 to
       10.04 µm, 40 scan chains
   * - lanes8-7r
     - Whole run of ``lzc_top8`` with ``--record`` at 5af13fe, after
       lane-17r
     - SIGNOFF PASS, 30 checks: drc's default draw, levels (reading lane-17r), faults 13 of 13, mutants 26 of 30 and 19 of 20 with the extra benches (25 of 30 and 19 of 20 by the locked bench alone), coverage; setup +42.4 ps, hold +10.8 ps, IR 1.32% VDD and 1.11% VSS, 557.69 mW, bench 0.961 bytes a cycle (runs/release14_top_signoff.txt). The same run before it at 9670fad (lanes8-7w) passed every other check, and its mutants check stopped with an error: the workload run without a mutant failed on the RTL as the check reads it (block 1, text0, every byte 0). The same check passed unchanged in the fresh-clone CI run of e2b0494 and in lanes8-7r, and the cause was not found. The patched copy under build/lanes8/eco/src was older than its test sources during lanes8-7w and was made again before lanes8-7r

The top's worst setup path is an input, as in release 1.3: ``s_axis_tvalid``
with its 470 ps input delay to the splitter's enables, +42.4 ps at sign-off
against +25.7 ps in release 1.3. The lane's worst path at sign-off is
+24.5 ps against release 1.3's lane's +45.5 ps, and its fast view's minimum
period leaves +13.8 ps at the top's lane clock pins.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (lane-16, lanes8-5w, release13)
     - Release 1.4 (lane-17r, lanes8-7r)
   * - Lane setup at SS, hold at FF (sign-off)
     - +45.5 ps, +11.8 ps
     - +24.5 ps, +10.0 ps
   * - Top setup at SS, hold at FF (sign-off)
     - +25.7 ps, +8.6 ps
     - +42.4 ps, +10.8 ps
   * - Flat setup at SS, hold at FF (own check)
     - +15.1 ps, +8.6 ps
     - +21.3 ps, +10.0 ps
   * - Skew SS, FF, TT
     - 42.7, 30.7, 32.7 ps
     - 45.8, 33.6, 35.9 ps
   * - Synthesis, lane and top
     - 29,812 and 34,291 cells
     - 30,545 and 34,344 cells
   * - Placed cells, lane, top, engine
     - 39,189, 65,504, 379,016
     - 39,784, 66,089, 384,361
   * - Lane IR, top IR VDD and VSS
     - 0.773%, 1.33% and 1.12%
     - 0.785%, 1.32% and 1.11%
   * - Power on the workload at TT, lane and engine
     - 67.3 mW, 564.19 mW
     - 66.6 mW, 557.69 mW
   * - Workload figure, bytes a cycle a lane
     - 0.871
     - 0.961
   * - Window round trip, uncontended and contended
     - 10 and 20 cycles
     - 10 and 19 cycles
   * - Top wire length
     - 1,198,306 µm
     - 1,196,339 µm

Not done
--------

- No release run in a clean clone with the release bars. At the release bars
  the mutants check counts the locked bench alone, which catches 24 of the
  lane's 30 mutants (run lane-17r's note) and 25 of the top's.
- DRC was judged on sign-off's default draw of windows only; no other seed
  was run for release 1.4.
