top-03: whole-block regions, and the stitcher's west groups
============================================================

Synthesis now keeps the borders of the spine blocks (splitter, crossbar,
handoff, stitcher, AHB registers, counters, both crossings, reset) and writes
a flat netlist in which every gate begins with its block's instance name
(RTL 377eefa: 34,683 cells and -108 ps by the synthesis estimate, against
33,612 cells and -65 ps for the flat netlist of top-01). Regions take whole blocks: the splitter in
60 um at the west end, the stitcher in 150 um at the east end and the AHB
block in 80 x 24 um on the north side of the centre. The crossbar, the
handoff chain, the reset tree and every buffer take the rest of the spine.

.. list-table::
   :header-rows: 1

   * - Run
     - Stitcher region
     - WNS repaired
     - WNS on global route
     - TNS on global route
     - Overflow
   * - top-03
     - the whole stitcher
     - +74.4 ps
     - -119.3 ps
     - -548 ps
     - 3,854
   * - top-04
     - less ``u_read.group_west`` and the 260 gates in front of it
     - +54.4 ps
     - +17.8 ps
     - 0
     - 563

All ten failing endpoints of top-03 were ``u_stitcher.u_read.group_west``.
The stitcher's RTL collects the lanes at the west end of the die (lanes 0, 1,
6 and 7) in a group register that belongs there, ahead of one bus across the
spine centre; the region had put it at the east end, 500 um from those lanes.
The fix leaves the west group registers and their multiplexers (found as the
fan-in of the registers' D pins) out of the region. The stitcher's
descriptor path has the same structure (``u_plan.group_west``), which the
final script leaves out too.

The first run on the larger lane (167.994 x 149.31 um) then read -50.1 ps on
the global route, again into ``u_read.return_data``, and showed that the
flow's timing repair after placement does not bar ``DONT_USE_CELLS``: the
placed design held 4,298 ``INVxp33``, 2,148 ``HB1xp67`` and other barred
``xp`` cells. A hook now sets the barred cells before that repair; with it
the same design read +75.9 ps placed and +48.3 ps on the global route, with
no barred cell. top-01 to top-04 are affected by this.

These runs used the abstract of the first placed lane, like top-01.
