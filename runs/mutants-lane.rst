mutants-lane: the lane's survivors
==================================

The lane's whole sign-off run on the current RTL and bench (last changed in
commit 70f0c5e, signoff 1.6d) passes its mutants check, 26 of 30 caught
(86.7%, bar 85%) and 18 of 20 in control logic (90%, bar 70%), with one
mutant of each draw proved equivalent. The lane's mutants are simulated in
the top's bench with every lane of the top carrying the mutant, so a mutant
is caught only through the top's ports and registers. Six mutants passed all
twelve runs.

Each of the six was written by hand into a copy of the RTL outside rtl/, and
the bench was built on that copy with the simulator options of the sign-off
command and run once for each of its twelve tests. A monitor bound to every
lane for these trials printed each lane's cycle count and descriptor when the
lane was done; it is not part of the bench, which does not reach inside the
design. As in the sign-off run, all 72 runs passed. The cycle figures below
compare 274 lane reports, those that pair up chunk by chunk between the
unmutated copy and each mutated one.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - 5: ``u_table.bucket_tag[2]`` inverted at its register
     - Not observable. The tag bit is inverted alike where it is written into
       the bucket row and the bypass row and where it is compared. Only ways
       below the fill count are compared, and every one of them was written
       since the slot started. This is the top's mutant 6 in another bit.
       Blocks and lane cycle counts were identical in all twelve runs.
   * - 23: ``extend_pairs_left - 9'd1`` becomes ``- 9'd0``, so the count of
       line pairs left in an extension never falls
     - Timing only. The count stops an extension's line stream at the last
       pair that its room allows (segment end plus 64, or ``N - 5`` in the
       last lane). Without it the stream runs on until the compare that ends
       the match comes back, so only a match that ends within a few lines of
       that limit costs more reads. Their responses return after the
       extension's epoch has turned and are discarded. 88 of the 274 lane
       reports changed, by -3 to +27 cycles (the zeros chunk from 4,605 to
       4,628), and every block was unchanged.
   * - 25: bit 13 of ``16'd1 << skip_shift`` stuck at 0
     - Not reachable. The bit is set only at ``SKIP_SHIFT`` 13, where the
       step grows after 8,192 misses in a row, and the mutant makes that
       65,536. A segment has at most 4,093 visited positions, so at any
       ``SKIP_SHIFT`` of 12 or more the step stays 1 in both designs.
   * - 26: ``extend_ready`` stuck at 0 in ``pair_cover``
     - Timing only. During an extension, the hasher's filter and the
       extender's scan take the end of the last accepted match as the cover
       instead of the bytes already confirmed. Hits inside the match being
       extended then enter the hit queue and are dropped once the extension
       ends, rather than being filtered at the hasher, so the queue fills and
       the hasher waits. Each such entry lies below the final cover, so the
       accepted matches do not change. 230 of 274 lane reports grew, by up to
       270 cycles (a lane of ``page_c``, 4,343 to 4,613). See below.
   * - 101 (control): ``if (entry_ready)`` taken as true for
       ``u_encoder.first_length``
     - Not observable at the top. In a lane with no match, ``ob_first_len``
       keeps the length left in the encoder's match queue by an earlier
       chunk (4,096 after the zeros chunk) or at power-up, where the
       interface notes give 0. The stitcher ignores the first match, body and
       trailing lengths while ``ob_nomatch`` is high, so no top output
       changes. All 43 reports of a lane with no match gave a nonzero first
       length under the mutant and 0 without it. Only a bench that drives
       ``lzc_lane`` itself can catch it.
   * - 107 (control): bit 12 of ``extend_end`` stuck at 0 on every write
     - Timing only. ``extend_end`` passes 4,096 only while an extension
       confirms bytes past the segment end. With the bit lost, the cover
       falls to 64 or less for those last cycles, and hits enter the
       queue to be dropped when the extension completes, a small case of
       mutant 26. 21 of 274 lane reports changed, by 1 to 6 cycles, and
       never the slowest lane of a chunk.

Mutant 26 and the throughput figure
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Bench figure
     - Unmutated
     - Mutant 26
     - Mutant 23
     - Mutant 107
   * - ``test=workload``, ``LANE_CYCLES_MAX``
     - 4,704
     - 4,898
     - 4,707
     - 4,704
   * - ``FIGURE lane_bytes_per_cycle``
     - 0.871
     - 0.836
     - 0.870
     - 0.871
   * - Slowest lane of the zeros chunk
     - 4,605
     - 4,640
     - 4,628
     - 4,605
   * - Slowest lane done in time, over the twelve runs
     - 4,740
     - 4,944
     - 4,740
     - 4,740

The plan's bound on the lane is its deadline, 5,484 cycles (0.745 bytes a
cycle), and the bench already fails a chunk that misses it without a stored
block. Mutant 26 costs about 4% on log text and 6% on the page chunks, and its
slowest lane stays 540 cycles inside the deadline. A chunk tuned to finish
within about 250 cycles of the deadline would catch it, but it would hold
the lane to a margin that the plan does not state, since its throughput
section gives estimates only. No such case was added.

Result
------

No test or case was changed, so the figures of the whole sign-off run stand:
mutants 26 of 30 (86.7%) and 18 of 20 in control logic (90%), coverage 100%
of lines (681 of 681) and of branches (421 of 421), and the workload figure
0.871. Of the six survivors, one is equivalent (5), one needs a miss count
that no segment reaches (25), one shows only at a lane port that the top
ignores (101), and three change only when a lane finishes (23, 26, 107). The
sign-off command was not run again.

Two gaps in the specification stand behind these. The plan gives the lane's
throughput only as the deadline and the measured 0.871, so a stated bound on
the workload's slowest lane (for example 4,800 cycles) would make mutant 26
testable. The lane ports' rule that ``ob_first_len`` is 0 in a lane with no
match can be checked only by a bench of the lane, which the lane's sign-off
configuration does not have.

The repaired lane
-----------------

The lane's function checks on the RTL with the three repairs (credits on
the extender's line stream, extender and encoder taking turns at the port)
caught 24 of 30 mutants of the draw of all logic (bar 85%) and 18 of 20 in
control logic. The six survivors were 5 (the tag bit, as above), 25
(``extend_pairs_left - 9'd1`` becomes ``- 9'd0``), 26 (``choose_candidate &
grant`` stuck at 0 where ``extend_credit`` is updated, so credits are never
spent), 27 (bit 13 of ``16'd1 << skip_shift``, as 25 above), 29
(``extend_ready`` stuck at 0 in ``pair_cover``, as 26 above) and 30
(``extend_epoch`` stuck at 0). The locked bench was then the only bench of
the lane's configuration.

We wrote 25, 26, 29 and 30 by hand into copies of the RTL under the build
folder and ran the throughput bench of the top on each, with every lane
mutated. Each chunk of that bench holds one busy segment in lane 3 or in the
last lane and quiet segments elsewhere, so ``LANE_CYCLES_LAST`` is the busy
lane's count. A trial bench of the same kind ran 85 more chunks, in the
middle and in the last lane:

* records of 16 to 256 bytes with one byte in 40 replaced
* a page of 256 to 1,024 bytes repeated with one byte in 60 to 400 replaced
* table pages, and a 37 or 100-byte pattern repeated
* symbol or quiet data whose last match runs to the room limit, some with a
  literal run of 100 to 600 bytes before it (for 25 alone)

.. list-table:: ``LANE_CYCLES_LAST`` at seven lanes
   :header-rows: 1

   * - Chunk
     - Repaired RTL
     - 25
     - 26
     - 29
     - 30
   * - ``records24_middle``
     - 4,507
     - 4,507
     - 5,350
     - 5,484, stored
     - 4,507
   * - ``records40_last``
     - 4,683
     - 4,683
     - 5,484, stored
     - 5,484, stored
     - 4,683
   * - ``records200_middle``
     - 4,390
     - 4,390
     - 4,948
     - 5,484, stored
     - 4,390
   * - ``log_middle``
     - 4,222
     - 4,222
     - 4,516
     - 4,862
     - 4,222
   * - ``records128_middle``
     - 4,406
     - 4,406
     - 4,997
     - 5,484, stored
     - 4,403, 4 bytes differ
   * - ``pages1024_middle``
     - 3,983
     - 3,983
     - 4,018
     - 4,665
     - 3,983, 12,274 bytes differ
   * - ``pages1024_last``
     - 3,967
     - 3,967
     - 4,002
     - 4,649
     - 3,967, 47 bytes differ
   * - the four ``symbols`` chunks
     - 4,765 to 5,037
     - equal
     - equal
     - equal
     - equal

* 26 streams each extension to its room limit on the two credits it starts
  with, as the lane did before the repair. It cost 843 cycles on
  ``records24_middle`` and sent ``records40_last`` stored.
* 29 lets the hits inside an extension into the queue, as 26 above did, and
  now sends most record chunks stored.
* 30 changes blocks. An extension's line reads run two or more pairs past
  the match end, and when the next extension starts before they return,
  they are taken as its own compares. Of the 65 trial chunks only the
  128-byte records and the 1,024-byte pages with one byte in 60 replaced
  showed it.
* 25 changed no block and no count in any of the 97 chunks. The stream runs
  on past the room limit only while credits are left, and only in a match
  that reaches that limit, which is a lane's last. No chunk that we tried
  had a read of the lane wait for those pairs long enough to move its end.

The bench now fails a chunk whose slowest lane takes more cycles than the
repaired RTL's own count for it. The counts are equal at seven and eight
lanes, and ``tests/gen_top_cases.py`` writes each one into its case file's
header. A new run ``test=extensions`` holds the 128-byte records and the
1,024-byte pages in lane 3 and in the last lane, and the lane's sign-off
configuration runs the bench's four runs as an extra bench.

.. list-table:: Mutants check of the lane, ``--only lock,design,bench,coverage,mutants``
   :header-rows: 1

   * - Benches
     - All logic (bar 85%)
     - Control logic (bar 70%)
   * - Locked bench alone
     - 24 of 30 (80.0%)
     - 18 of 20 (90.0%)
   * - With the throughput bench
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)

The throughput bench caught 26 and 29 in ``test=records`` and 30 in
``test=extensions``. Survivors are 5, 25 and 27, and 105 and 110 in control
logic (the encoder's ``first_length`` and bit 12 of ``extend_end``, as 101
and 107 above). Lock, design, bench and coverage passed, with 100% of lines
and branches, and the workload gives 0.959 bytes a cycle. At a release only
the locked bench counts, which gives 80.0% of the draw of all logic, below
the bar.

``make top-benches`` then ran the bench's four runs at seven and eight lanes,
and all eight passed. In the same run the four full deadline sweeps failed
at both lane counts, since none reached every count from 5,476 to 5,483 (for
example 5,477 to 5,479, 5,481 and 5,483 not reached in a middle lane with
the stitcher free). That bench and its segments were not changed here. The
crossings sweeps and both crossing benches passed.
