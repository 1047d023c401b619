ci: fresh-clone runs of make ci
===============================

Every run below is ``.ci/run`` from an empty build folder in a fresh clone,
and every part passed in each of them.

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 26

   * - Commit
     - Conditions
     - Time
     - Longest part
   * - 4a4ffd4
     - layout and sign-off runs beside it, load average 8 to 18 on 15
       cores, empty HOME
     - 907 s (15 min)
     - the top's function checks, 900 s
   * - 02e754c
     - inputs to CI those of release 1.0 (the commits after it hold run
       records only), lowered priority beside a whole sign-off run, load
       14 to 22
     - 1,499 s (25 min)
     -
   * - 7f974ae
     - otherwise idle machine, empty HOME
     - 759 s (12.7 min)
     - the top's function checks, 759 s
   * - f791f73
     - the patched bench of release 1.1 as a part of its own
       (``bench-top-eco``, 120 s), lowest priority beside the release run of
       release 1.1 on 14 cores, empty HOME
     - 1,389 s (23 min)
     - the top's function checks, 1,380 s
   * - b153962
     - the 6- and 8-lane runs as a part of their own
       (``bench-top-eco-lanes``, 84 s), otherwise idle machine, empty HOME
     - 716 s (12 min)
     - the top's function checks, 707 s
   * - f47f15f
     - release 1.2, with the 1.15 GHz grade's lane through placement
       (``lane-place-fast``, 197 s) and sign-off's early run on it
       (``early-lane-fast``, 114 s) as parts of their own; the last seven
       minutes of release 1.1's release run beside it, then an otherwise idle
       machine, empty HOME
     - 1,117 s (19 min)
     - the top's function checks, 756 s

The top's function checks run on nine cores and are the longest part. The
other parts run one at a time beside them, with six cores for each sign-off
run, so at 4a4ffd4 the same checks and mutant draws as before took about a
third of the 42 minutes of commit f39a86b.
