Launet-LZC design review
========================

The plan was reviewed before design work by engineers who had no part in it,
and again after its first fixes (R14 to R17), by working concrete cases through
it. Each finding is fixed in the plan and the interface notes as shown, and the
results of the covering runs are recorded in the runs table (runs/).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - Serious
     - The host sends chunks back to back at one beat a cycle. The second
       chunk's last beat arrives while the first is still compressing, so its
       output would start about 8,950 cycles after that beat instead of 5,501.
     - Framing by beat count. The splitter holds ``s_axis_tready`` low before
       a final beat until the previous slot is in its last cycle and the
       output half is free, so a slot always starts in the cycle after the
       final beat.
     - ``test=back_to_back``, which checks that every block starts 5,501
       cycles after its final beat
   * - R2
     - Serious
     - A lane with random data finds no match. The stitcher writes a token and
       a first match that does not exist, and the corrupt block is not marked
       stored.
     - A no-match flag in the descriptor. A literal run spans every following
       lane without a match, its length is summed from the descriptors before
       the token is written, and a run that reaches the chunk end is the final
       one.
     - ``test=random_lanes``, random segments in lanes 0, 3 and 6 and in
       every lane, decoded and compared with the model
   * - R3
     - Serious
     - A 300-byte literal run between two matches needs its token and length
       bytes ahead of the literals, but its length is unknown while the
       literals pass, and the output macros have no write mask for a later
       patch.
     - The encoder reads each literal run again from the window once the
       closing match is known and writes the whole sequence in order.
     - ``test=literal_runs``, runs of 14, 15, 16, 270 and 4,096 bytes across
       line boundaries
   * - R4
     - Serious
     - A stale way of the previous chunk is shifted back into a bucket by an
       insert and matched, giving a negative offset. After a missed slot the
       previous chunk's last write-back can also reach position 0.
     - A 3-bit fill count for each bucket, cleared at slot start with the
       bypass register and any write-back in flight. The extender rejects a
       candidate at or above the position.
     - ``test=stale_hash``, and the assertion that no emitted offset is 0 or
       beyond its position
   * - R5
     - Serious
     - After a core reset the top takes a beat before lane 0 leaves reset.
       The beat is lost and stale bytes are compressed without an error.
     - ``s_axis_tready`` rises only when every lane reports ``sts_ready`` and
       the first configuration copy has arrived.
     - ``test=core_reset``, the assertion that no window write reaches a
       lane in reset, and the four-state check, in which no control output
       of either level is unknown after reset
   * - R6
     - Serious
     - ``ahb_hresetn`` taken through a two-flop synchronizer keeps the slave
       in reset for two edges after release, so a write in the first cycle
       after reset is lost with an OKAY response.
     - ``ahb_hresetn`` is used as a synchronous reset and timed as an AHB
       input.
     - ``test=ahb_reset``
   * - R7
     - Serious
     - After an AHB reset with no later write the core keeps the old
       ``SKIP_SHIFT`` for good. Writes one AHB cycle apart during a transfer
       are lost or torn.
     - The configuration handshake runs continuously from a copy frozen at the
       start of each transfer. The core's copy resets to the register reset
       values.
     - ``test=config``
   * - R8
     - Serious
     - At 34,000 cells a lane, six lanes come nearest 224,000 cells, but the
       chunk length, bank decode and die were drawn for eight.
     - Beat count, framing, bank decode, scan width and handoff chain derive
       from ``LANES``, and the floorplan is drawn for the chosen count.
     - ``test=framing``, with the chunk derived from the design's ``LANES``,
       the synthesis record of the ``LANES`` choice in runs/ (seven lanes),
       and the scan shift check through all 36 chains of the engine
   * - R9
     - Minor
     - About 1,441 wires cross the spine centre against 2,187 M4 and M6
       tracks of a 60 µm spine (66%), on the layers the crossbar also needs.
     - Spine of 70 µm (2,552 tracks) and a die of about 640 × 350 µm.
     - Global route of the top: 17 edges over along the lane pin edges in
       run top-09, none in runs top-11 and top-12 with part of M2, M4 and
       M6 reserved
   * - R10
     - Minor
     - (4,200 + 6,180) / 19,800 µm² is 52.4%, not 52%.
     - Lane core of about 150 × 133 µm. The outline is set at RTL freeze from
       the synthesized area.
     - Utilization of the placed lane by the floorplan check, 52.9% on run
       lane-06 (53.1% on run lane-14)
   * - R11
     - Minor
     - A long match needs a candidate line and a current line for every 16
       bytes through one port, so it sustains 8 bytes a cycle, not 16.
     - The plan states 16 bytes compared a cycle and 8 sustained.
     - ``test=workload``, figure ``lane_bytes_per_cycle``
   * - R12
     - Minor
     - The hop from the spine centre to the far lane is about 345 µm, not
       under 300 µm.
     - The plan states about 350 µm, about 225 ps at SS.
     - Placed timing of the top at SS, every spine hop met by at least
       100 ps in run top-05. Routed, +44.1 ps at sign-off of run top-13
   * - R13
     - Minor
     - Lane ports reach the spine registers with no logic, so skew between
       the levels turns into hold buffers at FF.
     - None. The registered ports keep the round trip at 10 cycles, and the
       hold buffers are the accepted cost. Listed as a risk.
     - Flat hold timing at FF across the hierarchy, by the project's own
       script on runs lane-14 and top-13: +1.8 ps in both modes
   * - R14
     - Serious
     - A read that loses crossbar arbitration is overtaken or overwritten by
       the lane's next read, because the loss is decided at the spine centre
       and the lane would learn of it only around cycle 4.
     - A queue of 8 requests for each lane at the spine centre, served in
       order, with 8 credits in the lane. An uncontended request passes its
       empty queue in cycle 2.
     - ``test=contention``, and the assertion that an uncontended read takes
       at most 10 cycles, seen to fail with a deliberate extra stage
   * - R15
     - Serious
     - Reads still in flight when a lane misses its deadline are answered in
       the next slot and taken as answers to new requests.
     - The half bit travels with every request and response. A queued request
       of the other half is dropped and a response of the other half is
       discarded.
     - ``test=contention``, and ``test=stale_hash`` with a chunk after one that
       missed its deadline
   * - R16
     - Serious
     - One framing error, or a core reset in the middle of a chunk, leaves
       every later chunk misaligned with the host.
     - An early ``tlast`` discards the partial chunk and restarts the count. A
       missing ``tlast`` discards the chunk and every beat through the next
       ``tlast``. Both are counted.
     - ``test=framing`` and ``test=core_reset``
   * - R17
     - Serious
     - The search has no workable rule for the ten cycles of a candidate
       check. Waiting costs 6,656 cycles for 512 short sequences, more than a
       slot, and running on without waiting loses matches.
     - The hasher runs ahead and queues each hit with its candidate in order.
       The extender drops entries inside a confirmed match, and the skip step
       uses results with a lag of 8 positions.
     - ``test=workload``, figure ``lane_bytes_per_cycle``

Closure findings
----------------

A later review of the signed-off build (commit 140f1d6: documents,
constraints, scripts, run records and pictures) found six items. Each is
answered as shown, and the answer is covered by the run or check named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - ID
     - Finding
     - Answer
     - Covered by
   * - C1
     - The lane outline was sized on an earlier netlist and measures 53.1%
       placed on the frozen one. The floorplan check took 52% within 2
       points, which would also pass 54%.
     - The core is drawn again from lane-14's placed area at 52.0%, and the
       check holds 52% within 0.5 points. It fails on lane-14's placement
       (53.13%) and passes on lane-15's (51.99%).
     - ``make lane-check-floorplan``; the die area goal in sign-off; runs
       lane-15 and lane-16
   * - C2
     - Hold inside the lane was +1.8 ps at FF, and flat hold across the
       hierarchy was the same path.
     - The endpoints that set it were scan inputs fed by flops under another
       clock gate. The chains are now ordered by clock gate, and the repair
       keeps 14 ps of margin.
     - ``make hold-census``, before and after (run record lane-16); sign-off
       slack; own flat timing
   * - C3
     - Skew across the hierarchy was 88.4 ps of 100 ps at SS, because the
       lane clock pins spread 20 to 40 ps once extracted.
     - A stage after detailed routing balances the lane clock pins on
       extracted wires (flow/top/lane_clock_trim.tcl).
     - Own skew check at SS, FF and TT (run record top-21)
   * - C4
     - The lane carried about 5,460 hold buffers, 13% of its placed cells.
     - 4,244 of them served scan inputs. With chains ordered by clock gate
       the lane carries 2,364.
     - ``make hold-census`` (run record lane-16)
   * - C5
     - The sign-off DRC samples a fifth of the windows.
     - Further draws with ``--seed 1`` to ``--seed 4`` on both levels' final
       databases, each recorded.
     - Run records lane-16 and top-21
   * - C6
     - ``.ci/run`` took 42 minutes, 26 of them in the top's function checks.
     - The top's function checks run beside the other parts, which run one
       at a time, with pinned core counts. No part, run or mutant draw was
       dropped.
     - The measured time in the README

Release 1.1 ECO
---------------

The lane number in ``LANE_CYCLES_LAST`` and ``LANE_CYCLES_MAX`` is made as an
ECO on the routed top of release 1.0 (run record eco-5). The ways the change
or the ECO could go wrong are listed with the check or test that covers each.
E1 to E9 were worked through before the ECO was routed; E10 was found by the
patched bench on the first patch, and E11 by a fault that the bench first
missed. Seven faults of the new logic stand in the ECO's configuration, and
the sign-off faults check plants each of them (run record eco-lanes).

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - ID
     - What could go wrong
     - Answer
     - Covered by
   * - E1
     - The counts of a chunk arrive starting at the first lane with a match
       and wrap round to lane 0, so keeping the first of equal counts gives
       the wrong lane on a tie.
     - The running lane is replaced on an equal count when the new lane
       number is lower (eco/rtl.patch).
     - ``test=lane_tie``: lanes 1, 2 and 4 tie while the fetch starts at
       lane 3, two-lane ties, and a tie of lanes stopped at the deadline;
       ``test=lane_deadline``
   * - E2
     - The lane field of a snapshot comes from another chunk than its count.
     - Count and lane are written in the same core cycle, cleared together
       and held and copied by the same registers of the counter crossing.
     - The lane tests of the patched bench read both registers throughout
       each chunk and fail on a word whose count and lane are not those of
       one chunk, across a ``CLEAR`` and each reset alone
       (``test=lane_max``, ``lane_clear``, ``lane_core_reset``,
       ``lane_ahb_reset``)
   * - E3
     - The patch misses a register whose function changed, because the
       functions are compared on random patterns: the top bits of the
       completed count change only on a carry through every lower bit.
     - A register that reads a new register counts as changed, and the
       result is proved against the patched netlist and the patched RTL.
     - Sign-off equivalence (equiv and rtl) of the ECO's configuration
   * - E4
     - An existing gate that gives the same values as a new one on the random
       patterns is reused, but differs where two counts are equal: the lane
       select of the tie rule did exactly that.
     - Every reused gate must have the same cone inputs and be proved equal
       by the solver; the tie selects were rejected (runs/eco-5_edit.txt).
     - Sign-off equivalence; the cone log
   * - E5
     - The lane number starts in the stitcher, 435 um from the counters: with
       one gate driving the whole wire, setup missed by 320 ps at SS and 59
       pins broke the slew limit (run eco-1).
     - Taps at the nearest buffer of a signal that already crosses, chains of
       repeaters for the rest, and SLVT twins for new cells on paths under
       10 ps of margin.
     - Sign-off slack and electrical of the ECO (run record eco-5)
   * - E6
     - Legalizing the new cells moves a cell of the signed-off top, or the
       ECO grows beyond the change.
     - Every start cell is locked during legalization; the ECO's own goals
       bound cells added, removed, resized and moved, and rerouted nets.
     - Sign-off frozen check and goals of the ECO
   * - E7
     - The new flops stay off the scan chains, or a chain loses its order or
       its ports.
     - Each new flop is stitched in ahead of the scan input that follows the
       nearest flop of its clock.
     - Own scan shift check on the ECO'd netlists; frozen ports and pins
   * - E8
     - A new flop's clock leaf or scan enable net is overloaded, or its scan
       link misses hold.
     - The new flops join the leaf and scan enable net of their nearest
       neighbour and are checked for capacitance, slew and hold in both
       modes.
     - Sign-off electrical, clocks and slack; own skew check; hold census of
       the top (run record eco-5)
   * - E9
     - The hand-off views of release 1.1 change the top's footprint or pins.
     - The ECO touches no port, pin or outline, and the top's LEF of release
       1.1 must equal release 1.0's.
     - Frozen ports, pins, pin order and outline; ``make handoff-eco``
   * - E10
     - Lanes that miss the deadline should all count to it, but when the
       stitcher is free at the deadline lane 0's count is read a cycle early
       (5,483), so a tie of late lanes 0 and 3 gives lane 3. Release 1.0's
       count had the same cycle missing.
     - The stitch plan completes the count of a lane fetched in the deadline
       cycle that is not done.
     - ``test=lane_deadline``, which failed on the first patch
   * - E11
     - The completion of E10 is also given to a lane fetched in the deadline
       cycle that finished in time, whose count then reads one cycle long.
       Lanes done in time are checked only by the bounds of their count.
     - The completion is given only to a lane that is not done.
     - ``test=lane_first`` sends ``lane_second``, the segment of
       ``lane_first`` in lane 1, whose count must equal ``lane_first``'s;
       fault ``eco_short_count_in_time``

Release 1.2 speed grade
-----------------------

Release 1.2 adds the 1.15 GHz grade (Launet-LZC plan, section "The 1.15 GHz
grade"). Its RTL, bench, outlines and pins are those of release 1.1, so only
the implementation at 0.870 ns can break it. The ways it could go wrong are
listed with the check that covers each and its result on the grade's lane
(run lane-f1, whole run lane-f1w) and top (run top-f3, whole run top-f3w with
top-f3p), as recorded in run record grade-fast. G12 was found by the
grade's first top run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - ID
     - What could go wrong
     - Answer
     - Covered by
   * - G1
     - Hold at FF loses margin. Repair at the shorter period adds SLVT and
       larger cells, whose shorter clock-to-output speeds up the short paths
       too, and the period gives nothing back at FF.
     - Hold is repaired in each level's flow with the margins of the
       1.06 GHz grade. Sign-off gives +9.0 ps in the lane and +6.9 ps at the
       top at FF in both modes (+11.8 and +8.2 ps at 1.06 GHz), and flat
       timing across both levels +6.9 ps.
     - Sign-off's timing check on ``lzc_lane_fast`` and ``lzc_top_fast``;
       own flat timing at FF (``make GRADE=fast own-flat-timing``)
   * - G2
     - The static drop grows with power at the faster clock. Scaled by
       943/870, the lane's 0.773% of run lane-16 comes to about 0.84%, over
       the 0.8% share of the 1.06 GHz grade.
     - The 2.5% is shared anew, 0.95% to the lane and 1.55% to the top, with
       macro powers of 1.96 and 2.61 mW. Sign-off measures 0.855% in the
       lane and 1.44% on VDD and 1.21% on VSS at the top.
     - Sign-off's IR check on ``lzc_lane_fast`` (lane-f1w) and
       ``lzc_top_fast`` (top-f3p)
   * - G3
     - The 470 ps input budget does not scale, so the path from
       ``s_axis_tvalid`` to the splitter's write registers loses the whole
       73 ps. On eco-5 it goes from +61.5 ps to −11.5 ps before any work,
       with 18 failing endpoints from ``s_axis_tvalid`` and ``s_axis_tdata``.
     - The budget is kept, since the host side does not move, and the path
       is closed in the grade's layout of the top, with the pins of release
       1.1. It is the top's worst path at sign-off, +24.8 ps at SS.
     - Sign-off's port budget and timing checks on ``lzc_top_fast``; own
       flat timing at SS; the worst-path excerpts of the grade
   * - G4
     - The 380 ps output budget does not scale either, so the stitcher's
       paths to ``m_axis_*`` lose 73 ps.
     - On eco-5 they keep +53.2 ps at 870 ps (+126.2 ps at 943 ps), and no
       ``m_axis_`` path is among the top's worst at sign-off.
     - Sign-off's port budget and timing checks on ``lzc_top_fast``
   * - G5
     - The held data of the configuration and counter handshakes must settle
       before the synchronized request is seen. A bound left at 943 ps in
       one mode would let it settle later than one core period of the grade.
     - Every max delay of the crossings and of ``rst_n`` takes the period
       that the grade's constraints set once, in func and shift mode. The
       request passes two synchronizer flops, so the data has at least one
       core period to spare.
     - Sign-off's sdc check on ``lzc_top_fast``, whose limits hold the
       longest max delay to 0.870 ns (``max_delays_ns`` recorded as 0.87);
       its crossings check; ``test=config``
   * - G6
     - The top is timed through the lane's views. A view written with several
       corners loaded gives the fast view the slow corner's clock-to-output,
       so hold at FF looks better than it is. A top that read the 1.06 GHz
       views would be timed against another lane.
     - Each view is written in a session of its own for its corner (slow,
       fast and typical) from the grade's routed lane, and the grade's top
       and its sign-off configuration read the views and GDS under
       build/fast. The lane's LEF of run lane-f1 equals that of the 1.06 GHz
       grade.
     - Sign-off's levels and corners checks on ``lzc_top_fast``; own flat
       timing at FF, which times the netlists of both levels without views;
       the timing-model checks of ``make handoff-fast``
   * - G7
     - At 566 ps to the top and 276 ps to the lane, the lane port split could
       leave either side short, or the lane's constraints and its sign-off
       configuration could split the paths differently.
     - Both take 65% of the period (35% for ``scan_en`` and ``scan_mode``),
       the sign-off configuration as a share of the period, so they agree at
       any period. The lane's worst port path is +26.1 ps at sign-off.
     - Sign-off's port budget check on ``lzc_lane_fast``; own flat timing at
       SS across both levels (+31.2 ps)
   * - G8
     - Repair at the shorter period swaps cells to SLVT and could pass 35% of
       the cells of a level or of the whole, with more leakage.
     - The limit stands. The grade uses 4.6% in the lane, 11.5% at the top
       and 5.8% in the engine (4.0%, 6.6% and 4.4% at 1.06 GHz).
     - ``make GRADE=fast own-slvt`` on the sign-off DEF of both levels
   * - G9
     - The grade's build reads the 1.06 GHz constraints or settings, or the
       changes made for the grade alter the build of releases 1.0 and 1.1,
       whose DEF, netlists and SPEF must equal those of runs lane-16, top-21
       and eco-5 byte for byte.
     - The period is set in one file that only the grade's constraints read,
       and the shared constraints take it and clear it, so that they keep
       943 ps without it, even when read after a grade's file in one
       session. The grade's stage settings and pin places are read only with
       ``GRADE=fast``, which builds under build/fast, and the 1.06 GHz top's
       flow leaves them out of its input hash.
     - The 1.06 GHz builds were redone after each change of the shared
       constraints and gave the same DEF, netlists, SPEF, SDC and lane views
       byte for byte; the release run of f47f15f, whose ``make signoff-1.1``
       gave SIGNOFF PASS at both levels and rebuilt them byte for byte too;
       sign-off's sdc check of the grade's levels, which compares the period
       with the limits
   * - G10
     - The 100 ps skew limit is a larger part of the shorter period, and the
       registers of run lane-f1 spread 45.8 ps at SS, more than the 40 ps
       that the lane keeps of it.
     - The limit is not relaxed. The top keeps the stage after detailed
       routing that balances the lane clock pins on extracted wires. Across
       both levels the skew is 61.8 ps at SS, 53.5 ps at FF and 53.6 ps at
       TT, so the lane's excess stays within the margin.
     - ``make GRADE=fast own-skew`` over every flop and SRAM clock pin of
       both levels; sign-off's clocks check of the port registers
   * - G11
     - The top's hold at FF was +8.2 ps in release 1.1 (the scan link
       ``held[136]`` to ``held[71]``, run eco-5). A new layout with more SLVT
       cells or faster lane views could lose it.
     - The grade's top is laid out anew with the same hold repair and
       margin. Its worst hold is the packer's scan link ``held[30]`` to
       ``held[246]`` at +6.9 ps, 1.3 ps thinner, with 5,092 hold buffers
       against 3,040. It stays an open item of thin margin.
     - Sign-off's timing check (hold at FF) on ``lzc_top_fast``; own flat
       timing at FF
   * - G12
     - A top laid out anew lets the placer order the pins within the spans
       that ``flow/top/pins.tcl`` gives each group, so the grade's pins, and
       with them the chip's floorplan, would differ from release 1.1's.
       Run top-f1 moved 292 of the 463 signal pins by up to 22.8 µm.
     - The grade places every pin from a copy of release 1.0's placement,
       which release 1.1 kept (``flow/top/pin_places.tcl``, written by
       ``make top-pin-places`` and committed), and leaves out the placer's
       pin placement.
     - ``make handoff-fast``, which fails unless the top's LEF equals
       release 1.1's but for its title line (run top-f3: equal); sign-off's
       placement and goals checks of the outline

Release 1.3 eight-lane derivative
---------------------------------

Release 1.3 builds the engine with eight lanes in the die of release 1.1
(Launet-LZC plan, section "The eight-lane derivative"). The plan's section on
the derivative was read against the requirements, its budgets and its edges
before any layout. D1 turned out not to be a fault and D2 is minor. D3 is
carried over from releases 1.0 to 1.2, whose pins stay as they are. These
were worked through and found to hold:

* the die and channels, and the pins on the west (171) and east (188) edges
  within the spine's rows
* 40 scan chains, and lane 7's crossbar hops mirroring lane 0's
* a static IR drop at the top of about 1.51% of 1.7%
* lane clock balancing by query
* at ``LANES = 8``, the last lane's match limits, 16-bit run lengths for a
  32,768-byte literal run, the beat count ending at 2,047, the stitcher's
  runs ready by slot cycle 5,496, and a stored block of 2,057 beats inside the
  slot

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 26 20 14

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - D1
     - None
     - The top at eight lanes synthesizes to 34,299 cells (``make
       GRADE=lanes8``), above the locked ``cells`` of 32,000 and 2.1 times the
       16,000 estimate.
     - Not a fault. The size check allows 1.5 times ``cells``, 48,000, and
       34,299 is 71% of it. The planned size is the size measured at RTL
       freeze, and the top is neither cut nor padded.
     - Sign-off's size check on ``lzc_top8``; own cell census of the
       derivative
     - Closed: size check passes
   * - D2
     - Minor
     - With four lanes on each side of the crossbar, about 1,540 wires cross
       each cut beside it, 60.3% of the 2,552 M4 and M6 tracks, over the 60%
       planned. The die can grow by only 1.87 µm under 276,000 µm².
     - The budget is restated in the plan and the spine stays 69.93 µm. The
       global route's reserves of release 1.1 are kept (5% of M4 and M6, 10%
       of M2), and the first trial is a global route of the eight-lane top,
       made before its pin map is final.
     - The first global-route trial of the eight-lane top, with its overflow
       and congestion map in run record lanes8
     - Closed: no overflow at global route (lanes8-1), routing check passes
   * - D3
     - Minor
     - The top's buses of releases 1.0 to 1.2 stand in the placer's order
       (``s_axis_tdata`` reverses its order 86 times over 128 pins,
       ``m_axis_tdata`` 57, ``ahb_hwdata`` 28), so a neighbour's bus crosses
       itself in the channel. They are kept in 1.0 to 1.2 so that the LEF
       stays equal.
     - The derivative's pins are placed by ``flow/top/pins_in_order.tcl``,
       which finds them by query and puts each bus in bit order along its
       edge. It stops on a pin placed twice or left out.
     - The pin-order check of the derivative's floorplan, which holds every
       bus in bit order along its edge and must be seen to fail on one pair
       swapped
     - Closed: pin-order check passes, and fails on the swapped pair

Status at the release run of release 1.3 (commit f59e5f6, run lanes8-5's
layout, run record lanes8): the size check passes with 34,291 synthesized
cells (D1); the first global route had no overflow (D2, run lanes8-1); the
pin-order check passes on the derivative and fails on a swapped pair (D3);
every sign-off check of ``lzc_top8`` but mutants passes, and every own check
passes (D4 to D9). The statuses below are those of that run.

The ways the derivative could still go wrong are listed below with the run or
test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 32 28 22 13

   * - ID
     - What could go wrong
     - Answer
     - Covered by
     - Status
   * - D4
     - The west end of the spine is crowded. It holds the splitter's 60 µm
       region, the AHB block's 80 x 24 µm region under the channel between
       lanes 0 and 1, column 0's registers for lanes 0 and 7, and the
       stitcher's west read group (lanes 0, 1, 6 and 7), and the window write
       bus starts there. Cells and buffers that do not fit spill into the
       lanes' 12 µm pin strips, and the wires of two lanes meet at one column.
     - Each region is sized for its block alone and none reaches a lane's pin
       edge. The splitter's region (x 1.1 to 61.1 µm) and the AHB block's
       (x 139.7 to 219.7 µm) do not overlap. The top's synthesized cells take
       about 11% of the spine's rows.
     - The first global-route trial (overflow and congestion at the west
       end); sign-off's placement and routing checks on ``lzc_top8``
     - Closed: placement and routing checks pass
   * - D5
     - ``s_axis_tvalid`` fans out to the splitter's write registers after
       470 ps of input delay. It had +61.5 ps on run eco-5 with the splitter
       in the lower row's free place and its pins beside it. The splitter and
       the pins both move.
     - The splitter's region is at the spine's west end within the spine's
       height, and the stream's control pins stand at the middle of its data
       bus at the spine's mid-height, so the path keeps its length.
     - Sign-off's slack and sdc checks on ``lzc_top8``; own flat timing at SS;
       the derivative's worst-path excerpts
     - Closed: +25.7 ps at SS on ``s_axis_tdata[77]`` to the splitter, flat +15.1 ps
   * - D6
     - The stitcher's read select grows from seven lanes to eight. The select
       and the stitch plan's lane select were the high fan-out class of the
       1.15 GHz census, and ``ob_rd_data`` from lane 0 was the longest lane
       pin hop. Lane 7 now reads from the same column.
     - The west read group registers lanes 0, 1, 6 and 7 at the west end and
       the east group lanes 2 to 5, four inputs each, ahead of one OR at the
       stitcher. Each select bit still drives only its lane's 128 gates, and
       the flow's repair is left to buffer those nets.
     - Sign-off's slack check on ``lzc_top8``; own flat timing; the function
       by ``test=random_lanes`` and ``test=literal_runs`` at eight lanes and
       sign-off's bench and gatesim checks on ``lzc_top8``
     - Closed: bench and gatesim pass, slack passes
   * - D7
     - Lane 7's clock pin is left out of the balancing, so the spread of the
       lane pins, and with it the skew across the hierarchy, passes 100 ps.
       Lane 7 stands at the far west end, as far from the clock root at the
       centre as lane 0.
     - The tree stage (``flow/top/clock_balance.tcl``) and the trim after
       detailed routing (``flow/top/lane_clock_trim.tcl``) find the lanes by
       query, as every instance whose master is a block, so ``u_lane7`` is
       balanced and trimmed with no list to change. The trim prints a
       before-and-after row for every lane it found.
     - The trim's before-and-after table, which must list ``u_lane0`` to
       ``u_lane7``; own skew check over every flop and SRAM clock pin of the
       top and the eight lane copies; sign-off's clocks check; own flat
       timing at FF
     - Closed: the trim lists all eight lanes, skew 42.7 ps at SS
   * - D8
     - The window round trip under contention by eight lanes. Each bank now
       has eight requesters in its round-robin, and lane 6 reads bank 7
       when a match runs past its segment end, a bank that seven lanes did
       not have. An uncontended read could take more than 10 cycles, or a
       contended read could be lost or answered with another bank's line.
     - Arbitration, queues, credits and the bank decode derive from
       ``LANES``. The assertion fails any uncontended read that takes more
       than 10 cycles, and the configuration of ``lzc_top8`` plants a fault
       with one stage more (``round_trip_stage``).
     - ``test=contention`` with the eight-lane cases; sign-off's bench and
       faults checks on ``lzc_top8``; ``make GRADE=lanes8 figures``, the
       uncontended and contended round trip at the RTL, the lane netlist and
       the top netlist
     - Closed: 10 cycles uncontended, 20 contended at most, on the RTL and
       both netlists; the fault is caught
   * - D9
     - The top's static drop is scaled to about 1.51% with the eighth lane's
       current, but the lower-left corner, which held only the splitter and
       the AHB block, now holds lane 7's ten macros at the die's corner, so
       the local drop can grow faster than the total.
     - The mesh and bumps of the drawn die are kept (112 ``VDD``, 98
       ``VSS``), and the estimate leaves 0.19 points of the top's 1.7%.
     - Sign-off's power and IR checks on ``lzc_top8`` (run record lanes8)
     - Closed: 1.33% VDD, 1.12% VSS
   * - D10
     - A core reset shorter than the reset tree. The synchronizer releases
       ``ports_open`` two edges after ``rst_n`` rises, and the registered
       tree resets the splitter and the packer one or two edges later, so a
       short pulse could reopen the stream ports over logic that is about to
       be reset. The locked bench holds ``rst_n`` low for many cycles and
       never tries this.
     - A pulse low across one rising edge is safe, because the tree samples
       the closed ports at that edge. A pulse that rises again before any
       edge is not: the ports reopen one edge early and a beat is lost. The
       plan and the integration notes now ask for ``rst_n`` low across at
       least one rising edge. The RTL is unchanged.
     - The short-reset bench of ``lzc_top8`` (``tests/top8``, twelve pulses
       of one edge at every phase pair, with a block held on the output and
       with beats offered at the input), and the fault
       ``reset_sync_first_flop_without_reset``, which that bench catches
     - One-edge pulses pass. The pulse with no edge was seen to fail in a
       simulation outside the sign-off benches and is left to the
       integrator's reset rule
   * - D11
     - Mutant survivors at eight lanes. The locked bench catches 25 of the 30
       mutants that sign-off draws over the eight-lane design (bar 26).
     - The reset synchronizer's first stage losing its reset shows only under
       a short core reset (D10), which the short-reset bench catches. The
       other four change no output at the ports: a bucket tag bit is inverted
       alike where it is written and where it is compared, the hand-off's
       over count is read only with its valid bit, lane 7's extra idle reads
       of an output macro are never taken by the stitcher, and bit 29 of the
       stored-block count needs 2\ :sup:`29` stored blocks.
     - Sign-off's mutants check on ``lzc_top8`` with the short-reset bench
       as an extra bench; a release counts the locked bench alone
     - Open at the release bars of release 1.3

Release 1.4 repairs
-------------------

Three faults seen at the top's ports after release 1.3 changed the lane's
search pipeline and port arbiter, the deadline decision and both crossings
(run record rtl-repairs). The changed parts were read again against the plan,
their budgets and their edges, and the faults and what the repairs left are
kept here. P1 to P3 are the faults themselves, P4 to P6 what the reading of
the repairs found.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 26 20 14

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - P1
     - Serious
     - A lane with 4,096 random bytes over two to four symbols, or records
       of 24 to 40 bytes with one byte in 40 changed, is still running at
       the deadline, so compressible data is sent stored. The extender read
       both lines of every queued candidate ahead of the cover, the port
       arbiter starved the encoder, and an extension stopped the scan for a
       round trip.
     - The port rules of the plan's section "Throughput": the hasher first,
       the extender and the encoder in turns, a first line alone where it
       holds five of the candidate's bytes, up to 16 checks in flight,
       extensions on credits while the scan goes on, and the leading
       literals copied during the search.
     - ``lzc_throughput_tb`` (symbols, records, other, extensions) at seven
       and eight lanes, each block equal to the model's and no slower than
       the recorded count; the fault ``candidate_lines_always_paired``
     - Closed: at most 5,131 cycles on the lane bench's segments of
       symbols and 4,759 on its records, workload 0.961 bytes a cycle at
       eight lanes
   * - P2
     - Serious
     - A lane done at counts 5,479 to 5,483, or the last lane at 5,482 and
       5,483, is sent stored, because its done flag waited three register
       stages for its predecessor's handoff and was taken at ``ctl_stop``.
     - A lane's done flag is its own segment's, the flags are taken at slot
       cycle 5,486, the handoff leaves one cycle earlier and the first lane
       with a match takes a skip of 0.
     - ``lzc_deadline_tb``: every count 5,476 to 5,484 in a middle and the
       last lane, with the stitcher free and busy, at seven and eight lanes;
       the faults ``decision_one_cycle_early`` and ``done_waits_for_handoff``
     - Closed: compressed at every count up to 5,483, stored at 5,484
   * - P3
     - Serious
     - After a reset of one domain alone, either crossing can carry three
       toggles for ever, the receiver takes the held copy while it is
       rewritten, and a later ``CLEAR`` is lost.
     - Each side holds its node of the loop through its reset and for 15 of
       its cycles after it; the held copy is written only at a transfer's
       start and has no reset.
     - ``lzc_crossings_tb`` (96 lone resets of each domain a run) and the
       benches of each crossing alone; the faults
       ``config_crossing_without_hold`` and ``counter_crossing_without_hold``
     - Closed: 505 to 506 transfers in 2,000 AHB cycles after every reset,
       no take within a core period of a rewrite, no ``CLEAR`` lost
   * - P4
     - Minor
     - The decision two cycles later leaves the stitcher one spare cycle:
       its first token is ready at slot cycle 5,498 for the beat at 5,501
       after the final beat. A register stage added to the stitch path
       would break the fixed latency.
     - None. The latency is checked by the bench's back-to-back runs.
     - Locked bench ``test=back_to_back``
     - Accepted, one cycle of margin
   * - P5
     - Minor
     - An AHB reset during a transfer that carries a ``CLEAR`` can now
       deliver the clear twice as well as lose it, since the held copy keeps
       its clear bit across the reset.
     - Stated in the interface notes (section "Resets"). A second clear
       within a transfer's time loses only the events between the two.
     - None; seen in the bench of the configuration crossing alone
     - Accepted
   * - P6
     - Minor
     - Failed candidate checks became cheaper with the first line alone, so
       a lane built to be the slowest by false tag hits was no longer the
       slowest of the locked bench's lane-cycle cases.
     - After two failed checks in a row every check reads both lines, which
       keeps a failed check at the plan's two requests.
     - The locked bench's ``lane_last_late`` cases at seven and eight lanes
     - Closed


Release 1.5 repair
------------------

A fault of release 1.4 at eight lanes changed the stitch plan's hold on the
output halves (run record release15). The stitch plan, the sequencer's hold
and the splitter's ready were read again against the interface notes, section
"Input stream", at seven and eight lanes.

.. list-table::
   :header-rows: 1
   :widths: 5 7 28 26 20 14

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Status
   * - P7
     - Serious
     - At eight lanes a final beat that waits for the previous slot is taken
       one cycle after that slot's last cycle, so a stream at full rate is
       accepted one chunk every 5,501 cycles. Both output halves were held
       until the descriptors' capture stage ended, slot cycle 5,496, and the
       sequencer's and the splitter's registers carried the hold into the
       ready of slot cycle 5,499. At seven lanes the hold ended one cycle
       earlier, with no cycle to spare.
     - The halves are held only while the descriptor fetch reads the lane
       ports, up to slot cycle 5,494 at eight lanes and 5,493 at seven. The
       group and capture stages work on registered copies.
     - ``lzc_final_beat_tb`` (``held_final``, ``full_rate``) at seven and
       eight lanes; the fault ``final_beat_hold_through_capture``
     - Closed: the final beat is taken in the previous slot's last cycle,
       with one spare cycle at eight lanes and two at seven
