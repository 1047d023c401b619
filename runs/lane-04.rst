lane-04: lane outline for 52% utilization
=========================================

Between lane-01 and lane-03 the RTL grew from 8,468 to 11,785 flops (the
extender's 32-entry pair queue), and the placed cell area from 4,849 to
6,497 um2. On a core scaled only for lane-01 (155.466 x 137.70 um) lane-03 came
out at 59.2%.

The core was then set from lane-03's placed areas, scaled in both directions
from the plan's 150 x 133 um so that the aspect and the top's die shape stay:

* cells 6,497 um2 and macros 6,180 um2, 12,677 um2 in all;
* 12,677 / 0.52 = 24,379 um2;
* 3,071 sites by 545 rows, 165.834 x 147.15 um = 24,402 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Cell area (um2)
     - Utilization
     - WNS (ps)
   * - lane-03
     - 155.466 x 137.70
     - 6,497
     - 59.2%
     - +24.5
   * - lane-04
     - 165.834 x 147.15
     - 6,518
     - 52.0%
     - +42.2
   * - lane-06
     - 165.834 x 147.15
     - 6,740
     - 52.9%
     - +19.0

The larger core also gave the spine edge 128 um for the 693 pins (3.9 M5
tracks a pin). The RTL is still growing (12,386 flops at lane-06), so the
outline is set again at RTL freeze, and the top takes its lane size from the
lane's LEF. The plan's die estimate of about 640 x 350 um grows with it.
