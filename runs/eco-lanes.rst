eco-lanes: the patched bench at 6 and 8 lanes, and faults of the lane number
=============================================================================

Release 1.1 is built at seven lanes, so its sign-off bench runs only there,
and the 6- and 8-lane expected blocks of the new lane tests had been
generated but never simulated (run record eco-5). ``make
bench-top-eco-lanes`` now copies the patched RTL into ``build/verif/lanes6``
and ``build/verif/lanes8``, sets the top's ``LANES`` in the copy only, and
runs the nine runs of the ECO's design description that hold a lane test or
the workload. The bench runs in the simulator with the start state and seed
of the sign-off bench check (tools/README.rst).

We ran it at commit 7e01d68, in 74 s on two threads. Every run passes at both
lane counts, and the bench reads ``LANES`` as 6 and 8 in every run.

.. list-table:: Runs at 6 and 8 lanes
   :header-rows: 1

   * - Run
     - 6 lanes
     - 8 lanes
   * - ``test=workload``
     - pass, 0.873 bytes a cycle
     - pass, 0.871 bytes a cycle
   * - ``test=back_to_back,lane_max``
     - pass
     - pass
   * - ``test=random_lanes,lane_first``
     - pass
     - pass
   * - ``test=literal_runs,lane_last``
     - pass
     - pass
   * - ``test=stale_hash,lane_tie``
     - pass
     - pass
   * - ``test=core_reset,lane_core_reset``
     - pass
     - pass
   * - ``test=ahb_reset,lane_ahb_reset``
     - pass
     - pass
   * - ``test=framing,lane_clear``
     - pass
     - pass
   * - ``test=stored,lane_deadline``
     - pass
     - pass

At 6 and 8 lanes the registers give the lanes and counts of the seven-lane
sign-off run, except where the chunk itself changes with the lane count. The
last lane holds the slow segment of ``lane_lastN`` and ``lane_last_lateN``,
whose 8-lane counts differ by 1 and 3 cycles, and ``text0`` ends at lane 5
at 6 lanes.

.. list-table:: ``LANE_CYCLES_LAST`` after each chunk (lane, cycles)
   :header-rows: 1

   * - Chunk
     - 6 lanes
     - 7 lanes (sign-off bench)
     - 8 lanes
   * - ``lane_first``, ``lane_second``
     - 0 and 1, 5,273
     - 0 and 1, 5,273
     - 0 and 1, 5,273
   * - ``lane_lastN``
     - 5, 5,270
     - 6, 5,270
     - 7, 5,269
   * - ``lane_last_lateN``
     - 5, 5,164
     - 6, 5,164
     - 7, 5,167
   * - ``lane_tie``, ``lane_tie_only2``, ``lane_tie_only4``
     - 1, 2 and 4, 5,172
     - 1, 2 and 4, 5,172
     - 1, 2 and 4, 5,172
   * - ``lane_stop_tie``, ``lane_stop_zero``, ``lane_stop_tie0``
     - 1, 0 and 0, 5,484
     - 1, 0 and 0, 5,484
     - 1, 0 and 0, 5,484
   * - ``text0``
     - 5, 4,688
     - 5, 4,704
     - 5, 4,704

The check was seen to fail on bad inputs, in a copy of the project:

- With the fault ``eco_short_count_in_time`` at 8 lanes, ``random_lanes,lane_first``
  fails (``lane_second: LANE_CYCLES_LAST reads 00011499 (lane 1, count 5273)
  after 0000149a (lane 0, count 5274)``) and the target exits with an error.
- With ``eco_tie_higher_lane`` at 6 lanes, six of the nine runs fail.
- With the top's parameter line changed, the copy stops before the build
  (``'parameter LANES = 7' found 0 times``) and every run counts as failed.

Faults of the lane number logic
-------------------------------

The altered copies that the new tests were first seen to fail on were made
of the first patch. Seven faults now stand in ``tests/faults/``, each a
change of one line of ``eco/rtl.patch`` itself, and the ECO's sign-off
configuration plants each of them (commit 39b62bb).

.. list-table:: Faults and the runs that catch them
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``eco_tie_higher_lane``: a tie gives the higher lane
     - ``back_to_back,lane_max`` (``lane_stop_tie``) and five more runs
   * - ``eco_max_on_equal_count``: ``LANE_CYCLES_MAX`` takes a later lane
       on an equal count
     - ``back_to_back,lane_max``, ``stale_hash,lane_tie``,
       ``ahb_reset,lane_ahb_reset``
   * - ``eco_lane_last_kept_on_clear``, ``eco_lane_most_kept_on_clear``:
       ``CLEAR`` and ``rst_n`` leave the lane field
     - 7 and 8 runs, first where a test's resets leave the lane of the test
       before, and ``framing,lane_clear`` after ``CLEAR``
   * - ``eco_late_count_dropped``: a late lane fetched in the deadline cycle
       keeps 5,483
     - ``stored,lane_deadline`` (``lane_stop_zero``)
   * - ``eco_lane_one_stage_early``: the lane taken one stage before its
       count
     - 8 runs
   * - ``eco_short_count_in_time``: one cycle added to the first fetched lane
       when it was done in time
     - ``random_lanes,lane_first`` (``lane_second``), after the bench change
       below

The last fault passed every run of the bench, which checks a lane done in
time only by the bounds of its count. The ``lane_first`` test now also sends
``lane_second``, the segment of ``lane_first`` in lane 1 ahead of the same
neighbour, fetched after lane 0, whose count must equal that of
``lane_first``. With the fault, ``lane_first`` reads 5,274 and ``lane_second``
5,273. Its chunk and expected blocks for 6, 7 and 8 lanes come from
``tests/gen_cases.py`` in the bench patch.

With the changed patch the ECO's bench passed 16 of 16 in a copy of the
project outside its folder, where the lock check has nothing to compare.
``signoff run signoff/lzc_top_eco.toml --only faults`` in the working copy
gave 9 of 9 faults caught, the two of release 1.1's configuration before
included.

What was not run
----------------

- At 6 and 8 lanes, the runs without a lane test (``config``,
  ``backpressure``, ``contention``), the netlists, coverage and mutants. No
  synthesis or layout was made at either count.
- One start state and one seed at each count.
- The sign-off bench check itself, which reads the seven-lane design
  description.
