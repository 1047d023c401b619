top-14: global route overflow, the top's supply grid and the last repairs (runs top-14 to top-18)
================================================================================================

These runs take the top from its synthesized netlist to GDS again, on the
lane's views of run lane-14 (unchanged by the ECO of lane-14e) and its new
GDS. The netlist is the same, byte for byte, as for run top-13 (the later
rewrite of ``lzc_stitch_plan`` gives the same netlist).

Global route overflow (top-14)
------------------------------

Run top-13 reached GDS only because its detailed route was started by hand:
its last whole global route left one gcell a track over, and ``make
top-final`` stops there. Run again from the same placement, the stage gave
the same overflow: 27 horizontal wires for 26 tracks at (427.5, 204.1) um,
at the crossbar in the spine, all crossbar and spine nets, with M2 13% used.
The global route reserved 15% of M2. With 10% the placer, which reads the
same reserve, placed the spine a little differently, and the whole global
route after the repairs ended without overflow; setup +28.4 ps at global
route, +38.1 ps once extracted, hold +24.0 ps (SS) and +9.5 ps (FF), router
violations 0.

The same runs showed that the top's flow redid nothing when only its
scripts changed, since the flow's own makefile is told never to remake a
stage for its netlist. top.mk now hashes the top's scripts and constraints,
and a change in them, in the netlist or in the lanes' views clears the flow's
folders so that every stage runs again.

The top's static drop (top-15, top-16)
--------------------------------------

The sign-off command's ir check read 4.11% on VDD and 3.97% on VSS on run
top-13, against the top's 1.7%, and this was taken for a fault of the
check. That reading was wrong, and so was the own check that stood in for
it: ``scripts/lane_pin_drop.py`` took instances named ``u_laneN_M`` for the
lanes' pin nodes, but those are tie cells beside the lanes in the top's
rows; it never read a lane pin.

To see what the check models, the drop was computed again by the project's
own script ``scripts/ir_grid_study.tcl`` in OpenROAD's analysis, on the
floorplan of each grid (the top's cells draw 23 of the 491 mW and were left
out), with the kit's sheet resistances (0.4 ohm a square on M7, M8 and M9),
the lanes at their sign-off power of 66.8 mW each, and two models of a
lane's load:

* lumped: the lane's power on the lane instance, as the sign-off check
  attaches a hardened block. On run top-13's grid this gives 4.11% on VDD,
  the check's own figure.
* spread: the lane's power split evenly over probe cells on each via where
  an M7 strap of the top lands on the lane's M6 pins; this reads the drop at
  the lane's pins.

Zero-current probes on run top-13's layout read 0.6816 V at the landings
near lane 1's centre while the lumped node read 0.6712 V, and the lumped
figures fall as landings are added: the check joins a block's load to its
pin landings through a resistance of its own, so the more landings, the
closer it comes to the pins' drop. Both figures matter: the spread one is
the drop the lanes see, the lumped one is what sign-off judges.

.. list-table:: Static drop of the top, VDD (VSS), by the project's script on the floorplan
   :header-rows: 1

   * - Grid
     - Spread over the pins
     - Lumped on the lane
   * - top-13: M7 pair every 10.8 um, M8 1.6 um pair every 10.8 um, one 1.6 um M9 strap a bump column
     - 2.13%
     - 4.11%
   * - M8 1.7 um and M9 2.0 um straps, alternating every 2.7 and 3 um
     - 0.62%
     - 2.49%
   * - as above, M7 pair every 5.4 um
     - 0.52% (0.77%)
     - 1.47% (1.84%)
   * - as above, M7-M8 and M8-M9 vias cut to 4 x 4
     - 0.78%
     - 1.95% (2.32%)
   * - as above, M8-M9 vias cut to 8 x 8
     - 0.57%
     - 1.59%
   * - M7 every 5.4 um, bumps out to 12 um from the die edge
     -
     - 1.58% (1.85%)
   * - as above, M7 1.0 um wide
     -
     - 1.26% (1.64%)
   * - as above, M7 0.544 um pair every 2.7 um (top-15)
     - 0.39% (0.36%)
     - 1.38% (1.39%)
   * - as top-15, the dense M7 over the lanes only (top-16)
     - 0.42% (0.38%)
     - 1.38% (1.41%)

The worst places on the old grid were along the die's top edge for VDD and
its bottom edge for VSS: the bump checkerboard left each rail 52 um from one
long edge, and each 1.6 um M9 strap carried its bump's current 45 um at
0.25 ohm a micron. Many 2 um straps (the deck's widest) fix the mesh; more
M7 straps over the lanes fix the landings. Cutting the via arrays to save
GDS size cost half a point, so they stay whole.

Run top-15 took the grid with dense M7 everywhere; its global route ended one
track over on M7 at (444.0, 153.9) um, at lane 5's pin edge, where the M7
straps left 4 tracks in the gcell. Run top-16 keeps M7 every 10.8 um over the
spine and puts the dense M7 in the lanes' own macro grid, over the lanes
alone. Its global route ended without overflow, detailed routing with no
violation, setup +38.1 ps, hold +25.5 ps (SS) and +10.5 ps (FF) by the
flow's final report, 56,410 cells and 7,329.2 um2 of cells. The lanes'
register clocks spread over 100.4 ps at SS in that report, which estimates a
lane's registers from its view; the own skew check times them flat.

Scan enable, chain ports and a detoured net (top-17, top-18)
-------------------------------------------------------------

Run top-16's sign-off, in parts, passed DRC over its 548 windows (nothing
outside the rules that stock blocks break; the M4.S.2 markers are gone) and
IR (1.36% VDD, 1.41% VSS), but failed two checks:

* electrical: 44 scan enable pins at 321 to 333 ps of slew against the
  cells' 320 ps. The functional constraints hold ``scan_en`` at 0, and repair
  leaves constant nets alone, so the tree was last repaired at placement;
  on placement estimates the worst pin already read 335 ps by the time of the
  route.
* slack: shift-mode hold from ``scan_in[7]`` to its first flop, 0.6 ps short
  at SS and 6.9 ps at FF. The path read +25.4 ps on placement estimates,
  where the chain ports' hold had been repaired, and -6.3 ps on extracted
  wires.

Run top-17 repairs the scan enable tree again on the global route's
estimates with the case analysis lifted, and puts delay buffers in front of
the first flop of each chain port under 40 ps of hold there (12 buffers on
ports 0, 4, 6 and 7). Its whole sign-off run passed slack in every mode and
corner, but electrical found one pin over: ``rebuffer986/A`` at 370 ps (SS),
on a 124 um net that the router took in jogs along the strip under the upper
lanes' pin edge. Run top-18 adds a repair on extracted parasitics right
after detailed routing (``routed_repair.tcl``, at most two rounds, with
incremental routing), so that limits broken only by the real wires are
mended before the fill cells go in.

The sign-off command's checks on the final run are in runs/runs.csv and
runs/signoff-final.rst.
