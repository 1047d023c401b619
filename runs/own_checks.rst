Own sign-off checks
===================

These are the targets that the sign-off command does not measure, each held by
a short script of ours (``make own-checks``). Every script reads the real
databases, prints one figure against its limit, and exits non-zero on a miss
or when it cannot run. Each was seen to fail once on a bad input from
tests/cases/own/, as recorded below.

Seen to fail
------------

SLVT share, on a lane of four cells with two SLVT cells::

   $ make own-slvt OWN_LANE_DEF=tests/cases/own/slvt_lane_over.def OWN_TOP_DEF=tests/cases/own/slvt_top.def
   lane (lzc_lane)                   2 SLVT of        4 cells   50.0%  limit 35%  FAIL
   top (lzc_top, own cells)          1 SLVT of        3 cells   33.3%  limit 35%  PASS
   engine (2 lanes and top)          5 SLVT of       11 cells   45.5%  limit 35%  FAIL
   slvt_share: FAIL

Top channels, on a top whose upper lanes stand 14 um apart::

   $ make own-channels OWN_TOP_DEF=tests/cases/own/channels_wide.def OWN_LANE_LEF=tests/cases/own/lane_outline.lef
     channel u_lane0 to u_lane1: 14.000 um, limit 12 um  FAIL
   widest channel 14.000 um, limit 12 um
   channels: FAIL

Both also fail when a database is missing
(``slvt_share: FAIL, cannot read build/signoff/lzc_lane/layout/final.def``).

Scan shift, on a copy of the routed lane netlist (written from the flow's
5_route database) whose first SI pin is cut from its chain and tied low by
tests/cases/own/scan_cut_first_si.sed. With the chains traced on the intact
netlist, the simulation alone finds the break::

   $ sed -f tests/cases/own/scan_cut_first_si.sed LANE.v > build/own/lane_broken.v
   $ make own-scan-lane OWN_LANE_NETLIST=LANE.v OWN_SCAN_LANE_NETLIST=build/own/lane_broken.v
   chain  1:  3097 flops, 26 of 64 bits wrong at scan_out[1]
   scan shift: FAIL, 1 of 4 chains

Traced on the broken netlist, the trace fails first::

   $ make own-scan-lane OWN_LANE_NETLIST=build/own/lane_broken.v
   9433 of 12386 scan flops on the 4 chains
   scan chains: FAIL, lzc_lane, 2 faults

The same simulation with every chain length given one flop too many fails on
all four chains (27 to 38 of 64 bits wrong), so a pass means the pattern
comes out after exactly the traced length.
