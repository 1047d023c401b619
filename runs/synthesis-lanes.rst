Synthesis count and the lane count
==================================

``LANES`` was set from the first synthesis of both levels at full size, at the
slow corner with registers kept (the synthesis scripts in ``tools/``). The lane
was synthesized alone and the top with the lanes as black boxes, once for each
accepted lane count.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Cells
     - Registers
   * - ``lzc_lane``
     - fdcc186
     - 29,822
     - 12,386
   * - ``lzc_top``, 6 lanes
     - 43d9f0d with stitcher and crossbar edits in progress
     - 27,247
     - 8,361
   * - ``lzc_top``, 7 lanes
     - the same
     - 30,306
     - 9,040
   * - ``lzc_top``, 8 lanes
     - 43d9f0d
     - 34,683
     - 9,616

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Engine cells
     - From 224,000
   * - 6
     - 206,179
     - -17,821
   * - 7
     - 239,060
     - +15,060
   * - 8
     - 273,259
     - +49,259

Seven lanes bring the engine nearest the specification's 224,000 cells, so
``LANES`` is 7. The count is still 7% over with ``LANES`` set. The lane is 15%
over its 26,000-cell estimate, mostly the 32-entry queue of hits that carries
the current 16 bytes with each pair, and the top is about 1.9 times its 16,000
estimate, mostly the crossbar's request queues and the 128-bit spine registers
of each lane. The design is neither padded nor cut to reach the figure.

The chunk is then 7 x 4 KB = 28 KB (1,792 beats), the scan ports are 36 bits
wide, and the floorplan is drawn for seven lanes. The choice is narrow. The two nearest counts are 2,761 cells apart in their
distance from 224,000, and each lane cell counts seven times against six, so a
lane that grows by about 210 cells (or a top that grows by about 2,800) would
make six lanes the nearest. The count is taken again at RTL freeze.

Count at RTL freeze
-------------------

Both levels were synthesized again on the frozen RTL (cf54f95), with the same
scripts. The lane gives 29,822 cells (12,386 registers), as before, since the
changes after the first count touched only timing paths of the top and
assertions.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Top cells
     - Engine cells
     - From 224,000
   * - 6
     - 27,943
     - 206,875
     - -17,125
   * - 7
     - 30,693
     - 239,447
     - +15,447
   * - 8
     - 34,264
     - 272,840
     - +48,840

Seven lanes stay the nearest, and ``LANES`` stays 7. The sign-off size check
counts 29,812 cells for the lane because it leaves out tie cells.
