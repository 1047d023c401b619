top-19 to top-21: the top on the 52% lane, and lane clock pins balanced on extracted wires
===========================================================================================

Outline
-------

The top's die follows from the lane's abstract (flow/top/outline.tcl). With
the lane at 169.722 x 150.93 µm it is 718.902 x 382.05 µm (274,657 µm²,
1.88 to 1), within the 276,000 µm² goal. Run top-19 took lane-15's views,
top-20 lane-16's, and top-21 is top-20 with the new balancing stage below.
All three routed with no overflow and no violation.

Lane clock pins
---------------

The lane clock pins are aimed at the tree stage on estimated wires
(flow/top/clock_balance.tcl), in steps of one BUFx4, about 26 ps. On run
top-18 the pins then spread 35.8 ps at SS once extracted, in the same order as
estimated but twice as far apart, and the lane registers' means spread
39 ps. Skew across the hierarchy was 88.4 ps at SS.

A stage between detailed routing and the finish
(flow/top/lane_clock_trim.tcl, ``top-trim`` in top.mk) now measures each lane
pin on the router's extraction, with each lane's register window from its
view, and the top's registers. It chooses, lane by lane, a buffer in front of
the pin or another flavour of the pin's delay buffer, from BUFx2 to BUFx12 in
the three Vt, for the least spread at SS, keeping the most setup and hold
margin among plans of nearly equal spread. It then legalizes, routes the
touched nets again and measures, in at most three rounds. A round is taken
back if it takes setup or hold below the flow's margins, leaves a router
violation or an open net, or does not narrow the spread.

On a copy of top-18's routed database the stage brought the pins from 35.8 to
3.1 ps apart at SS, and the own skew check from 88.4, 47.4 and 60.2 ps to
55.1, 41.9 and 44.5 ps at SS, FF and TT; the top's setup at SS fell from
32.1 to 26.0 ps on lane 0's outputs. On top-21 it inserted one
BUFx12f_ASAP7_75t_SL in front of lanes 1 and 6, and kept lane 0, which a
buffer would have taken past the others.

.. list-table:: Lane clock pins at SS, ps, router's extraction
   :header-rows: 1

   * - Lane
     - top-18
     - top-20
     - top-21
   * - 0
     - 277.6
     - 223.8
     - 223.8
   * - 1
     - 264.0
     - 218.0
     - 230.4
   * - 2
     - 295.1
     - 232.0
     - 232.0
   * - 3
     - 299.7
     - 232.6
     - 232.6
   * - 4
     - 297.0
     - 232.8
     - 232.9
   * - 5
     - 295.1
     - 232.1
     - 232.1
   * - 6
     - 270.1
     - 218.1
     - 230.6
   * - Spread
     - 35.8
     - 14.8
     - 9.1

At FF the pins of top-21 spread 9.3 ps (146.1 to 155.4 ps). The lanes of
lane-16 clock their registers 175.7 to 222.0 ps behind the pin at SS, 46 ps
apart, against 50 on lane-14. The flow's report gives the spread of every
register's arrival across both levels as 61.2 ps at SS on top-20 and 55.4 ps
on top-21 (97.6 ps on top-18).

Skew across the hierarchy
-------------------------

The own skew check (scripts/skew.tcl) times every flop and memory clock pin
of the top and of the seven lane copies flat, each level on sign-off's
extraction (top-21's from a sign-off run with ``--only`` on the timing and
layout checks, lane-16's from its whole run).

.. list-table:: Skew of the core clock across the hierarchy, ps
   :header-rows: 1

   * - Corner
     - top-18 with lane-14e
     - top-21 with lane-16
   * - SS
     - 88.4
     - 45.0
   * - FF
     - 47.4
     - 34.3
   * - TT
     - 60.2
     - 34.1

At SS the lanes' registers now span 26 ps each (lane-14e: about 50), and
their means lie 444.6 to 454.7 ps, against 483.1 to 522.1 ps on top-18. The
top's own registers span 422.2 to 465.7 ps, so the earliest and the latest
pins of the engine are a top register (``u_splitter.slot_end``) and a lane 5
register. Three things changed between the two: the lane's tree, whose
register spread fell with the chain order and the repair of lane-16, the
lane clock pins balanced on extracted wires, and the top's tree on the
larger die. The stage alone, on top-18's database, took SS from 88.4 to
55.1 ps.

Flat timing across the hierarchy on the same databases (own check) meets
setup by +45.4 ps at SS and hold by +8.3 ps at FF, in the functional and the
shift mode alike; the worst hold at SS is +28.2 ps.

DRC draws
---------

The sign-off DRC runs the kit's deck on 562 of the top's 2,808 windows (a
fifth). Besides the default draw of the recorded and the release runs, four
more draws ran on top-21's GDS, each with ``--only drc``, its own seed, its
own output folder and seven cores. A clean clone builds the same DEF byte for
byte, so these draws hold for the release. Markers in the rules that stock
blocks break too are counted by the sign-off command and not judged.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Time
     - Result
     - Markers not judged
   * - default (recorded run)
     - 562 of 2,808
     - 5,709 s
     - pass
     - 883,238 in 15 rules
   * - ``--seed 1``
     - 562 of 2,808
     - 5,790 s
     - pass
     - 872,276 in 17 rules
   * - ``--seed 2``
     - 562 of 2,808
     - 5,848 s
     - pass
     - 894,279 in 17 rules
   * - ``--seed 3``
     - 562 of 2,808
     - 4,922 s
     - pass
     - 866,125 in 17 rules
   * - ``--seed 4``
     - 562 of 2,808
     - 4,912 s
     - pass
     - 878,541 in 17 rules

``--seed 1`` and ``--seed 2`` ran side by side after the release run;
``--seed 3`` and ``--seed 4`` ran side by side later, on the same GDS file,
which the top-21 flow wrote and nothing has written since. The verdicts
stand in runs/top_drc_draws.txt. The draws may overlap,
so together they cover at most 2,810 window runs, not every window; which
windows each draw took was not read.
