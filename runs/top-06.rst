top-06: seven lanes, scan, and the congestion at the lane pin edges
====================================================================

With ``LANES`` at 7 the upper row keeps four lanes and the lower row holds
lanes 4 to 6 from east to west, so the die stays 711.990 x 378.810 um and the
lower row has a free place at its west end. The splitter moved there, beside
the ``s_axis`` pins on the west edge. The RTL is 749749b (``BYTES_IN`` from
the splitter's registered beat acceptance, and a centre register for the
window writes to the lanes of the eastern columns): 30,693 cells and 9,185
registers from synthesis. All runs here are placed and repaired at the slow
corner with ideal clocks, and judged by a global route of the placed design
(``place_report.tcl``) with the stock reserve of a quarter of every layer.
The lanes are the abstract of the placed lane unless noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Scan
     - Regions
     - WNS placed
     - WNS on the global route
     - Overflow
   * - top-06
     - no
     - splitter in the free place; stitcher 150 um over the whole spine
       height; AHB block 80 x 24 um on the north side of the centre
     - +23.8 ps
     - +11.4 ps
     - 60
   * - top-07
     - swapped and stitched
     - as top-06
     - -172.4 ps
     - -93.3 ps
     - 1,276
   * - trial 1
     - yes
     - as top-06 without the stitcher region
     - +52.1 ps
     - +14.2 ps
     - 1,340
   * - trial 2
     - yes
     - none
     - +39.4 ps
     - +34.7 ps
     - 793
   * - trial 3
     - yes
     - stitcher region 12 um clear of both pin edges
     - +50.7 ps
     - +44.4 ps
     - 41
   * - trial 4
     - yes
     - trial 3 without the AHB region
     - +56.7 ps
     - +55.2 ps
     - 45
   * - trial 5
     - yes
     - trial 3 with the AHB block in the free place, AHB pins over the
       channel between lanes 0 and 1
     - +84.1 ps
     - +61.3 ps
     - 34
   * - trial 6
     - yes
     - trial 3 with the AHB region 12 um clear of the upper pin edge
     - +51.4 ps
     - +55.9 ps
     - 66

Cause
-----

The overflow sits where the lanes' M5 pins turn onto M4 and M6 at the edge
of the spine, and it follows the regions. The placer closes a region to every
cell that is not its own, buffers added later included. The AHB region on
the north side of the centre pushed the crossbar's centre logic and every
wire across the centre into the southern 44 um of the spine, onto the lower
row's pin edge (trial 1: 1,340 over x 280 to 440 um at y 150 to 190 um). This
is the congestion of top-05 at eight lanes, which lay at x 320 to 380 um
under the AHB region and at x 560 um, the stitcher region's west side.
Without the AHB region the same crowd moves to the upper pin edge (trial 2).

The stitcher region of top-06 spanned the whole spine height at the east
end, so the port buffers of ``m_axis`` and the repair buffers of the paths
to lanes 3 and 4 could stand only west of it. In top-07 the worst path ran
from ``u_stitcher.u_packer.read_side`` to ``m_axis_tdata[53]``, 41 um apart,
through a buffer 150 um away (-172.4 ps). Scan made it visible: the scan
flops are larger and the ``scan_en`` tree and the chains take more of the
region's rows.

Fix
---

The stitcher region keeps 12 um clear of both pin edges, so wires and
buffers pass it to the eastern lanes and the ports (trial 3), and the AHB
block with the counters and both crossings moved into the free place, north
east corner, under the channel between lanes 0 and 1, which brings its pins
down from the north edge (trial 5). The spine centre is then the crossbar's
alone. Trial 5 is the floorplan kept; the AHB port paths have a budget of
1 ns each way, and the counter events from the stitcher cross the die in
one cycle with room to spare (no AHB or counter path among the 200 worst).

A first run of trial 5 had the AHB pins over lane 0, because the pin
constraints are set before the lanes are placed; ``pins.tcl`` now works out
the channel from the lane outline and count.
