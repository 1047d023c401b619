Run record rtl-repairs: lane throughput, deadline decision and crossings
=======================================================================

Three faults of the RTL were seen at the top's ports, at seven and eight
lanes, in every release from 1.0 to 1.3. The repairs are in the RTL that
release 1.4 is built from, and each has a top bench of its own under
tests/top that fails on the RTL of those releases (commit b2e2b5c) and passes
on the repaired RTL. The figures below come from the lane bench
(tests/lane/run_lane.py with segments made by a scratch generator, not
committed), from the top benches (``make top-benches``) and from the benches
of each crossing alone (``make crossing-benches``).

Lane throughput
---------------

On a segment of random bytes over two to four symbols (about 850 matches of
mostly 4 to 6 bytes) the lane was still running at the deadline every time,
and records of 24 to 40 bytes with one byte in 40 changed were often late.
The port was the limit. The extender read both lines of every queued
candidate ahead of the resolved cover, at most eight at once, and about 1,900
of its 2,390 reads by the deadline were dropped after the read. The fixed
priority of the port arbiter gave the encoder 4 requests in 5,484 cycles, and
an extension stopped the scan and streamed line pairs for a whole round trip.

- The port arbiter serves the hasher first, and the extender and the encoder
  in turns when both ask.
- Up to 16 candidate checks are in flight, each in a slot, and the current
  bytes come from the pair queue by the slot. A candidate whose first line
  holds at least five of its bytes reads that line alone, and the second only
  if the first compares equal to its end, or at once when the port is idle.
  After two failed checks in a row every candidate reads both lines, which
  keeps a failed check at the plan's cost of two requests.
- The scan dispatches while an extension runs, and the extension's line pairs
  go out on credits, two at first and two more for each pair that compares
  equal.
- The encoder copies the leading literals during the search, up to the point
  below which no match can start.

One attempt was dropped: holding the entries within four bytes of an older,
unresolved candidate forced 195 to 337 restarts a segment and took 6,762 to
8,191 cycles, since after a match longer than 4 bytes the held entries are
the true next starts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lane bench, lanes 0, 3 and 6 of seven, every run equal to the model
     - Before (cycles)
     - After (cycles)
   * - Two to four symbols, 20 seeds each (requests 5,047 to 6,710 before,
       3,980 to 4,849 after)
     - 5,875 to 7,842
     - 4,573 to 5,131
   * - Records of 16 to 256 bytes, 8 seeds each
     - 4,196 to 5,864
     - 4,135 to 4,759
   * - Log text (lane bench cases text0 to text3)
     - 4,579 to 4,704
     - 4,189 to 4,252
   * - Workload figure ``lane_bytes_per_cycle``, seven and eight lanes
     - 0.871
     - 0.959 and 0.961

On the two to four symbols 1,883 to 2,486 checks are still read only to be
dropped, because about three matches are in flight during one check; the
worst segment ends 353 cycles before the deadline. The lane's synthesis gives
30,335 cells against 29,822 before.

Deadline decision
-----------------

A lane done at counts 5,479 to 5,483, or the last lane at 5,482 and 5,483,
was sent stored. A lane's ``sts_done`` waited for its predecessor's handoff,
three register stages after the predecessor was done, and the stitch plan
took the done flags in the cycle of ``ctl_stop``. ``sts_done`` now reports
the lane's own segment, and the stitch plan takes the flags at slot cycle
5,486, when a lane whose count stopped at 5,483 shows done and a lane that
counts 5,484 does not. The handoff leaves one cycle after the count stops.
The fetch reads the first lane with a match at 5,487 with a skip of 0 and
the others from 5,488, when every ``ob_skip`` has settled, and the first
token is ready at slot cycle 5,498, one cycle before it is needed. Counts are
read after they stop, so a late lane 0 reads 5,484 without the correction
that the RTL patch of release 1.1 made; the patch now adds the lane number
alone.

Before the repair the deadline bench (``lzc_deadline_tb``) stored blocks at
counts 5,479 to 5,482 of a middle lane and 5,482 and 5,483 of the last lane,
at seven and eight lanes. After it, the bench's full sweeps reach every count
from 5,476 to 5,484 in a middle lane (38 chunks) and the last lane (21
chunks), with the stitcher free and busy, at seven and eight lanes. Every
count up to 5,483 gives a compressed block that decodes to the chunk, and
5,484 a stored block counted in ``STORED_TIMEOUT``. The bench finds the
counts by a failed candidate check placed at a fixed byte after a prefix of
failed checks, which fixes the skip step behind it, and scans the prefix
length before it; without that anchor the count jumped by up to 60 cycles
from one prefix length to the next on the repaired lane. Its short runs, which
sign-off repeats for every mutant, take the calibrated shapes for 5,483 and
5,484 and fail on any other count. With the fault that takes the decision a
cycle early both short runs fail, and with the fault that makes a lane's done
wait for the handoff the middle lane's run fails (the last lane has no
successor to delay).

Crossings after a lone reset
----------------------------

After a reset of one domain alone a crossing could run with three toggles in
its loop, at three times the normal rate, and the receiver then took the held
copy while it was rewritten, so a later ``CLEAR`` could be lost. Each side of
both crossings now holds its own node of the loop through its reset and for
15 of its cycles after it, and the sender writes its held copy only when a
transfer starts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bench
     - Before
     - After
   * - Each crossing alone, 48 lone resets (transfers in 2,000 AHB cycles,
       takes less than one core period after a rewrite)
     - up to 1,033, 3,870 (configuration) and 263 (counters)
     - 505 to 506, none
   * - Top, 96 lone AHB resets and 96 core resets a run, each followed by
       three ``CLEAR`` rounds and a ``SKIP_SHIFT`` write
     - ``CLEAR`` lost after 2 to 7 resets in 96
     - none lost

The first transfer after a lone reset completes 15.1 ns (configuration) and
21.0 ns (counters) after a core reset ends, and 34.7 ns and 31.9 ns after an
AHB reset, in the bench of each crossing alone with the reset applied
directly to the module.

Not checked
-----------

- The lane's throughput was measured on scratch segments in the lane bench;
  the committed cases are those of the top's throughput bench.
- The crossings benches catch the fault of the unrepaired RTL in 2 to 7 of
  96 resets, at the phases that their clocks give. The runs are
  deterministic, but another phase could show it elsewhere.
- An AHB reset during a transfer that carries a ``CLEAR`` can now deliver the
  clear twice as well as lose it (Launet-LZC interface, section "Resets").
