lane-08 to lane-13: reaching the memory pins
============================================

Every memory pin is a 24 nm square on M4 at the macro's long edge. Five runs
went into routing to those pins; each was judged at global or detailed route
and stopped there.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Where it stopped
     - Finding
   * - lane-08
     - none (first global route)
     - pin access before global route
     - DRT-0073: 1,532 memory pins without an access point
   * - lane-09
     - memory corners on the M4 and M5 track grid
     - detailed route, 707 violations
     - all at the two fakeregfile pin edges (x = 74.0 and 94.0 um), M4
       spacing, end-of-line and shorts between the wires at the pins and the
       macro's own supply bars
   * - lane-10
     - M4 blockage over the memories from 48 nm inside their edges
     - global route, overflow 1 (M6)
     - one track short beside the west window column
   * - lane-11
     - M6 capacity held back 15% instead of 25%
     - detailed route, 1,092 violations
     - still at the fakeregfile pin edges
   * - lane-12
     - the lane's own fakeregfile abstract, M4 obstructed to the edges; the
       blockage of lane-10 removed
     - detailed route, 4 violations
     - at the joint of the two stacked window macros (y = 43.1 um)
   * - lane-13
     - window half 1 one halo (2 um) above half 0
     - GDS and views
     - no overflow and no router violation (run lane-13)

Track grid (lane-08). The macros were placed at the core corners, 1.08 um
from the die edge, which puts their pins 24 nm off the M4 tracks (offset
12 nm, pitch 48 nm). ``flow/lane/macros.tcl`` now moves each corner onto the
grid toward the middle of the core, and in x onto the M5 grid for the
macro's orientation, so an M4 track runs through every pin and an M5 track
passes over it.

Fakeregfile edges (lane-09 to lane-12). The kit's ``fakeregfile_128x64``
abstract obstructs M4 only from 100 nm inside each edge, while its M4 supply
bars start 48 nm inside, 52 of its 210 pin shapes in line with a bar and 61
within 48 nm of one. The router took the free strip to reach the pins and
broke spacing to the bars. A blockage over the strip (lane-10, lane-11) did
not stop it, because the bars stay pins of VDD and VSS. The kit's
``fakeram_256x64`` has the same bars but obstructs M4 over its whole body,
and routed with 3 markers. The lane therefore uses its own copy of the
fakeregfile abstract (made by ``flow/lane/lane.mk`` from the platform copy,
one line changed) whose M4 obstruction covers the whole macro like the
fakeram's, and names it in the sign-off configuration. Size, pins and other
layers are the kit's.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route overflow
     - Detailed route violations
   * - lane-09
     - 0
     - 707
   * - lane-10
     - 1 (M6)
     - not run
   * - lane-11
     - 0
     - 1,092
   * - lane-12
     - 0
     - 4
   * - lane-13
     - 0
     - 0
