top-07: the top from clock tree to GDS (runs top-09 to top-12)
===============================================================

These runs take the floorplan of top-06 (trial 5) through the clock tree,
global and detailed route, finish and the GDS merge, on the routed lane's
views and GDS (build/lane/views, one corner a session). The lane's views of
run lane-13 served top-09; those of lane-14 (insertion 167.5 to 229.3 ps
behind the clock pin at SS, by the view's min_ and max_clock_tree_path)
served top-11 and top-12. top-10 had lane-13's LEF and lane-14's timing views
from its global route on. Figures are the flow's own final report, which
reads the extracted parasitics one corner at a time, unless noted.

Clock tree
----------

The tree builder balanced the lanes' clock pins against the top registers
through the lanes' insertion delay, but only roughly: in top-09 the pins of
lanes 1 and 6, next to the root, came 40 ps before the others, and the
registers of both levels spread over 103.5 ps at SS (top registers 46 ps,
lanes 389 to 493 ps). ``clock_balance.tcl`` now adds a BUFx4 (about 26 ps)
in front of a lane's pin while the middle of its registers' window is more
than half a buffer before the top registers' mean; with it the spread at the
tree stage fell to 63.5 ps. Once extracted the top registers read 20 to 40 ps
earlier against the lane pins than with estimated wires (top-10: 90.1 ps,
top-11: 84.6 ps), so top-12 aims the pins 20 ps earlier.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS
     - Hold SS
     - Hold FF
     - Top register spread SS
     - Both levels SS (FF)
     - Global route overflow
     - Router violations
   * - top-09
     - +39.1 ps (global route)
     - +26.6 ps
     - +11.2 ps
     - 54.3 ps
     - 103.5 ps at the tree
     - 17
     - not run
   * - top-10
     - +24.9 ps
     - +29.0 ps
     - +9.8 ps
     - 44.4 ps
     - 90.1 ps (52.3 ps)
     - 0, then 2 after the repairs
     - 0
   * - top-11
     - +50.6 ps
     - +28.2 ps
     - +8.5 ps
     - 48.8 ps
     - 84.6 ps (47.2 ps)
     - 0
     - 0
   * - top-12
     - +8.9 ps
     - +23.5 ps
     - +10.1 ps
     - 36.7 ps
     - 91.1 ps (67.4 ps)
     - 0
     - 0

"Both levels" is the span from the earliest to the latest register clock
arrival over the top's registers and every lane's registers, each lane's
taken as its pin's arrival plus the view's min_ and max_clock_tree_path. It
is an estimate from the views; the flat figure over every flop and memory
clock pin is for the project's own skew script. In top-12 no lane needed a
delay buffer: lanes 3 and 4 came 25 ps after the aim and the tree builder
placed the rest earlier, which the script cannot undo, only delay.

Global route
------------

With the stock reserve of a quarter of every layer, top-09 left 17 gcell
edges one track over, along the lane pin edges: at x 222 um beside a via
stack under an M5 strap, where lane 0's stitcher read bus (``ob_rd_data``,
128 bits, and its descriptor) runs east past lane 1's pins, and at the
crossbar. M4 and M6 were a fifth full. The global route now reserves 5% of
M4 and M6 and 15% of M2 (``fastroute.tcl``), and the whole design is routed
again after the repairs on the global route, whose own incremental passes
had left one or two tracks over in top-10. top-11 and top-12 end the global
route with no overflow, and detailed routing (M1 to M7) with no violation.

Sign-off subset on top-11
-------------------------

``--only slack,clocks,electrical,sdc,constrained,exceptions`` on top-11
failed three checks, all mended in top-12:

* hold/shift: -65.7 ps at SS from ``scan_in[0]`` to the first flop of chain
  0. The functional constraints cut the chain ports, so the flow never saw
  that path. The hold of the chain ports is now repaired after the tree with
  the cut taken back.
* electrical: 37 ``SE`` pins of one ``scan_en`` leaf net in the stitcher
  region at 342 ps against 320 ps; and ``scan_in[0]`` and ``scan_out[2]``
  without a port buffer, since the flow buffers no unloaded or constant
  port. Repair now aims at 80% of the slew and capacitance limits, and the
  scan stitch puts a buffer at each of the top's own chain ports.
* constrained: ``scan_in[7]``, which feeds the AHB chain, had its delay on
  ``core_clk`` in functional mode, so the cut path from it to
  ``u_counter_cdc.snapshot[87]/SI`` counted as an unbounded crossing. Chain
  7's ports are now on ``ahb_clk`` in both modes.

top-12
------

55,622 cells of 7,183.4 um2 (fill left out), utilization 68.4% with the
lanes, 8,872 core and 313 AHB registers of the top on 245 and 11 clock
buffers. Setup at SS +8.9 ps, hold +23.5 ps at SS and +10.1 ps at FF. The
picture is ``runs/top_route.png``.

top-13
------

The whole sign-off run on top-12 (stopped in its DRC windows, see below)
failed electrical on 66 ``SE`` pins at 342 ps against 320 ps. The
constraints hold ``scan_en`` at 0 by case analysis, and repair leaves a net
of constant value alone, so the 9,183 scan enable pins had never been
buffered for slew. ``scan_enable.tcl`` lifts the case analysis for the
placement's repair of slew, capacitance and wire length (562 buffers in 508
nets at that step, against 859 in 773 before), and the next stage reads the
constraints afresh.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-12
     - top-13
   * - Placed WNS (SS, ideal clocks)
     - +26.8 ps
     - +20.0 ps
   * - Core clock buffers
     - 245
     - 400
   * - Setup SS, extracted
     - +8.9 ps
     - +30.5 ps
   * - Hold SS / FF, extracted
     - +23.5 / +10.1 ps
     - +29.6 / +9.2 ps
   * - Top register spread SS
     - 36.7 ps
     - 45.4 ps
   * - Both levels SS (FF)
     - 91.1 ps (67.4 ps)
     - 69.1 ps (43.2 ps)
   * - Lane clock pins SS
     - 196.4 to 225.7 ps
     - 225.1 to 232.5 ps
   * - Global route overflow, last whole route
     - 0
     - 1 (x 427.5 um, y 204 um, at the crossbar)
   * - Router violations
     - 0
     - 0
   * - Cells, area (fill left out)
     - 55,622, 7,183.4 um2
     - 54,768, 7,197.3 um2

top-13 went on to detailed routing and GDS despite the one track over
capacity at global route, for lack of time; the detailed router finished
with no violation.

Sign-off
--------

The whole run on top-12 passed lock, size, design, equiv, placement, grid,
bench, macros, coverage, rtl, parasitics, slack (42 of 42), corners, lvs,
power, exceptions, clocks, constrained, sdc, ir, routing and gatesim, and
failed structure, crossings and electrical. It was stopped in drc after
58 of its 548 windows had run in about 16 minutes (about two and a half
hours for all); those windows held markers of the rules V5.M6.AUX.2,
V7.M8.AUX.2, V4.M5.AUX.2, V6.M7.AUX.2, V2.M3.AUX.2, LIG.S.4-5, M4.S.5,
GATE.S.1 and a few others, which were not compared with a stock block's
classes. Mutants, levels, goals, record and faults had not run by then.

The run on top-13 left out coverage, mutants and drc, and recorded its
figures in runs/signoff.csv. It passed 21 checks, electrical and slack
(42 of 42) among them: setup slack +44.1 ps and hold slack +9.5 ps over both
modes and all corners, by the lane's views. It failed structure (two
constant AHB outputs and 58 unread inputs that the interface notes make so,
with no [[allow]] entry yet), crossings (329 crossings with no [[crossing]]
entry), and power, ir and levels, which found no lane report: the lane's own
whole run was under way and had emptied its folder. The lines are in
``runs/top_signoff_excerpt.txt``, the open rows in tb/pending.
