Sign-off of both levels
=======================

At RTL freeze (runs lane-14 and top-13)
---------------------------------------

The lane's whole sign-off ran twice on run lane-14 at the frozen RTL
(cf54f95). The first run failed one check only::

    FAIL  record       13 of 14 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_lane_bytes_per_cycle

The bench figure had never been recorded. A bench-only run recorded it,
runs/signoff.csv was committed, and the whole set ran again::

    SIGNOFF PASS lzc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

The top's run on top-13 (runs/top_signoff_excerpt.txt) failed structure,
crossings, power, ir and levels. Structure named the two constant AHB outputs
and 58 unread AHB input bits, all as the interface notes specify them, so they
are now allowed with that reason. Crossings named the two handshakes' toggles,
their held data, the core reset, the status bit and the chain inputs; each is
now listed with its scheme. Power, ir and levels had no lane report, because
the lane's own run had emptied its folder at the same time. With the lane's
passing report in place, structure, crossings, power and levels pass
(runs/top_signoff_fix.txt).

The ir check then read 4.11% on VDD and 3.97% on VSS against the top's 1.7%.
This was first taken for a fault of the check, which was said to feed each
lane at one M1 node at its centre, with an own check standing in that read
1.05% "at the lane pins". Both were wrong: the own check read tie cells named
after the lanes, and the check joins a lane's load to the landings on its
pins, so the old grid itself dropped 2.13% at the lane pins. The grid was
redrawn (run record top-14).

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Lane, whole run
     - SIGNOFF FAIL (record)
     - SIGNOFF PASS
   * - Top structure
     - 2 items fail
     - pass
   * - Top crossings
     - 329 crossings unlisted
     - pass
   * - Top power and levels
     - no lane report
     - pass, 491.2 mW
   * - Top ir
     - no lane report
     - 4.11% by the check

The top's DRC on top-13 later finished: 60 markers of M4.S.2 inside the lanes
(runs/top_drc_excerpt.txt), mended by the lane's ECO of run lane-14e.

Final runs (lane-14e and top-18)
--------------------------------

The lane's whole run on run lane-14e (the supply-via ECO of run record
lane-14e), at commit aebd43f with the bench of 5b1c750, ends in SIGNOFF PASS
with 29 checks passed (runs/lane_signoff_pass.txt). Two more DRC draws
(``--seed 2`` and ``--seed 3``, 51 windows each) passed too.

The top went through runs top-14 to top-18 (run record top-14): no overflow
at global route, a new supply grid, the scan enable tree and chain ports
repaired on the global route, and a repair on extracted wires after detailed
routing. On the way, run top-16's DRC over 548 windows found nothing judged,
and the last pending row was removed. The top's whole run on top-18, with
``--record``, ends in SIGNOFF PASS with 30 checks passed; record is not
applicable in a run that writes the figures. A second whole run on the same
layout, after those figures were committed, compares them and ends in
SIGNOFF PASS with 31 checks passed (runs/top_signoff_pass.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane (lane-14e)
     - Top (top-18)
   * - Setup slack, SS
     - +34.0 ps
     - +31.9 ps
   * - Hold slack, worst corner
     - +1.8 ps (FF)
     - +10.6 ps (FF)
   * - Static drop
     - 0.755%
     - 1.36% VDD, 1.41% VSS
   * - Power on the workload, TT
     - 66.8 mW
     - 491.2 mW, the lanes included
   * - DRC windows sampled
     - 51 of 255 (and 51 each with seeds 2 and 3)
     - 548 of 2,736
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20

Closure at the 52% outline (lane-16 and top-21)
-----------------------------------------------

The lane was drawn again at 52% (run record lane-16), its chains ordered by
clock gate, and the top rebuilt on its views with the lane clock pins
balanced on extracted wires (run record top-21). Both whole runs, with
``--record``, end in SIGNOFF PASS: the lane with 29 checks at commit b08e163
(runs/lane_signoff_pass.txt), the top with 30 at 8f8d04c, which holds the
same design (runs/top_signoff_pass.txt). Every target is held as it stood.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, lane-14e
     - Lane, lane-16
     - Top, top-18
     - Top, top-21
   * - Setup slack, SS
     - +34.0 ps
     - +45.5 ps
     - +31.9 ps
     - +59.4 ps
   * - Hold slack, FF
     - +1.8 ps
     - +11.8 ps
     - +10.6 ps
     - +8.3 ps
   * - Static drop
     - 0.755%
     - 0.773%
     - 1.36% VDD, 1.41% VSS
     - 1.33% VDD, 1.12% VSS
   * - Power on the workload, TT
     - 66.8 mW
     - 67.3 mW
     - 491.2 mW
     - 494.0 mW
   * - Die
     - 25,083 µm²
     - 25,616 µm²
     - 269,709 µm²
     - 274,657 µm²
   * - Utilization placed, lane
     - 53.1%
     - 52.0%
     -
     -
   * - Skew across the hierarchy, SS / FF / TT (own check)
     -
     -
     - 88.4 / 47.4 / 60.2 ps
     - 45.0 / 34.3 / 34.1 ps
   * - Flat timing, setup SS and hold FF (own check)
     -
     -
     - +33.9 ps, +1.8 ps
     - +45.4 ps, +8.3 ps
   * - SLVT share, lane / top / engine
     - 3.6%
     - 4.0%
     - 5.8%, 3.9% engine
     - 6.5%, 4.4% engine
   * - Mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The top's hold at FF fell by 2.3 ps; it is the worst hold of the engine,
flat as well. The lane's drop rose with the larger core and the denser
repair, to 0.773% of its 0.8%.

DRC draws on the final databases. Besides the default draw of each whole
run, the lane passed four draws (``--seed 1`` to ``--seed 4``, 55 of 272
windows each, run record lane-16). The top's default draw covers 562 of its
2,808 windows. ``--seed 1`` and ``--seed 2`` first ran at low priority beside
the recorded run and were stopped unfinished, since a top draw takes about
7.5 core-hours of the deck and the release run needed the machine; after the
release they ran again on top-21's GDS, on seven cores each, and both pass
(562 windows each, about 97 minutes). ``--seed 3`` and ``--seed 4`` ran the
same way later and pass too (562 windows each, about 82 minutes); the table
is in run record top-21.

Both flows repeat exactly: a clean clone built the lane's DEF, netlist and
SPEF and the top's DEF, netlist and SDC byte for byte the same as these runs
(GDS files differ in their time stamps), so the draws and own checks on these
databases hold for the release.
