Own sign-off checks
===================

These are the targets that the sign-off command does not measure, each held by
a short script of ours (``make own-checks``). Every script reads the real
databases, prints one figure against its limit, and exits non-zero on a miss
or when it cannot run. Each was seen to fail once on a bad input from
tests/cases/own/, as recorded below.

Figures
-------

The lane is the final lane of sign-off's own export (its layout/final.v and
final.def, and parasitics/SS, FF and TT.spef, which are one extraction). The
top has no sign-off export yet, so its figures come from the flow's final
top (6_final.v, .def and .spef of the run finished at 18:26, one extraction
for every corner). Both levels' parasitics were read in full: every driver
with loads is annotated, and no net is annotated in part.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - SLVT share, lane / top / engine (7 lanes)
     - 4.6% / 6.2% / 4.8% (15,770 of 326,976 cells)
     - 35%
     - pass
   * - Lane utilization (placed lane, scripts/check_floorplan.tcl)
     - 52.9%
     - 52%, within 2 points
     - pass
   * - Widest channel between lanes (7 lanes, 4 over 3)
     - 10.04 um; spine 69.93 um high
     - 12 um
     - pass
   * - Core clock skew, SS / FF / TT
     - 80.0 / 50.2 / 56.3 ps (95,644 clock pins, 70 of them memories)
     - 100 ps
     - pass
   * - Flat timing, func, SS
     - setup +22.0 ps, hold +15.5 ps
     - 0
     - pass
   * - Flat timing, func, FF
     - setup +208.8 ps, hold +5.3 ps
     - 0
     - pass
   * - Flat timing, shift, SS
     - setup +566.3 ps, hold -17.7 ps
     - 0
     - fail
   * - Flat timing, shift, FF
     - setup +746.9 ps, hold -20.8 ps
     - 0
     - fail
   * - Scan shift, lane (4 chains) and engine (36 chains)
     - 95,885 scan flops, every chain shifts its pattern out after its
       traced length
     - every chain
     - pass

At SS the core clock reaches the top's registers first (the earliest,
``u_counter_cdc.held[13]``, at 390.1 ps) and lane 2 last (470.1 ps). The
lanes' mean arrivals spread from 431 ps (lane 0) to 454 ps (lane 2), and each
lane's own spread is 40 ps.

The shift-mode hold misses are one endpoint inside the top, the scan input of
``u_splitter.wr_data[13]`` (-17.7 ps at SS, -20.8 ps at FF). The top's flow
repairs hold with the functional constraints only, where scan_en is held at
0, so no shift path is repaired there. Earlier top databases after global
route, timed with estimated parasitics, missed at other splitter registers
(``wr_data[21]`` by 10.2 ps, ``wr_data[22]`` by 69.7 ps), and one of them
had a skew of 105.2 ps at SS.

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

Core clock skew, on the routed top and the final lane, with lane 0's clock
made 300 ps late by tests/cases/own/skew_late_lane.sdc::

   $ make own-skew OWN_SKEW_CORNERS=SS own_flat_sdc=tests/cases/own/skew_late_lane.sdc ...
   skew: FAIL, SS 351.6 ps, limit 100 ps

The same late lane in flat timing breaks setup and hold across the lane
boundary (func SS setup -222.4 ps, hold -136.3 ps), which shows that the two
levels are timed as one design.

Flat timing, on the same databases with nearly a whole period of uncertainty
from tests/cases/own/flat_uncertainty.sdc::

   $ make own-flat-timing OWN_FLAT_MODES=func OWN_FLAT_CORNERS=SS own_flat_sdc=tests/cases/own/flat_uncertainty.sdc ...
   func SS setup WNS    -850.0 ps  TNS -49764925.7 ps  FAIL
   func SS hold  WNS    -876.5 ps  TNS -157362991.6 ps  FAIL
   flat timing: FAIL, func SS

Both also fail when a level has no parasitics, and print their figure with
that reason (``skew: FAIL, SS 1168.8 ps without parasitics for top``).
