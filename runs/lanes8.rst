Run record lanes8: the eight-lane derivative (release 1.3)
=========================================================

Release 1.1's function at ``LANES = 8`` at 1.06 GHz in the die of release
1.1, with eight lanes of run lane-16 (Launet-LZC plan, section "The
eight-lane derivative"). Built by ``make GRADE=lanes8 top-final`` under
build/lanes8. Figures are the flow's reports at SS and FF unless a line
names sign-off.

Synthesis
---------

The top synthesizes to 34,299 cells (sign-off counts 34,291), 9,877
registers, 5,286.3 µm². With eight lanes of 29,822 the engine has 272,875
cells at synthesis (Launet-LZC design review, D1).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - What changed
     - Result
   * - lanes8-1
     - First trial (D2): pins in bit order by query, regions as planned,
       rows only at the margins and in the spine
     - Global route without overflow (first pass one M4 gcell over); usage
       M2 21.6%, M3 10.8%, M4 29.9%, M5 8.5%, M6 29.6%, M7 3.4%; wire length
       1,326,623 µm; tightest gcell (386.5, 187.0) at 118%, 0.7% of the die
       over 100% (runs/lanes8_grt_congestion.png). Setup +14.4 ps at global
       route, +23.2 ps routed, hold +8.4 ps at FF, 57,347 cells
   * - lanes8-1w
     - Whole sign-off run on lanes8-1
     - placement ERROR: the open placement check stopped with a range error
       (757 >= 260), since the rows did not run from the core's lower edge to
       its upper one. lock, size, structure, design, equiv, parasitics,
       electrical, corners, slack, grid, crossings, coverage, macros, bench
       (0.871 bytes a cycle a lane), constrained, clocks, exceptions, sdc,
       gatesim, power, lvs, ir and routing passed; stopped before drc,
       mutants and levels
   * - lanes8-2
     - Rows kept in the channels between lanes
     - The placer filled the channels: -11.0 ps at global route, +0.4 ps
       routed, 64,650 cells. Rejected
   * - lanes8-3
     - Soft blockages over the channels' rows (hard ones failed with taps
       under them)
     - +27.8 ps at global route, -3.0 ps routed on lane 0's ``ob_rd_data[87]``
       to the stitcher's west read group (eight hold buffers)
   * - lanes8-4
     - Repairs aim 20 ps past the period
     - +44.8 ps at global route, +69.9 ps routed, hold +9.2 ps at FF, 63,314
       cells; no overflow (wire length 1,329,135 µm). The top's hold models
       read 6.4 ps optimistic at SS on ``ahb_hready``, whose port buffer sat
       100 µm down the channel: hand-off failed its 5 ps check
   * - lanes8-4w
     - Whole run on lanes8-4
     - Stopped when the layout changed; 19 checks had passed, placement
       included
   * - lanes8-5
     - Each port's buffer moved beside its pin (flow/top/port_buffers.tcl)
     - Routed setup +21.6 ps at SS, hold +25.5 ps at SS and +9.0 ps at FF,
       +18.6 ps at global route, 65,504 cells, 8,150.1 µm²; lane clock pins
       spread 32.2 ps. ``make handoff-lanes8`` on an earlier build of this
       run passed every timing-model check within 5 ps
   * - lanes8-5w
     - ``signoff run signoff/lzc_top8.toml -j 10 --record``, with a whole
       run of the lane (lane-16's design) beside it for the levels check
     - SIGNOFF FAIL on mutants alone: 25 of 30 caught in the draw of all
       logic (83.3%, bar 85%), 19 of 20 in control. 29 checks pass, drc's
       default draw (562 of 2,808 windows) and levels included. Setup
       +25.7 ps (``s_axis_tdata[77]`` to the splitter), hold +8.6 ps, IR
       1.33% VDD and 1.12% VSS, power 564.19 mW at TT, bench 0.871 bytes a
       cycle a lane. Excerpt in runs/lanes8_signoff.txt. The lane's run
       beside it gave SIGNOFF PASS, 30 checks

Mutants at eight lanes
----------------------

The survivors of lanes8-5w's draw of all logic (runs/lanes8_signoff.txt):
a bucket tag bit of lane 5's hash table inverted, the enable of lane 7's
output-buffer macro stuck at 1, bit 29 of the stored-block timeout count
stuck at 0, the reset synchronizer's first stage never reset, and the field
setup's reset stuck at 0 in the hand-off. The seven-lane draw caught 26 of
30. No test has yet been written for these, and the item stands on the
pending list. The design is not changed for them.

Own checks
----------

The own checks (flat timing, skew, SLVT, channels, scan shift through 40
chains, four-state check, withdrawn macro, window figures) were run on
lanes8-1's export only: flat setup +4.3 ps at SS, hold +8.5 ps at FF; shift
+571.9 ps; skew 51.3, 35.8 and 38.8 ps at SS, FF and TT over 108,732 clock
pins; SLVT lane 4.0%, top 8.1%, engine 4.6%; channels at most 10.038 µm,
spine 69.930 µm; 40 chains through 108,963 flops; the four-state check
passed 9,732 cycles; round trip 10 cycles uncontended on the RTL and both
netlists. They were not run on lanes8-5, so none of these figures is that
of the layout that sign-off read.

Not done
--------

* No release run of release 1.3, and no rebuild of releases 1.1 and 1.2
  from this commit (``make release-rebuilds``).
* DRC draws ``--seed 1`` and ``--seed 2``, and the before-and-after table
  of the engine at seven and eight lanes beyond the figures above.
* CI from a fresh clone with the derivative's parts.
