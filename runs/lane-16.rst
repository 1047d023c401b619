lane-15 and lane-16: the outline at 52%, and scan chains ordered by clock gate
=============================================================================

Outline
-------

The specification asks for 52% utilization of each partition at RTL freeze.
The outline of runs lane-03 to lane-14 was sized on an earlier netlist and
measured 53.1% placed on the frozen one. The floorplan check accepted 52%
within 2 points; it now takes 52% within 0.5 points, and prints its terms.
On lane-14's placed database it fails:

::

  utilization: cells 6785.4 um2, macros 6179.7 um2, core 24402.5 um2, die 25083.2 um2
  FAIL utilization 53.13%, target 52% within 0.5 points

The new core is 12,965 µm² / 0.52 = 24,933 µm² at lane-03's aspect ratio,
rounded to 3,103 sites by 551 rows (167.562 x 148.77 µm), inside the same
1.08 µm margin, so the die is 169.722 x 150.93 µm (25,616 µm²). The pin
edge, the macro columns and the grid are placed by query and followed the
new size unchanged. On run lane-15:

::

  utilization: cells 6780.0 um2, macros 6179.7 um2, core 24928.2 um2, die 25616.1 um2
  PASS utilization 51.99%, target 52% within 0.5 points

The global route of lane-15 then left one track of M3 over next to an M5
strap at (28.5, 47.9) µm, and lane-16 another at (29.6, 58.1) µm. The M5
straps join the rails through M3 and M4 in every row, so those tracks are
already blocked when the router counts capacity, and the platform's reserve
of a quarter comes on top. M3, used to 25%, now keeps 15% back, as M6
already did. Lane-16 routed with no overflow and no violation.

Hold
----

A hold census at the fast corner (scripts/hold_census.tcl, ``make
hold-census``, on the flow's extraction) classes every endpoint and hold
buffer. On lane-14, 4,244 of the 5,460 hold buffers drove scan inputs, and
every one of the ten worst endpoints was a scan input fed by a flop under
another clock gate. The chains were stitched by location, and the placement
interleaves the 32 extender queue entries, each behind its own clock gate.
So 7,661 of the 12,382 chain links joined flops whose clock paths part near
the root: about 85 ps of clock path on each side is then not shared, which
costs the derate on it, and the gates' subtrees differ by up to 16 ps.

The chain order now keeps the flops of one clock net together
(flow/lane/scan_stitch.tcl). The groups follow the old serpentine by their
centres, and each group is walked from the flop nearest the last one. Each
chain keeps its flops. With the cross-gate links few, the hold margin of the
repair after the tree rose from 8 to 14 ps, for the 4 to 6 ps that flat timing
at the top finds beyond the lane's own.

.. list-table:: Fast corner, functional mode, flow's extraction
   :header-rows: 1

   * - Figure
     - lane-14
     - lane-15
     - lane-16
   * - Worst hold (ps)
     - 1.4
     - 6.3
     - 12.3
   * - Scan links across clock gates
     - 7,661
     - 7,809
     - 188
   * - Hold buffers, all
     - 5,460
     - 5,868
     - 2,364
   * - driving scan inputs
     - 4,244
     - 4,509
     - 464
   * - driving memory pins
     - 203
     - 268
     - 553
   * - at input port registers
     - 743
     - 832
     - 839
   * - on functional paths
     - 268
     - 257
     - 499
   * - Cells after routing
     - 42,289
     - 42,617
     - 39,189
   * - Setup at SS (ps)
     - 27.7
     - 14.4
     - 39.1

The memory and functional buffers rose with the margin. The input port
buffers follow from the port budgets (minimum input delay 0 at the mean
register arrival), not from the tree.

Ten worst hold endpoints at FF, functional mode (the shift mode gives the
same list). Launch and capture are the early and late clock arrivals with
the derate, in ps.

lane-14 (before):

::

  slack  class  launch capture  endpoint (launched from)
    1.4  scan    115.7   145.2  u_extender.g_queue[4].bytes[126]/SI (g_queue[8])
    3.5  scan    111.3   138.7  u_extender.g_queue[16].bytes[28]/SI (g_queue[14])
    4.4  scan    113.3   140.5  u_extender.g_queue[16].bytes[95]/SI (g_queue[14])
    4.8  scan    113.4   141.0  u_extender.g_queue[16].bytes[80]/SI (g_queue[14])
    5.5  scan    125.1   146.2  u_extender.g_queue[28].bytes[42]/SI (g_queue[23])
    5.5  scan    114.7   137.1  u_hasher.g_ring[2].line[17]/SI (ring_read[0])
    5.6  scan    111.9   146.5  u_extender.g_queue[28].bytes[61]/SI (g_queue[22])
    5.6  scan    111.8   135.0  u_extender.g_queue[9].bytes[121]/SI (g_queue[8])
    5.7  scan    111.8   138.6  u_extender.g_queue[6].bytes[57]/SI (g_queue[17])
    5.7  scan    114.8   136.8  u_extender.g_queue[31].bytes[39]/SI (g_queue[14])

lane-16 (after):

::

  slack  class  launch capture  endpoint
   12.3  scan    119.1   145.4  u_extender.g_queue[27].bytes[24]/SI
   13.2  scan    122.9   140.8  ob_skip[4]/SI
   13.6  scan    121.3   143.3  ob_rd_data[125]/SI
   13.6  scan    122.9   144.2  u_window.bkr_data[1]/SI
   13.8  scan    120.2   147.6  u_encoder.g_literal[1].line[120]/SI
   13.9  scan    120.5   141.9  u_window.bkr_data[77]/SI
   14.0  scan    122.7   143.2  u_encoder.trail_length[6]/SI
   14.1  scan    124.7   142.5  u_port.owner[11][0]/SI
   14.3  scan    124.9   144.8  u_extender.resolve_pointer[5]/SI
   14.3  scan    124.3   144.9  u_window.bkr_data[27]/SI

The worst of the other classes on lane-16: memory +14.8 ps, functional
+16.2 ps, port +20.4 ps.

Sign-off
--------

The whole sign-off run on lane-16 (commit e79517c) passed 29 checks and
failed one, ``record``, on the four figures that the new outline changes
against those recorded on lane-14e: cell area 7,040.3 µm² (7,224.4), core
24,928 µm² (24,402), die 25,616 µm² (25,083) and wire length 306.2 mm
(295.0). The die area goal passes. Setup +45.5 ps at SS, hold +11.8 ps at FF
(+30.7 ps at SS), static drop 0.773% against 0.8%, 67.3 mW. The drop rose
from 0.755% with the larger core. The figures are recorded again on the
run that follows.

The run with ``--record`` on the same layout (commit b08e163) ends in
SIGNOFF PASS with 29 checks (runs/lane_signoff_pass.txt), and its figures
are the recorded ones.

DRC draws
---------

The sign-off DRC runs the kit's deck on 55 of the lane's 272 windows. Four
more draws ran on lane-16's GDS, each with ``--only drc``, its own seed and
its own output folder. A clean clone builds the same DEF byte for byte, so
these draws hold for the release.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Result
   * - default (whole runs)
     - 55 of 272
     - pass, no marker outside the rules that stock blocks break
   * - ``--seed 1``
     - 55 of 272
     - pass
   * - ``--seed 2``
     - 55 of 272
     - pass
   * - ``--seed 3``
     - 55 of 272
     - pass
   * - ``--seed 4``
     - 55 of 272
     - pass

The draws may overlap, so together they cover at most 275 window runs, not
every window.
