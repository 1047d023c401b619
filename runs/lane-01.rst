lane-01: first placement of the lane
====================================

The first lane RTL (8,468 flops, 23,159 cells from synthesis) went through the
whole flow to detailed placement on the first estimate of the outline, a core
of 150.012 x 132.84 um. The scan swap, the four chains, the pins on the spine
edge and the macro placement by role all worked in one pass, in 3 minutes on 8
threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-01
   * - Cells after detailed placement
     - 28,313
   * - Cell area (scan flops, taps, end caps)
     - 4,849 um2
   * - Macro area
     - 6,180 um2
   * - Utilization
     - 55.3%
   * - Setup WNS at SS, ideal clocks
     - +57.9 ps
   * - TNS
     - 0

The worst path ran inside the extender, from ``u_extender.resolve_pointer[1]``
to ``u_extender.match_cover[10]``. Hold was not judged, as there is no clock
tree yet.

Utilization came out 3.3 points over the target of 52%, because the plan's
4,200 um2 of cells grew by the scan flops (SDFH is 25% wider than DFFHQN) and
the port and repair buffers. The outline therefore has to grow; see lane-04.
Global routing, the clock tree and hold were not run.
