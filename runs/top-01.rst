top-01: block regions on a flat netlist
=======================================

The first top placements tried to hold the spine blocks in their places by
regions of their registers. The netlist was the flat synthesis of the first
top RTL (0f4b708, 33,612 cells, 9,616 registers), in which only registers
carry their block's name; gates are numbered (``_40593_``). The lanes were an
abstract of the first placed lane (152.172 x 135.0 um), so the die was
648.702 x 350.190 um.

Three forms were placed, each to detailed placement and then through the
flow's timing repair on the placed design:

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - WNS placed
     - WNS repaired
     - WNS on global route
     - Overflow
   * - (trial)
     - the ``s_axis`` port registers in 60 um at the west end, the
       ``m_axis`` ones in 60 um at the east end, AHB block 80 x 18 um,
       crossbar centre 160 um
     - -779 ps
     - not run
     - not run
     - not run
   * - top-01
     - as above without the west region
     - -552.0 ps
     - +40.8 ps
     - -372.6 ps
     - 160,622
   * - top-02
     - none
     - -132.9 ps
     - +45.1 ps
     - +35.3 ps
     - 40

The trial's worst paths ran from ``u_splitter.wr_data`` to the ``wr_data``
pins of lanes 3 and 4, 600 to 675 um: the splitter's window-write registers
are the input registers of ``s_axis_tdata`` and feed every lane themselves, so
pinned at the west edge they cross the die in one cycle.

In top-01 the placer reported that a region holding cells is closed to all
other cells, whatever its type. With only registers in the groups,
every gate of the crossbar, the stitcher and the AHB block was pushed out of
the boxes of its own registers. The repair then strung buffers over the
detours and the global route overflowed by 160,622 tracks. A looser try with
the halves of the spine as regions stopped global placement at once: the
cells outside the regions needed 127% of the rows left to them.

Without regions (top-02) the timing-driven placer put the blocks in the
plan's order by itself: the splitter's registers around x = 82 um, the
crossbar's queues and return registers at 245 um, the AHB block at 330 um
(the centre is 324 um) and the stitcher at 431 um, all as medians.

Decision: regions must own whole blocks, gates included, and leave the rest
of the spine open for the crossbar and for every buffer. Synthesis therefore
keeps the borders of the spine blocks and names each gate by its block
(top-03). These runs also used barred cells in the repair; see top-03.
