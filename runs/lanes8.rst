Run record lanes8: the eight-lane derivative (release 1.3)
=========================================================

Release 1.1's function at ``LANES = 8`` at 1.06 GHz in the die of release
1.1, with eight lanes of run lane-16 (Launet-LZC plan, section "The
eight-lane derivative"). Built by ``make GRADE=lanes8 top-final`` under
build/lanes8. Figures are the flow's reports at SS and FF unless a line
names sign-off.

Synthesis
---------

The top synthesizes to 34,299 cells (sign-off counts 34,291), 9,877
registers, 5,286.3 µm². With eight lanes of 29,822 the engine has 272,875
cells at synthesis (Launet-LZC design review, D1).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - What changed
     - Result
   * - lanes8-1
     - First trial (D2): pins in bit order by query, regions as planned,
       rows only at the margins and in the spine
     - Global route without overflow (first pass one M4 gcell over); usage
       M2 21.6%, M3 10.8%, M4 29.9%, M5 8.5%, M6 29.6%, M7 3.4%; wire length
       1,326,623 µm; tightest gcell (386.5, 187.0) at 118%, 0.7% of the die
       over 100% (runs/lanes8_grt_congestion.png). Setup +14.4 ps at global
       route, +23.2 ps routed, hold +8.4 ps at FF, 57,347 cells
   * - lanes8-1w
     - Whole sign-off run on lanes8-1
     - placement ERROR: the open placement check stopped with a range error
       (757 >= 260), since the rows did not run from the core's lower edge to
       its upper one. lock, size, structure, design, equiv, parasitics,
       electrical, corners, slack, grid, crossings, coverage, macros, bench
       (0.871 bytes a cycle a lane), constrained, clocks, exceptions, sdc,
       gatesim, power, lvs, ir and routing passed; stopped before drc,
       mutants and levels
   * - lanes8-2
     - Rows kept in the channels between lanes
     - The placer filled the channels: -11.0 ps at global route, +0.4 ps
       routed, 64,650 cells. Rejected
   * - lanes8-3
     - Soft blockages over the channels' rows (hard ones failed with taps
       under them)
     - +27.8 ps at global route, -3.0 ps routed on lane 0's ``ob_rd_data[87]``
       to the stitcher's west read group (eight hold buffers)
   * - lanes8-4
     - Repairs aim 20 ps past the period
     - +44.8 ps at global route, +69.9 ps routed, hold +9.2 ps at FF, 63,314
       cells; no overflow (wire length 1,329,135 µm). The top's hold models
       read 6.4 ps optimistic at SS on ``ahb_hready``, whose port buffer sat
       100 µm down the channel: hand-off failed its 5 ps check
   * - lanes8-4w
     - Whole run on lanes8-4
     - Stopped when the layout changed; 19 checks had passed, placement
       included
   * - lanes8-5
     - Each port's buffer moved beside its pin (flow/top/port_buffers.tcl)
     - Routed setup +21.6 ps at SS, hold +25.5 ps at SS and +9.0 ps at FF,
       +18.6 ps at global route, 65,504 cells, 8,150.1 µm²; lane clock pins
       spread 32.2 ps. ``make handoff-lanes8`` on an earlier build of this
       run passed every timing-model check within 5 ps
   * - lanes8-5w
     - ``signoff run signoff/lzc_top8.toml -j 10 --record``, with a whole
       run of the lane (lane-16's design) beside it for the levels check
     - SIGNOFF FAIL on mutants alone: 25 of 30 caught in the draw of all
       logic (83.3%, bar 85%), 19 of 20 in control. 29 checks pass, drc's
       default draw (562 of 2,808 windows) and levels included. Setup
       +25.7 ps (``s_axis_tdata[77]`` to the splitter), hold +8.6 ps, IR
       1.33% VDD and 1.12% VSS, power 564.19 mW at TT, bench 0.871 bytes a
       cycle a lane. Excerpt in runs/lanes8_signoff.txt. The lane's run
       beside it gave SIGNOFF PASS, 30 checks

After the release run a whole ``--record`` run of ``lzc_top8`` with the
short-reset bench (lanes8-6a) read a copy of the release clone's lane run
and failed levels alone, since that run had judged another build's lane GDS.
Its power of 25.9 mW left out the lanes, and its figures were not kept.
The same run after a whole run of the lane in the working copy (lanes8-6r,
at 705c29f, whose sources are f59e5f6's) gave SIGNOFF PASS with 30 checks,
mutants 26 of 30 and 19 of 20 with the short-reset bench, and figures equal
to lanes8-5w's (runs/lanes8_signoff_record.txt).

Mutants at eight lanes
----------------------

Sign-off draws 30 mutants over all logic of the eight-lane design and 20 more
in control logic. The locked bench caught 25 of the 30 in run lanes8-5w
(bar 85%, that is 26) and 19 of the 20. The seven-lane draw had caught 26.
The design was not changed for any survivor.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Reading of the RTL
   * - ``u_reset.u_reset_sync.stage1`` never reset
     - After a core reset low across exactly one clock edge the stream ports
       reopen one edge before the registered reset tree resets the splitter
       and the packer, so a beat can be taken and lost. The locked bench
       holds ``rst_n`` low for many cycles and cannot see it
   * - ``u_lane5.u_table.bucket_tag[3]`` inverted
     - The bit is inverted alike in the row written and in the tag compared
       (``compare_tag`` is the registered ``bucket_tag``), so every match
       decision is the same
   * - The field setup's reset stuck at 0 in ``u_handoff.hi_over``
     - ``hi_over`` is reloaded at every edge, and the lane reads it only
       with ``hi_valid``, which keeps its reset
   * - Lane 7's half 1 low output macro enabled in every cycle
     - The extra reads are idle reads whose data the stitcher never takes,
       since it takes ``ob_rd_data`` three cycles after its own read
   * - ``u_counters.stored_timeout[29]`` stuck at 0
     - The count rises by one for each stored block after a time-out, so bit
       29 first sets after 2\ :sup:`29` such blocks, about 3 x 10\ :sup:`12`
       cycles

Three attempts were made at the draw:

#. A short-reset bench of the top (``tests/top8/lzc_reset_pulse_tb.sv``,
   runs ``output_stalled`` and ``input_open``) pulses ``rst_n`` low across
   exactly one rising edge at twelve pairs of phases, with a block held on
   the output and with beats offered at the input. Both ports must stay low
   until the logic behind them is reset, no beat may be taken, and a chunk
   must then compress byte for byte to the eight-lane case. It passes on the
   design and fails on the first survivor in every pulse. With it as an
   ``[[extra_bench]]`` the mutants check catches 26 of 30 and 19 of 20, and
   passes (run mut-xb below). Sign-off notes that a release counts the
   design's own bench alone, 83.3%, so the release bar is still missed. The
   survivor is also planted as the fault
   ``reset_sync_first_flop_without_reset``, which the short-reset bench
   catches through ``make reset-pulse-bench``, so a release runs it.
#. The proofs that replace an unobservable mutant ended without an answer
   for all five. A run with twice the patience (``patience = 8``, run mut-p8
   below) left the same five survivors, none proved and none set aside.
#. The other four were read against the ports, as the table above says. None
   changes an output in any cycle, or the change needs 2\ :sup:`29` blocks,
   so no test that keeps to the specification can catch them. Sign-off's
   proof cuts the SRAM macros out, which leaves the bucket tag's row and the
   idle reads observable at the macro pins.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - What
     - Result
   * - mut-p8
     - ``--only mutants`` on the sources of lanes8-5 with ``patience = 8``
       (not committed)
     - 25 of 30 and 19 of 20, the same survivors as lanes8-5w, 746 s
   * - mut-xb
     - ``--only design,bench,coverage,mutants,faults`` with the short-reset
       bench as an extra bench and its fault (commit f59e5f6 without the
       pending row's removal)
     - bench 16 of 16 items, coverage 100% of lines and 99.9% of branches by
       the design's own bench, faults 10 of 10; mutants 26 of 30 and 19 of
       20, and the pending row had to be removed since nothing failed under
       it. The one failing item was that row

While writing the short-reset bench a further case was seen in a scratch
copy of it, outside the sign-off benches: a pulse of ``rst_n`` that rises
again before any rising edge of ``clk`` lets the ports reopen one edge before
the logic is reset, on the design itself. The plan and the integration notes
now ask for ``rst_n`` low across at least one rising edge (Launet-LZC design
review, D10). Every release has the same reset logic.

Own checks
----------

The own checks ran in the release run of f59e5f6 on both levels' sign-off
exports, the derivative's layout being that of lanes8-5 (excerpts in
runs/lanes8_own_checks.txt).

* Flat timing across both levels: setup +15.1 ps at SS and hold +8.6 ps at FF
  in ``func``, setup +263.4 ps at SS and hold +8.6 ps at FF in ``shift``, no
  negative TNS. The flat setup is 10.6 ps under the top's sign-off figure
  of +25.7 ps, which times the lanes by their Liberty views. The flat check
  prints no path, and its worst path was not read. Sign-off's worst
  ``shift`` path is ``rst_n`` to the reset synchronizer, which arrives
  0.70 ns after the pin and is timed at the core period in both modes
  (+263.5 ps). Release 1.1 had +571.4 ps in ``shift``.
* Skew over every flop and SRAM clock pin of the engine: 42.7 ps at SS,
  30.7 ps at FF, 32.7 ps at TT (limit 100 ps).
* SLVT share: lane 4.0%, top 7.8%, engine 4.6% (limit 35%).
* Channels: 9.990 to 10.038 µm (limit 12 µm), spine 69.930 µm.
* Scan: 40 chains hold all 108,963 scan flops, and each shifts a 64-bit
  pattern through without a wrong bit.
* The four-state check of the eight-lane top passed 9,732 core cycles with
  no unknown control output after reset.
* Window round trip (``make GRADE=lanes8 figures``): 10 cycles uncontended on
  the RTL and on both netlists, at most 20 contended (runs/lanes8_figures.txt).

Before and after
----------------

Release 1.1 is lane-16 with top-21 and the ECO eco-5; release 1.3 is lane-16
with lanes8-5. Sign-off figures are from the release runs, release 1.1's of
ab5ad7d and release 1.3's of f59e5f6; the census, SLVT, skew and flat timing
are the own checks of the same runs.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Seven lanes (release 1.1)
     - Eight lanes (release 1.3)
   * - Setup at SS, ``func``: top (flat), TNS
     - +40.5 ps (+38.3 ps), 0
     - +25.7 ps (+15.1 ps), 0
   * - Setup at SS, ``shift``: top (flat), TNS
     - +571.4 ps (+571.3 ps), 0
     - +263.5 ps (+263.4 ps), 0
   * - Hold at FF, ``func`` and ``shift``
     - +8.2 ps, +8.2 ps
     - +8.6 ps, +8.6 ps
   * - SLVT share, top and engine
     - 6.6%, 4.4%
     - 7.8%, 4.6%
   * - Top cells at synthesis (sign-off's count)
     - 30,999
     - 34,291
   * - Top placed: logic, repair buffers and inverters, hold buffers, clock
       cells, taps and end caps
     - 54,375: 31,059, 12,652, 3,040, 266, 7,358
     - 65,504: 34,431, 15,596, 4,108, 273, 11,096
   * - Engine placed cells (fill, decap and macros apart)
     - 328,698
     - 379,016
   * - Top utilization, lanes included (sign-off)
     - not recorded
     - 78.3%
   * - Power on the workload at TT
     - 494.05 mW
     - 564.19 mW
   * - Static IR drop at the top, VDD and VSS
     - 1.33%, 1.12%
     - 1.33%, 1.12%
   * - Top wire length
     - 1,027,830 µm
     - 1,198,306 µm
   * - Skew over the engine, SS, FF, TT
     - 45.1, 34.3, 34.1 ps
     - 42.7, 30.7, 32.7 ps
   * - Window round trip, uncontended (contended)
     - 10 cycles (17)
     - 10 cycles (20)
   * - Throughput, a lane and the engine
     - 0.871, 6.10 bytes a cycle
     - 0.871, 6.97 bytes a cycle
   * - DRC, 562 of 2,808 windows a draw
     - default draw and ``--seed 1`` to ``--seed 4`` pass
     - default draw and ``--seed 1`` and ``--seed 2`` pass

The taps grow by half, since the channels between lanes keep their rows.
The top's hold buffers grow by 1,068 with the new lane's ports and the port
buffers beside the pins.

