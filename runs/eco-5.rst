eco-1 to eco-5: release 1.1, the lane number as an ECO on the routed top
=========================================================================

Release 1.1 gives ``LANE_CYCLES_LAST`` and ``LANE_CYCLES_MAX`` the number of
the lane whose count they hold (interface notes, section "Registers
(AHB-Lite)"). The RTL and bench changes are the patches in ``eco/``, and the
layout is the routed top of run top-21, as ``make top-final`` rebuilds it,
with the change made by the scripts in ``flow/eco/`` (``make top-eco``). The
lanes are release 1.0's (run lane-16). Runs eco-1 to eco-4 carry the first
RTL patch; eco-5 carries the patch with the late-lane count completed
(below), and is the ECO of release 1.1.

The patch
---------

The patched RTL was synthesized with the release's own script. Its netlist
differs from release 1.0's almost everywhere, gate names and structure alike,
so the changed registers were found by function, not by structure
(``flow/eco/cones.py``): every register's next state and every output was
evaluated on 4,096 random values of the registers, ports and lane pins that
bound it, in both netlists, and a register that reads a new register counts
as changed whatever the values show.

A gate of the cones is not copied where an existing gate already gives its
values, but only if both have the same cone inputs and z3 proves them equal.
The check rejected candidates that agreed on every random pattern: the lane
selects of the tie rule, which differ from release 1.0's count selects only
when two counts are equal, an event that random 13-bit values hardly ever
give. Cells that fed only the old next state of a changed register were left
without a load and removed.

.. list-table:: The cones (runs/eco-5_edit.txt)
   :header-rows: 1

   * - Run
     - Registers added
     - Registers changed
     - Gates in the cones
     - Existing nets reused
     - Cells removed
   * - eco-1 to eco-4
     - 9 (``lane_running``, ``lane_last_chunk``, ``lane_most``)
     - 6 (held lane bits of the counter crossing)
     - 45
     - 37
     - 6
   * - eco-5
     - 11 (also ``fetch_early``, ``group_short``)
     - 19 (also ``cycles_value``)
     - 86
     - 59
     - 14

The late-lane count
-------------------

The patched bench's ``lane_deadline`` run failed on eco-4's RTL: with lane 0
late alone the registers read 5,483 where the other late lanes read 5,484,
and with lanes 0 and 3 late they gave lane 3. When the stitcher is free at
the deadline, the descriptor fetch starts in that cycle from lane 0, so lane
0's count was read one cycle before it stopped. Release 1.0 had the same
count; its bench allowed four cycles. The patch now marks a fetch that began
in the deadline cycle and adds one to the first lane's count when that lane
was not done (``lzc_stitch_plan``), and all 16 bench runs pass
(``signoff run ... --only lock,design,bench``). The search of the first
route of this patch missed two of the 13 count registers, whose new function
shows only on a carry through every lower bit; the rule that a register
reading a new register has changed was added then, and equivalence passes.

Layout
------

The cones were placed at the mean place of the pins they connect to, in the
placement region of their block, with every cell of the start database
locked while the detailed placer legalized them. Each new flop takes the
clock leaf and scan enable net of the nearest scan flop of its clock and is
stitched into the chain ahead of the scan input that follows that flop, so
the chain count and ports are unchanged. Incremental global routing,
detailed routing and fill followed, and the final report and GDS merge are
the release's own.

The first route (eco-1) missed setup by 320 ps at SS on the three paths from
the stitch plan's ``capture_lane`` to ``lane_running``: the lane number
starts in the stitcher, 435 µm east of the counters, and one INVx1 drove the
whole wire (72 fF against a 46 fF limit, 1.29 ns of slew at the comparator).
The cycle count, which the old logic already carries across, came from gates
at the stitcher end as well.

- eco-2: a new cell's input moves to the nearest buffer of a tree that
  already carries its signal across (30 inputs), and the rest get a chain of
  repeaters, one every 100 µm. Electrical passed; setup missed by 13.1 ps on
  the same three paths.
- eco-3: the chains start with a repeater beside the driving gate, so that
  no existing net carries the new wire, and continue every 80 µm (38
  repeaters). The existing gates now drive a pin each, but setup missed by
  20.5 ps, since the paths pass six BUFx4f and five gates of the slower
  flavours. The release's own path from the cycle count to the counters
  passes SLVT buffers and gates.
- eco-4: after detailed routing, every new cell on a path under 10 ps of
  margin on extracted wires takes its SLVT twin, which has the same
  footprint and pins, so nothing moves or is rerouted. One round took 17 new
  cells to SLVT (``flow/eco/repair.tcl``), and setup at SS was +58.0 ps.
- eco-5: the same scripts on the completed patch. One round took 18 new cells
  to SLVT, 10 of them in the stitch plan's new count logic.

.. list-table:: Sign-off slack and electrical checks of the ECO runs
   :header-rows: 1

   * - Run
     - Cells added
     - Setup at SS
     - Endpoints missing
     - Slew and capacitance
   * - eco-1
     - 54
     - -320.2 ps
     - 16, -2,345 ps in all
     - 59 pins over the slew limit, 7 over capacitance
   * - eco-2
     - 76
     - -13.1 ps
     - 3, -34.6 ps
     - pass
   * - eco-3
     - 92
     - -20.5 ps
     - 3, -56.2 ps
     - pass
   * - eco-4
     - 92
     - +58.0 ps
     - 0
     - pass
   * - eco-5
     - 144
     - +40.5 ps
     - 0
     - pass

The worst path at SS of eco-5 in the own timing on the flow's extraction
(runs/paths_top_eco.txt) is release 1.0's ``fetch_lane`` to ``group_east``,
at +36.9 ps against +61.5 ps before: the new ``group_short`` reads
``fetch_lane`` through a lane multiplexer. The new count path to
``cycles_value[12]`` follows at +44.5 ps, and the lane number paths to
``lane_running`` at +46.5 ps.

The messages of the ECO's scripts on eco-5 are in runs/eco-5_edit.txt: the
cones, the removed cells, each new cell's place, taps and repeaters, each
new flop's chain place and clock leaf, and the SLVT twins.

Size and frozen check
---------------------

.. list-table:: The ECO's size (sign-off frozen check against top-21's final DEF)
   :header-rows: 1

   * - Figure
     - eco-4
     - eco-5
     - Goal of eco-5
   * - Cells added
     - 92 (9 flops, 45 gates, 38 repeaters)
     - 144 (11 flops, 86 gates, 47 repeaters)
     - at most 144
   * - Cells removed
     - 6
     - 14
     - at most 14
   * - Cells resized
     - 0
     - 0
     - 0
   * - Cells moved
     - 0
     - 0
     - 0
   * - Nets rerouted
     - 185
     - 301 (278 touched by the edit)
     - at most 310

Ports, pins, pin order and outline are unchanged. The placement check lists
the removed cells under ``except``, with their reason, in the ECO's
configuration.

Before and after
----------------

.. list-table:: Sign-off figures of the top, release 1.0 (top-21) and 1.1 (eco-5)
   :header-rows: 1

   * - Figure
     - top-21
     - eco-5
   * - Setup at SS, functional
     - +59.4 ps
     - +40.5 ps
   * - Setup at SS, shift
     - +571.6 ps
     - +571.4 ps
   * - Hold at FF, functional
     - +8.3 ps
     - +8.2 ps
   * - Hold at FF, shift
     - +8.3 ps
     - +8.2 ps
   * - Static IR drop, VDD and VSS
     - 1.33%, 1.12%
     - 1.33%, 1.12% (release run)
   * - Power on the workload, TT
     - 494.0 mW
     - 494.05 mW (release run)
   * - DRC
     - default draw and four seeds pass
     - default draw and ``--seed 1`` to ``--seed 4`` pass, 562 of 2,808
       windows each (release run and runs/eco_drc_draws.txt)

The worst hold at FF is the same scan link in both (``held[136]`` to
``held[71]``), 0.1 ps less after the ECO, since the new flops add load to
clock leaves. The hold census of the top (``make hold-census-top``, own
extraction) counts 11 more scan and 11 more functional endpoints, the same
3,040 hold buffers, worst scan link 8.7 ps against 8.8 ps, and the same clock
arrivals at FF (267.2 to 295.8 ps over the flops).

After the release
-----------------

The first whole ``--record`` run was made on eco-4 with release 1.0's bench,
whose exact checks of the two registers fail on the new field, and on eco-5
the figures were first renewed by ``--only`` runs. After the release a whole
``--record`` run on eco-5 (run eco-5r, at commit 03acb11) used the patched
bench with ``lane_second`` and the seven faults of the lane number logic. It
gave SIGNOFF PASS with 31 checks, in 38.5 minutes on 14 cores
(runs/eco_signoff_record.txt). Every figure equals the release run's. Two
rows of runs/signoff.csv change, which had stood from eco-4's run: 41,428
timed endpoints against 41,420, and 1,027,830 um of wire against
1,027,240 um.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 98 s
   PASS  frozen       6 of 6 items passed, 155 s
   PASS  mutants      2 of 2 items passed, 974 s
   PASS  drc          3 of 3 items passed, 2152 s
   PASS  faults       9 of 9 items passed, 150 s
   SIGNOFF PASS lzc_top_eco: 31 passed; not applicable: antenna, rebuilt, record

The mutant draw caught 26 of 30 and 19 of 20 in control logic, the
survivors being release 1.0's (run record mutants-top). The one mutant drawn
in the new logic (the lane register's enable) was caught.

What was not checked
--------------------

- DRC is sampled. Five draws of 562 of the 2,808 windows ran on eco-5's
  GDS, the default one in the release run and ``--seed 1`` to ``--seed 4``
  after it (runs/eco_drc_draws.txt, 3,020 to 3,084 s on seven cores each),
  and all pass, as on top-21. The draws may overlap, and no draw covers
  every window.
- The bench reads no lane's own count (the sign-off design check bars
  probes): for lanes that finish in time it checks the lane exactly and the
  count by its bounds and order. A ``CLEAR`` or an ``rst_n`` in the exact
  cycle of an update is not reachable from the ports and is not tested. The
  6- and 8-lane cases were generated here and simulated later, on the RTL
  only (run record eco-lanes).
- The 19 altered copies of the RTL that the new tests were seen to fail on
  were made of the first patch, not of eco-5's. Seven faults of eco-5's
  patch now stand in the ECO's configuration, and a test was added for the
  one that passed the bench (run record eco-lanes).
