top-05: placed top on the lane-06 outline
=========================================

The top RTL of aba4fc9 was synthesized with the lanes as black boxes and
placed with the mission clocks (``core_clk`` at 943 ps, ``ahb_clk`` at 2 ns)
at the slow corner, through the flow's timing repair on the placed design.
The lanes are an abstract of the placed lane of lane-06 (167.994 x 149.31 um),
written for each corner in a session of its own from the lane's constraints
without their driving cells. That view has ideal clocks inside the lane, so
every figure here is an estimate before any clock tree, and the lane's
macros have a typical view only. Picture: ``runs/top_place.png``; paths:
``runs/top-05_paths.txt``.

Floorplan
---------

The die follows from the lane outline: four lanes and three 10 um channels
across, two lanes and the 70 um spine up and down, 5 um to the die edge.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - top-05
   * - Die
     - about 640 x 350 um
     - 711.990 x 378.810 um (1.88 to 1)
   * - Lane
     - 150 x 133 um
     - 167.994 x 149.31 um
   * - Channels between lanes
     - 10 um (at most 12)
     - 9.99 to 10.04 um
   * - Spine between the rows
     - 70 um
     - 69.93 um
   * - Supply bumps (checkerboard, 50 um for each rail)
     - about 85 a rail
     - 98 VDD, 91 VSS

Lanes 0 to 3 stand in the upper row from west to east and lanes 4 to 7 in the
lower row from east to west, mirrored about the x axis so that every pin edge
faces the spine. Regions found by instance name hold the splitter in 60 um at
the west end (710 cells), the stitcher in 150 um at the east end (14,062
cells, less its west group registers and their 437 gates) and the AHB block
in 80 x 24 um under the centre channel (3,331 cells).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-05
   * - Cells after synthesis (plan: about 16,000)
     - 33,839, of them 9,724 registers and 7,870 inverters
   * - Synthesis estimate, ideal wires
     - WNS -105.0 ps, TNS -1,228 ps
   * - Cells after placement and repair (taps left out)
     - 45,908, 6,437.5 um2
   * - Setup at SS before the repair
     - WNS -187.7 ps, TNS -28,504 ps
   * - Setup at SS after the repair, placement estimate
     - WNS +62.9 ps, TNS 0
   * - Setup at SS after the repair, on a global route
     - WNS +63.5 ps, TNS 0
   * - Hold, ideal clocks, both corners
     - +14.3 ps
   * - Global route (not kept)
     - 15.9% of the tracks, overflow 1,929 tracks on M2, M4 and M6

The target was a placed WNS within 5% of the period (-47 ps); it is met with
63 ps to spare. The worst path is logic, not a hop: about 30 stages inside the
stitcher's sequencer, from ``u_sequencer.lane[1]`` through an adder chain to
``u_sequencer.range_end[13]``, 21 um long.

Every hop across the spine meets with at least 100 ps:

.. list-table::
   :header-rows: 1

   * - Hop
     - Length
     - Slack
   * - read, lane request to column register (cycle 0-1)
     - 343 um
     - +273 ps
   * - read, grant at the centre to the bank's lane (2-3)
     - 322 um
     - +238 ps
   * - read, bank column to return register (6-7)
     - 197 um
     - +190 ps
   * - read, requester column register to lane (8-9)
     - 299 um
     - +314 ps
   * - window write, splitter to lane 4
     - 545 um
     - +101 ps
   * - stitcher, west group to the return register
     - 371 um
     - +243 ps

The placer put the crossbar's return registers close to the requester's
column registers (126 um) and let the column registers take the long hop to
the lane (299 um), and both meet. The overflow lies along the pin edge of the
lower row (y 154 to 159 um, x 346 to 563 um), where the lanes' M5 pins turn
onto the horizontal layers; it is for the router to clear.

Paths that need RTL changes
---------------------------

None fails at this stage. Two paths live on the placement and should change
in the RTL before the outline freezes:

* ``s_axis_tvalid`` feeds the 32-bit ``u_counters.bytes_in`` increment at the
  spine centre directly, 327 um from its pin, with 445 ps inside the block
  (+67.8 ps, the second worst endpoint). Counting from the splitter's
  registered beat acceptance instead of the raw port handshake moves it off
  the port budget.
* The splitter's window-write registers are the input registers of
  ``s_axis_tdata`` and drive the ``wr_*`` pins of every lane themselves, up to
  545 um (+101 ps). A register stage between them and the lanes of the far
  half, in the spine at the centre, would split that hop in two.

Not done
--------

Clock tree, routing, scan stitching of the top, the shift mode in the flow
and the power-grid drop were not run. Hold is only the ideal-clock figure.
The figures rest on an abstract of the placed lane, not a routed one.
Early sign-off on the placed DEF gave SIGNOFF PARTIAL (lock, placement,
exceptions, sdc and constrained pass). The configuration names lane views
that the lane flow does not write yet, so the lane paths were not judged
there. A second early run, on a scratch copy of the configuration pointing at
this record's lane views, judged them too, and every one of the 18 exceptions
matched a path. It had failed first on 32 lane ``scan_in`` inputs without a
delay, and then on 32 ``scan_out`` outputs, in functional mode; the
constraints now give both their shift delays and cut them.
