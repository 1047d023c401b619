Run record release15: the final beat at eight lanes
===================================================

Release 1.4 took a final beat that waited for the previous slot one cycle
after that slot's last cycle at eight lanes, so a stream at full rate was
accepted one chunk every 5,501 cycles instead of 5,500. The interface notes,
section "Input stream", allow the hold only until the previous chunk's
compression is in its last cycle. Seven lanes were right, with no cycle to
spare.

Cause and repair
----------------

The sequencer holds both output halves for the splitter while the stitch
plan's ``planning`` is high, since the next slot start replaces what the lane
ports show, and the splitter registers that hold once more before it decides
its registered ``s_axis_tready``. ``planning`` covered the descriptor fetch
and its group and capture stages. Since release 1.4 moved the decision to slot
cycle 5,486, the fetch runs in slot cycles 5,487 to ``5,486 + LANES``, so at
eight lanes the capture stage ended at 5,496, the sequencer's hold at 5,497
and the splitter's copy at 5,498, the cycle that decides the ready of the
slot's last cycle.

Only the fetch reads the lane ports. The group and capture stages work on
registered copies, so ``planning`` is now the fetch alone (commit 0c7a389).
The hold ends at slot cycle 5,494 at eight lanes and 5,493 at seven, which
leaves one spare cycle at eight lanes and two at seven. A fetch that starts
late, after a block that waited, is held the same way.

The bench ``lzc_final_beat_tb`` (``tests/top``) checks the rule at seven and
eight lanes. Run ``held_final`` offers the final beat of a second chunk two
cycles before the first chunk's last slot cycle and expects it taken in that
cycle. Run ``full_rate`` sends seven chunks with ``s_axis_tvalid`` high
throughout and expects the final handshakes exactly 5,500 cycles apart. Both
check ``s_axis_tready`` in every cycle, every first beat 5,501 cycles after
its final handshake, and every block against the model. With the old line
planted back (fault ``final_beat_hold_through_capture``) both runs fail at
eight lanes and pass at seven::

    TOP BENCH FAIL lzc_top8 lzc_final_beat_tb test=held_final (1 s, exit 1): ERROR [cycle 7613] s_axis_tready low on the final beat of chunk 1, 0 cycles after the last cycle of the previous slot

On the RTL of releases 1.0 to 1.3 (commit b2e2b5c, its RTL and patch in a
scratch copy of the present tree) both runs pass at seven and eight lanes,
since the decision was then two cycles earlier, so release 1.4 alone carries
the fault. ``make top-benches`` at commit 3805579 passes every run at seven
and eight lanes, the new ones included.

Layout
------

The lane's RTL did not change, so the lane is run lane-17's, rebuilt from the
same sources with the same figures. The top was run again from RTL to GDS
in release 1.4's floorplan, pins and stage settings, with nothing tuned
(``make GRADE=lanes8 top-final`` at commit dda1114, run lanes8-8). No ECO was
needed. Release 1.1's ECO scripts and the release 1.1 count faults stay in
the tree and run at commit b2e2b5c, as before.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - What
     - Result
   * - lanes8-8
     - The top from RTL to GDS, with the lane rebuilt (``make GRADE=lanes8
       top-final``) at dda1114
     - Lane 39,784 cells, setup +13.9 ps at SS, hold +9.8 ps at FF, as
       lane-17. Top placed at 78.4%, global route setup +15.7 ps, routed
       setup +43.0 ps at SS, hold +8.2 ps at FF (+20.7 ps at SS), 69,199
       cells
   * - lane-17s
     - Whole sign-off run of the lane with ``--record`` at dda1114
     - SIGNOFF PASS, 29 checks, figures equal to lane-17r's: setup +24.5 ps,
       hold +10.0 ps, IR 0.785%, 66.6 mW, mutants 27 of 30 and 18 of 20
       (runs/release15_lane_signoff.txt)
   * - lanes8-8r
     - Whole run of ``lzc_top8`` with ``--record`` at 3805579, after lane-17s
     - SIGNOFF PASS, 30 checks: drc's default draw, levels (reading
       lane-17s), faults 14 of 14, mutants 26 of 30 and 19 of 20 with the
       extra benches (25 of 30 and 19 of 20 by the locked bench alone),
       coverage 100% of lines and 99.88% of branches; setup +34.6 ps
       (``s_axis_tvalid`` to the splitter), hold +7.7 ps at FF, IR 1.32% VDD
       and 1.11% VSS, 557.7 mW, bench 0.961 bytes a cycle
       (runs/release15_top_signoff.txt). The same run before it at the same
       commit (lanes8-8w) passed every other check with the same figures,
       and its mutants check stopped with an error: sign-off's read of the
       RTL ended with a segmentation fault. The same read script, run again
       by hand 16 times, crashed once and passed 15 times

   * - own checks
     - ``make GRADE=lanes8 -k own-checks`` on the exports of lane-17s and
       lanes8-8r, ``make GRADE=lanes8 xcheck-eco``
     - Every own check passes: flat setup +17.7 ps at SS and hold +7.7 ps
       at FF, skew 68.6 ps at SS, SLVT 6.9% at the top and 4.1% in the
       engine, channels 9.99 to 10.04 µm, 40 chains through 105,891 flops;
       XCHECK PASS (runs/release15_own_checks.txt)
   * - figures, hand-off
     - ``make GRADE=lanes8 figures``, ``make GRADE=lanes8 check-withdrawn``
       (after ``make lane-equiv``), ``make handoff-lanes8``
     - Window round trip 10 cycles uncontended and 19 contended on the RTL
       and both netlists, no netlist holds ``fakeram_256x128``, all twelve
       timing models within 5 ps, at most 2.94 ps optimistic
       (runs/release15_figures.txt, runs/release15_handoff.txt)

The new top run is the same flow on a slightly different netlist, and it
came out with less margin than lanes8-7 in places. Setup at sign-off is
+34.6 ps against +42.4 ps, still on ``s_axis_tvalid`` to the splitter. Hold at
FF is +7.7 ps against +10.8 ps, on a scan input inside the field setup. The
flow's hold repair placed 7,289 hold buffers against 4,901, and the skew
across the hierarchy grew from 45.8 ps to 68.6 ps at SS. Every figure stays
within its limit, and nothing was tuned to win the margins back.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4 (lane-17r, lanes8-7r)
     - Release 1.5 (lane-17s, lanes8-8r)
   * - Final beat offered from T + 5,498 (T the previous final handshake)
     - taken at T + 5,501
     - taken at T + 5,500
   * - Final handshakes at full rate
     - 5,501 cycles apart
     - 5,500 cycles apart
   * - Top setup at SS, hold at FF (sign-off)
     - +42.4 ps, +10.8 ps
     - +34.6 ps, +7.7 ps
   * - Flat setup at SS, hold at FF (own check)
     - +21.3 ps, +10.0 ps
     - +17.7 ps, +7.7 ps
   * - Skew SS, FF, TT
     - 45.8, 33.6, 35.9 ps
     - 68.6 ps SS, 61.1 ps FF, 63.1 ps TT
   * - Top IR VDD and VSS
     - 1.32% and 1.11%
     - 1.32% and 1.11%
   * - Power on the workload at TT, engine
     - 557.69 mW
     - 557.7 mW
   * - Top synthesis and placed cells
     - 34,344 and 66,089
     - 34,791 and 69,199
   * - Top wire length
     - 1,196,339 µm
     - 1,204,640 µm

Not done
--------

- No release run in a clean clone with the release bars. There the mutants
  check counts each level's locked bench alone, which catches 24 of the
  lane's 30 mutants and 25 of the top's (bar 26).
- DRC was judged on sign-off's default draw of windows only.
- The cause of the segmentation fault in lanes8-8w's read of the RTL, and of
  lanes8-7w's unexplained mutants error in release 1.4, was not found. Both
  are inside the sign-off command's own tools.
- The final-beat bench compares each block with the model by length,
  ``tuser`` and a 64-bit digest rather than byte by byte, and its model
  figures cover seed 1 only.
