releases: the release runs
==========================

Each release of Launet-LZC, newest first, with its commit and the runs that
signed it off.

Release 1.5
-----------

Release 1.5 is release 1.4 with the stitcher's hold on the output halves
repaired, so that at eight lanes a final beat that waits for the previous
slot is taken in that slot's last cycle (run record release15). The lane is
release 1.4's (run lane-17), rebuilt from the same sources, and the top is a
new run, lanes8-8, both built by ``make GRADE=lanes8 top-final`` at commit
dda1114, whose RTL is unchanged since. Its sign-off runs are whole runs with
``--record`` in the working copy, the lane's at dda1114 and the top's at
3805579. Excerpts are in runs/release15_lane_signoff.txt and
runs/release15_top_signoff.txt.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - What
     - Result
   * - lane-17s
     - ``signoff run signoff/lzc_lane.toml -j 6 --record`` (``make
       GRADE=lanes8 signoff-lane``)
     - SIGNOFF PASS, 29 checks
   * - lanes8-8r
     - ``signoff run signoff/lzc_top8.toml -j 12 --record``, after lane-17s
     - SIGNOFF PASS, 30 checks
   * - own checks
     - ``make GRADE=lanes8 -k own-checks`` on lanes8-8r's export and
       ``make GRADE=lanes8 xcheck-eco``
     - every own check passes: flat setup +17.7 ps at SS and hold +7.7 ps
       at FF, skew 68.6 ps at SS, SLVT 6.9% at the top and 4.1% in the
       engine, channels 9.99 to 10.04 µm, 40 chains through 105,891 flops;
       XCHECK PASS (runs/release15_own_checks.txt)
   * - figures, withdrawn macro, hand-off
     - ``make GRADE=lanes8 figures``, ``make GRADE=lanes8 check-withdrawn``
       and ``make handoff-lanes8`` on the same layouts
     - window round trip 10 cycles uncontended (19 contended) on the RTL and
       both netlists; no netlist holds ``fakeram_256x128``; all twelve timing
       models within 5 ps (runs/release15_figures.txt,
       runs/release15_handoff.txt)
   * - CI
     - ``.ci/run`` in a fresh clone of bdc221f with an empty HOME
     - every part passes in 1,649 s (runs/ci.rst)

Release 1.5 has had no release run with the release bars in a clean clone.
At those bars the mutants check counts each level's locked bench alone,
which catches 24 of the lane's 30 mutants and 25 of the top's (bar
26), so both levels would fail there as in releases 1.3 and 1.4.

Release 1.4
-----------

Release 1.4 is the eight-lane engine of release 1.3 built from the RTL that
repairs the lane throughput, the deadline decision and both crossings (run
records rtl-repairs and release14), with a new layout of both levels in the
same outlines: lane run lane-17 and top run lanes8-7. Its sign-off runs are
whole runs with ``--record`` in the working copy, the lane's at 89c4a24 and
the top's at 5af13fe, on the layouts of commit 6899a53, whose RTL is that of
commit 2a75376, where ``make signoff`` builds and signs off release 1.4.
Excerpts are in runs/release14_lane_signoff.txt and
runs/release14_top_signoff.txt. Release 1.4 carries the fault at eight lanes
that release 1.5 repairs.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - What
     - Result
   * - lane-17r
     - ``signoff run signoff/lzc_lane.toml -j 10 --record``
     - SIGNOFF PASS, 29 checks
   * - lanes8-7r
     - ``signoff run signoff/lzc_top8.toml -j 12 --record``, after lane-17r
     - SIGNOFF PASS, 30 checks
   * - own checks
     - ``make GRADE=lanes8 -k own-checks`` on lanes8-7r's export and
       ``make GRADE=lanes8 xcheck-eco``
     - every own check passes: flat setup +21.3 ps at SS and hold +10.0 ps
       at FF, skew 45.8 ps at SS, SLVT 7.6% at the top and 4.2% in the
       engine, channels 9.99 to 10.04 µm, 40 chains through 105,891 flops;
       XCHECK PASS (runs/release14_own_checks.txt)
   * - figures, withdrawn macro, hand-off
     - ``make GRADE=lanes8 figures``, ``make GRADE=lanes8 check-withdrawn``
       and ``make handoff-lanes8`` on the same layouts
     - window round trip 10 cycles uncontended (19 contended) on the RTL and
       both netlists; no netlist holds ``fakeram_256x128``; all twelve timing
       models within 5 ps
   * - CI
     - ``.ci/run`` in a fresh clone of e2b0494 with an empty HOME
     - every part passes in 1,698 s (runs/ci.rst)

Release 1.4 has had no release run with the release bars in a clean clone.
At those bars the mutants check counts each level's locked bench alone,
which catches 24 of the lane's 30 mutants and 25 of the top's (bar 26), so
both levels would fail there as release 1.3's top did.

Release 1.3
-----------

Release 1.3 is the eight-lane derivative: release 1.1's function at
``LANES = 8``, 32 KB chunks and 80 macros, at 1.06 GHz in the die of release
1.1, with eight lanes of run lane-16 (run record lanes8). Its release run is
of commit f59e5f6, in a clean clone beside the lock with an empty build folder
and HOME: ``make -j 2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7``, then,
in the same clone, the own checks, the four-state check, the window figures,
``make release-rebuilds``, ``make handoff`` and ``make handoff-lanes8``.
Excerpts are in runs/release13_signoff.txt. Two DRC draws of the derivative
and a whole ``--record`` run of it ran beside it in the working copy.

Release 1.3 is not signed off at the release bars. There the mutants check
counts the locked bench alone, which catches 25 of the 30 mutants drawn over
the eight-lane design (bar 26). Without the release bars the whole
``--record`` run lanes8-6r, with the short-reset bench, gives SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - What
     - Result
   * - release13, ``make signoff``
     - the 1.06 GHz lane and the derivative's top from RTL to GDS, both whole
       runs with the release bars
     - lane SIGNOFF PASS, 30 checks; ``lzc_top8`` SIGNOFF FAIL on mutants
       alone, 30 checks passed (record 16 of 16, faults 10 of 10, lock
       compared, drc's default draw, levels); exit 2 after 5,863 s. The
       make target stops there, so the own checks were run after it
   * - release13, own checks
     - ``make GRADE=lanes8 -k own-checks`` and ``xcheck-eco``
     - all pass: flat setup +15.1 ps at SS and hold +8.6 ps at FF, skew
       42.7, 30.7 and 32.7 ps, SLVT 7.8% at the top and 4.6% over the
       engine, channels at most 10.038 µm, 40 chains shift; the four-state
       check passes 9,732 core cycles
   * - release13, figures and withdrawn macro
     - ``make GRADE=lanes8 figures``; the withdrawn-macro script on the
       derivative's seven netlists
     - round trip 10 cycles uncontended on the RTL and both netlists; no
       netlist holds ``fakeram_256x128``. ``make GRADE=lanes8
       check-withdrawn`` itself failed, since it looked for the lane's
       proof netlist under build/lanes8 (fixed in 5379213), so the script
       was run on the netlists by hand after ``make lane-equiv``
   * - release13, rebuilds
     - ``make release-rebuilds``: releases 1.2 and 1.1 from this commit
     - all 17 files of runs/release_rebuilds.sha256 equal, byte for byte
       (lane-16, eco-5, lane-f1 and top-f3), 743 s
   * - release13, hand-off
     - ``make handoff RUN_NAME=top-21 LANE_RUN_NAME=lane-16`` and ``make
       handoff-lanes8``
     - the lane's six views equal release 1.0's; all twelve timing models
       within 5 ps of their databases (at most 1.99 ps optimistic); pin
       map written
   * - lanes8-6a
     - whole ``--record`` run of ``lzc_top8`` in the working copy, on the
       same layout, with the short-reset bench as an extra bench, reading a
       copy of the release clone's lane run
     - every check but levels passes, mutants 26 of 30 and 19 of 20
       included. levels fails, because the copied lane run judged the
       release clone's lane GDS, whose time stamps differ, and power reads
       25.9 mW without the lanes. Its figures were not kept
   * - lanes8-6r
     - the same run at 705c29f (the sources of f59e5f6), after a whole run
       of the lane in the working copy
     - SIGNOFF PASS, 30 checks: mutants 26 of 30 and 19 of 20 with the
       short-reset bench, levels, DRC's default draw, faults 10 of 10. The
       figures equal runs/signoff.csv's (runs/lanes8_signoff_record.txt)

Three attempts were made on the mutants draw (run record lanes8). The
short-reset bench catches the survivor in the reset synchronizer, but a
release does not count an extra bench. Twice the proof patience left all
five survivors undecided. The other four change no output at the ports,
as read from the RTL. The design was not changed for any of them.

Release 1.2
-----------

Release 1.2 is the 1.15 GHz grade (``core_clk`` at 0.870 ns at SS, 0.63 V,
100 C) of release 1.1's function and bench, laid out anew in the same
outlines, lane places and top pins (run record grade-fast). Release 1.2 is
commit f47f15f. Its release run signs off both grades from that one commit:
a clean clone beside the lock, with an empty build folder and HOME, ran
``make -j 2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` (release 1.2)
and ``make -j 2 signoff-1.1 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7``
(release 1.1) side by side. Excerpts of both are in runs/release12_signoff.txt.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - What
     - Result
   * - lane-f1w, top-f3w, top-f3p
     - whole ``--record`` runs of the grade's lane and top at 0d31330 (the
       top's power, ir and levels in a run of their own after the lane's
       folder had been emptied under the whole run), own checks, hand-off
       and DRC draws (run record grade-fast)
     - every check passes; figures recorded
   * - release12a
     - the first release run, at 1556b9a
     - stopped: ``make signoff`` ran the lane's sign-off twice (a fault of
       its target, fixed in 206948d), and the out-of-memory killer ended
       the grade's top run beside a CI run and a DRC draw
   * - release12b, ``make signoff``
     - release 1.2 in a clean clone of f47f15f: the grade's lane and top
       from RTL to GDS, both whole runs with the release bars, the own
       checks and the four-state check of release 1.1's function
     - lane SIGNOFF PASS, 30 checks; top SIGNOFF PASS, 31 checks (record 16
       of 16, lock compared); own checks and four-state check pass; exit 0
       after 103 minutes
   * - release12b, ``make signoff-1.1``
     - release 1.1 in the same clone, beside it
     - lane SIGNOFF PASS, 30 checks; ECO'd top SIGNOFF PASS, 32 checks (record
       16 of 16, lock compared); own checks on the ECO'd top (flat setup
       +38.3 ps, hold +8.2 ps; skew 45.1, 34.3 and 34.1 ps) and both
       four-state checks pass; exit 0 after 97 minutes. A first start beside
       ``make signoff`` was ended by the out-of-memory killer in the top's
       run, whose score had been raised so that release 1.2's run would be
       the one kept, and the target was started again in the same clone

The clean clone rebuilt the grade's DEF, netlists, SPEF and lane views byte
for byte equal to those of runs lane-f1 and top-f3, so every figure of the
grade in the README holds for the release. It also rebuilt release 1.0's and
release 1.1's DEF, netlists, lane SPEF and views byte for byte equal to runs
lane-16, top-21 and eco-5. The GDS files differ from one build to the next
in their time stamps: the grade's lane GDS of the release run and of run
lane-f1 have the same size and differ in 1,560 of their 57 MB, the first of
them in the library's date record, and the DEF they are written from is
equal.

``make signoff-1.0`` was not run whole in this release. Its configuration
now takes the parts that every top shares from signoff/lzc_top.common.toml,
and the checks that read them, structure and crossings, pass on release 1.0's
rebuilt top (``signoff run signoff/lzc_top.toml --only
structure,crossings``); its design is byte for byte release 1.0's.

Release 1.1
-----------

Release 1.1 gives ``LANE_CYCLES_LAST`` and ``LANE_CYCLES_MAX`` the number of
the lane whose count they hold, in bits 18:16, the lowest lane on a tie, and
completes the count of a lane that misses the deadline (Launet-LZC interface,
section "Registers (AHB-Lite)"). No port, no other register and no lane
changes. It is an ECO on the routed top of release 1.0: ``rtl/``, the scripts
and ``make signoff-1.0`` still rebuild release 1.0's databases, and the RTL
and bench changes are patches in ``eco/`` that ``make`` applies to a copy. The
ECO's own scripts (``flow/eco/``) take the changed registers' cones from the
patched netlist into a copy of top-21's routed database, place them with
every start cell locked, stitch the new flops into the chains, route
incrementally, give new cells on short paths their SLVT twins and merge the
lanes of release 1.0 (run record eco-5; Launet-LZC integration notes, section
"Release 1.1").

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - What
     - Result
   * - eco-1 to eco-5
     - ``make top-eco`` on the rebuilt top-21, and sign-off checks of each
       route (run record eco-5)
     - eco-5: 144 cells added, 14 removed, 0 moved or resized, 301 nets
       rerouted; setup +40.5 ps at SS, hold +8.2 ps at FF
   * - eco-4
     - whole ``--record`` run on the first patch, with release 1.0's bench
     - every layout, timing and deck check passes; the bench-based checks
       fail on the old exact checks of the two registers (run record eco-5)
   * - release 1.1
     - ``make -j 2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` in a
       clean clone of ab5ad7d beside the lock (empty build folder, empty
       HOME): the lane and the ECO'd top from RTL to GDS, both whole runs with
       the release bars, the own checks on the ECO'd top and the four-state
       checks
     - lane SIGNOFF PASS, 30 checks, the lock compared and passing; ECO'd
       top: 31 checks pass and SIGNOFF FAIL on the record check alone, which
       found ``bench_lane_bytes_per_cycle`` and ``power_mw`` missing from
       runs/signoff.csv (the run that was to record them had been stopped
       when the patch changed); own checks on the ECO'd top and both
       four-state checks pass; 1 h 15 min (runs/release11_signoff.txt)
   * - release 1.1, top
     - the two figures recorded (d9c437a, records only), then ``signoff run
       signoff/lzc_top_eco.toml --release -j 14`` in the same clone, which
       holds the lane's run
     - SIGNOFF PASS, 32 checks, record included, 51 minutes
       (runs/release11_signoff.txt)
   * - eco-5r
     - ``signoff run signoff/lzc_top_eco.toml -j 14 --record`` at 03acb11,
       with the patched bench's ``lane_second`` and the seven faults of the
       lane number logic (run records eco-5 and eco-lanes)
     - SIGNOFF PASS, 31 checks, faults 9 of 9, mutants 26 of 30 and 19 of
       20, figures equal to the release run's, 38.5 minutes
       (runs/eco_signoff_record.txt)
   * - bench-top-eco-lanes
     - ``make bench-top-eco-lanes`` at 7e01d68: the lane tests and the
       workload on the patched RTL at 6 and 8 lanes
     - 18 of 18 runs pass (run record eco-lanes)
   * - eco-5d
     - ``signoff run signoff/lzc_top_eco.toml --only drc --seed N -j 7``,
       N = 1 to 4, on the release clone's GDS
     - all four pass, 562 of 2,808 windows each (runs/eco_drc_draws.txt)
   * - handoff
     - ``make handoff-eco ECO_RUN_NAME=eco-5 LANE_RUN_NAME=lane-16``
     - every view, twelve timing-model checks pass, the top's LEF equal to
       release 1.0's but for its title line (runs/handoff.rst)

Release 1.1 is commit ab5ad7d. The commits after it add records and
documents, the 6- and 8-lane runs, and in 39b62bb a test (``lane_second``)
and seven faults of the new logic, which change the bench and the ECO's
configuration and no layout. The clean clone rebuilt the ECO'd top's DEF and
netlist byte for byte equal to run eco-5's. At that commit ``make signoff``
built release 1.1. It is now ``make signoff-1.1``, and ``make signoff-1.0``
builds release 1.0, whose top is the ECO's start.

Release 1.0
-----------

Release 1.0 is commit 3e83cc2. Its design is that of commit b08e163: the
RTL frozen at cf54f95 with the one later change of aebd43f, the lane of run
lane-16 and the top of run top-21. The commits after b08e163 add run
records, documents and the recorded figures only.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Run
     - What
     - Result
   * - lane-16r
     - ``signoff run signoff/lzc_lane.toml --record``, at b08e163
     - SIGNOFF PASS, 29 checks (runs/lane_signoff_pass.txt)
   * - top-21r
     - ``signoff run signoff/lzc_top.toml --record``, at 8f8d04c
     - SIGNOFF PASS, 30 checks (runs/top_signoff_pass.txt)
   * - release
     - ``make -j 2 signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` in a
       clean clone of 3e83cc2 (empty build folder, empty HOME): both flows,
       both whole runs with the release bars, the own checks and the
       four-state check
     - lane SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 30 checks (record 16
       of 16); own checks and four-state check pass; exit 0 after 5,474 s
       (runs/release_signoff.txt)
   * - DRC draws
     - ``--only drc --seed 1`` to ``--seed 4``
     - lane: four passes; top: four passes (run record top-21)

The release run rebuilt both levels from the committed files and gave the
same DEF, netlists and SPEF as the recorded runs, byte for byte, so every
figure of release 1.0 in the README's targets table holds for it. In a clone
outside the project's folder the sign-off's lock check has nothing to compare
and is not applicable; ``signoff lock`` in the working copy passes.

Every open item stands in the README's list of open items, with its reason.
None is on the pending list, which is empty, since each passes its bar; the
thin margins, the DRC sampling and the limits of the views are recorded, not
waived.
