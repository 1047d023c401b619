Hand-off views: the top's timing model against its database (top-18)
=====================================================================

``make handoff`` was run on copies of the final databases of run top-18 and
of the lane it holds, since both levels were being rebuilt at the time: the
top's 6_final files, the lane's 6_final files of run lane-14 and the lane's
views of run lane-14e, which the supply-via ECO left unchanged. Every view
was built, and every check of the target passed, with one stand-in. The GDS
check found that the lane-14 GDS has 165 more ``VIA_VIA45`` than the lane
cell merged into top-18, which are the supply vias that the ECO of lane-14e
removed. The lane-14e GDS itself was not kept, so this run took the lane
cell out of top-18's GDS as the lane's GDS. The lane's routing and its
signal nets are the same in both, so its netlist, DEF and extraction are
those of lane-14.

Timing model against the database
---------------------------------

The top's SS model (``lzc_top_SS.lib``) was written in a session of its own
from the final database, the lanes' slow views, the SS extraction and the
functional constraints without their driving cells. The check then times the
setup slack from every budgeted input port to its registers twice, at SS:

* on the final database, with the lanes' slow views, the SS extraction and
  the hand-off's functional constraints;
* on the model, instantiated in a wrapper with the same ports, under the same
  constraints. The wrapper has no register inside the block to count the
  budgets from, so each input launches at its budget after that register's
  clock arrival on the database (528.8 ps for ``core_clk``, 188.6 ps for
  ``ahb_clk``, both late arrivals at SS), as the chip's neighbouring logic
  does once its clock is balanced to the block's.

146 inputs reach a register: 130 of the input stream, ``m_axis_tready`` and
15 AHB inputs (the other AHB inputs are read by no logic).

.. list-table:: Worst input-port-to-register setup slack at SS, top-18, functional mode
   :header-rows: 1

   * - Timed on
     - Slack
     - Path
   * - Final database, lanes as their slow views, SS extraction
     - 38.63 ps
     - ``s_axis_tvalid`` to ``u_splitter.framing_error``
   * - Flat, both levels' netlists and extractions, linked as scripts/flat_timing.tcl links them (one-off session)
     - 38.63 ps
     - the same
   * - Timing model ``lzc_top_SS.lib`` in the wrapper
     - 38.69 ps
     - ``s_axis_tvalid``

Port by port, the model is at most 0.20 ps optimistic (``s_axis_tdata[5]``)
and at most 2.1 ps pessimistic on the core-clock inputs. On the AHB inputs it
is 8 to 11.6 ps pessimistic (``ahb_haddr[6]``: 719.6 ps on the database,
708.0 ps on the model). These ports have the longest wires from the north
edge, and the model gives the chip's driver the whole wire as one lumped load
(23.2 fF on ``ahb_haddr[6]`` against 8.5 fF on an input-stream port), which
slows the driver. Timed without driving cells on both sides, every one of
the 146 ports agreed within 0.06 ps. The check passes when the worst slacks
agree within 5 ps and the model is nowhere more than 5 ps optimistic, so a
pessimistic long-wire port is accepted.

The check was seen to fail on a bad input: the FF model against the SS
database gave a worst slack only 3.9 ps off (34.72 ps), but it was 163.9 ps
optimistic on ``ahb_hresetn``, and the check failed. The other checks of the
target were also run on bad inputs once, and each failed: a constraint file
with its ``source`` line, a rewritten constraint file with one budget
changed, an extraction with half its nets left out, a top abstract without
its ``VSS`` pin, a rules file with two models, the lane-14 GDS (above), a
file in the folder that is not a view, a lane DEF without the memories, and
an RTL slice of 127:63.

Figures of the model sessions
-----------------------------

Each session also times the database it models, with the constraints
without driving cells:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - SS
     - 32.1 ps
     - 25.3 ps
   * - FF
     - 236.0 ps
     - 10.7 ps
   * - TT
     - 172.4 ps
     - 17.6 ps

Final databases (top-21 and lane-16)
------------------------------------

``make handoff RUN_NAME=top-21 LANE_RUN_NAME=lane-16`` was then run on the
final databases at the standard locations, in 83 s. It wrote 25 views, and
every check of the target passed. The SS model against its database:

::

  handoff: database SS, 146 budgeted inputs, worst port-to-register setup slack 61.73 ps (s_axis_tvalid)
  handoff: model SS, 146 budgeted inputs, worst port-to-register setup slack 61.74 ps (s_axis_tvalid)
  handoff: on one port the model is at most 0.06 ps optimistic (ahb_haddr[6]) and 1.79 ps pessimistic (s_axis_tdata[76]), tolerance 5.0 ps
  handoff: PASS, timing model of lzc_top agrees with its database at SS

The model sessions time the database at setup WNS 63.4 ps and hold WNS
29.0 ps at SS, 238.5 and 8.8 ps at FF, and 186.3 and 20.2 ps at TT, on the
router's extraction. Sign-off's own extraction gives the top +59.4 ps of
setup at SS and +8.3 ps of hold at FF.

Every model of both levels at every corner (top-21 and lane-16)
-----------------------------------------------------------------

The check was then widened to every timing model of both levels: the top's
``lzc_top_SS.lib``, ``_FF.lib`` and ``_TT.lib``, and the lane's three views,
which are the views the lane flow wrote one corner a session and the top
flow read. Each model is checked twice at its own corner, with the same
wrapper and constraints as above:

* setup (max): the setup slack from every budgeted input to its registers,
  and the latest arrival at every budgeted output;
* hold (min): the hold slack from every budgeted input to its registers, and
  the earliest arrival at every budgeted output.

An output's arrival is counted from the clock's edge at the block's clock
port, through the block's tree, the register and the logic to the port. It
does not depend on the output's budget, so the wrapper constrains each
budgeted output at zero against its own clock after the inputs are timed,
and the arrivals are compared directly. A model is optimistic where its
input slack is larger than the database's, or where its output arrival is
earlier (setup) or later (hold). The check passes when the worst figures
agree within 5 ps and the model is nowhere more than 5 ps optimistic. A port
that the database times and the model does not fails the check; a port that
only the model times is listed and left out (the lane's ``scan_mode`` reaches
only clock-gate enables inside the lane, which the model turns into a check
at the port).

``make handoff RUN_NAME=top-21 LANE_RUN_NAME=lane-16`` ran the twelve checks
on the final databases in 66 s, and all pass. Figures in ps; "optimistic" is
the largest gap on one port in the model's favour.

.. list-table:: Timing models against their databases, functional mode
   :header-rows: 1

   * - Level, corner, check
     - Worst input slack, database / model
     - Inputs optimistic
     - Worst output arrival, database / model
     - Outputs optimistic
   * - lane SS setup
     - 59.68 / 61.39
     - 1.84 (``wr_line[5]``)
     - 459.10 / 461.57
     - 0.00
   * - lane SS hold
     - 44.30 / 42.14
     - 0.00
     - 304.50 / 306.25
     - 1.89 (``bkr_data[22]``)
   * - lane FF setup
     - 188.77 / 190.64
     - 1.96 (``bkq_line[6]``)
     - 247.85 / 250.46
     - 0.00
   * - lane FF hold
     - 13.72 / 11.38
     - 0.00
     - 172.81 / 174.68
     - 1.99 (``xrq_addr[7]``)
   * - lane TT setup
     - 148.25 / 149.94
     - 1.82 (``bkq_line[6]``)
     - 323.66 / 326.10
     - 0.00
   * - lane TT hold
     - 25.37 / 23.22
     - 0.00
     - 219.65 / 221.51
     - 1.87 (``bkr_data[103]``)
   * - top SS setup
     - 61.73 / 61.74
     - 0.06 (``ahb_haddr[6]``)
     - 849.01 / 849.38
     - 0.00
   * - top SS hold
     - 61.90 / 61.91
     - 1.53 (``s_axis_tdata[76]``)
     - 437.49 / 437.28
     - 0.00
   * - top FF setup
     - 231.86 / 231.73
     - 0.01 (``ahb_hsel``)
     - 514.12 / 514.25
     - 0.00
   * - top FF hold
     - 26.56 / 26.61
     - 1.44 (``s_axis_tdata[76]``)
     - 250.84 / 250.67
     - 0.00
   * - top TT setup
     - 176.79 / 176.68
     - 0.03 (``ahb_haddr[6]``)
     - 630.86 / 631.13
     - 0.00
   * - top TT hold
     - 39.49 / 39.52
     - 1.59 (``s_axis_tdata[76]``)
     - 317.84 / 317.91
     - 0.15 (``ahb_hrdata[19]``)

The lane's fast view gives its earliest output 172.81 ps after the clock
edge on the database and 174.68 ps on the model, against 304.50 and 306.25 ps
at SS: the fast view carries the fast corner's clock-to-output. On the lane's
outputs the views are up to 2 ps late for hold, which the top reads as up to
2 ps of hold slack it does not have on a path that starts in a lane. The top's
worst hold at FF is +8.3 ps by sign-off, and the own flat timing of both
netlists, which reads no view, gives the same +8.3 ps (runs/signoff-final.rst).

The output part of the check was seen to fail on a bad input: with the
database's earliest arrival at ``ahb_hrdata[28]`` lowered from 250.84 to
240.00 ps in its table, the FF hold check reported the model 10.67 ps
optimistic there and failed. The SS model checked at FF for hold failed on
its inputs (110.64 ps apart at the worst).

What was not checked
--------------------

* The models in shift mode; they are functional mode only.
* The top's abstract in a chip-level router. It reads back in the router's
  LEF reader with its 465 pins and both supplies.
* Corner-dependent extraction. The kit has one rules file with one model, so
  the three extractions of each level are identical.

Release 1.1
-----------

``make handoff-eco ECO_RUN_NAME=eco-5 LANE_RUN_NAME=lane-16`` built the views
of release 1.1 in ``build/handoff_1.1/``: the ECO'd top's GDS, netlist, SPEF,
Liberty at SS, FF and TT, constraints and LEF, beside the lane's views of
release 1.0. The manifest now gives each file's release and run (``1.1,eco-5``
for the top's files, ``1.0,lane-16`` for the lane's). All twelve timing-model
checks pass as for release 1.0; for the top, the worst input-to-register
slack of model and database agree within 0.2 ps at every corner (SS setup
and FF hold among them) and the output arrivals within 0.4 ps.

The top's LEF is release 1.0's. The target compares the two without their
title lines and fails on any other difference; the whole files differ in
that line only::

    1c1
    < # Generated by flow/handoff/abstract.tcl from the final database of top-21.
    ---
    > # Generated by flow/handoff/abstract.tcl from the final database of eco-5.

The comparison was seen to fail on a bad input: with the outline's ``SIZE``
of the release 1.1 copy changed to 9718.902, ``make handoff-eco`` stopped with
"the top's LEF differs from release 1.0's" and printed the line.

Release 1.2, the 1.15 GHz grade (lane-f1 and top-f1)
-----------------------------------------------------

``make handoff-fast FAST_RUN_NAME=top-f1 FAST_LANE_RUN_NAME=lane-f1`` built
the grade's views of both levels in ``build/fast/handoff/`` from the final
databases of runs lane-f1 and top-f1, in 109 s with 4 threads. It runs
``make GRADE=fast handoff`` and then compares the top's LEF with release
1.1's. The hand-off now writes each level's constraints from the grade's
files (``lzc_lane_fast.func.sdc``, ``lzc_lane.shift.sdc``,
``lzc_top_fast.func.sdc``, ``lzc_top_fast.shift.sdc``). These source the
period file and the shared constraints, which the rewrite now copies in
place of their ``source`` lines. The second session's constraints equal the
first's for all four files, at 870 ps in func mode. The manifest gives
release 1.2 with ``lane-f1`` or ``top-f1`` for every file and names each
constraints file's source.

All 25 views were written and every check of ``make handoff`` passed,
among them the twelve timing-model checks:

::

  handoff: SS worst port-to-register slack 43.14 ps on the database, 43.14 ps on the model, -0.00 ps
  handoff: PASS, timing model of lzc_top agrees with its database at SS (setup)
  handoff: FF worst port-to-register slack 24.21 ps on the database, 24.21 ps on the model, -0.00 ps
  handoff: PASS, timing model of lzc_top agrees with its database at FF (hold)

.. list-table:: Timing models of lane-f1 and top-f1 against their databases, functional mode
   :header-rows: 1

   * - Level, corner, check
     - Worst input slack, database / model
     - Inputs optimistic
     - Worst output arrival, database / model
     - Outputs optimistic
   * - lane SS setup
     - 25.26 / 26.67
     - 1.59 (``wr_line[0]``)
     - 445.27 / 447.64
     - 0.00
   * - lane SS hold
     - 32.19 / 31.18
     - 0.00
     - 298.88 / 300.34
     - 1.64 (``bkr_data[104]``)
   * - lane FF setup
     - 158.85 / 160.44
     - 1.71 (``xrs_data[35]``)
     - 248.10 / 250.57
     - 0.00
   * - lane FF hold
     - 11.14 / 10.04
     - 0.00
     - 169.70 / 171.43
     - 1.74 (``ob_rd_data[82]``)
   * - lane TT setup
     - 113.91 / 115.36
     - 1.59 (``xrs_data[53]``)
     - 318.21 / 320.49
     - 0.00
   * - lane TT hold
     - 22.12 / 21.42
     - 0.00
     - 215.75 / 217.37
     - 1.63 (``ob_rd_data[113]``)
   * - top SS setup
     - 43.14 / 43.14
     - 0.17 (``ahb_haddr[7]``)
     - 829.31 / 829.55
     - 0.00
   * - top SS hold
     - 50.33 / 50.36
     - 1.56 (``s_axis_tdata[108]``)
     - 418.02 / 417.98
     - 0.00
   * - top FF setup
     - 182.16 / 182.12
     - 0.09 (``ahb_haddr[7]``)
     - 488.86 / 489.01
     - 0.00
   * - top FF hold
     - 24.21 / 24.21
     - 1.66 (``s_axis_tdata[108]``)
     - 245.32 / 245.18
     - 0.00
   * - top TT setup
     - 132.23 / 132.20
     - 0.11 (``ahb_haddr[3]``)
     - 604.41 / 604.62
     - 0.00
   * - top TT hold
     - 34.05 / 34.10
     - 1.79 (``s_axis_tdata[108]``)
     - 306.60 / 306.61
     - 0.10 (``ahb_hrdata[10]``)

These are hand-off checks on the flow's extraction, not sign-off figures.

The top's LEF differs from release 1.1's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison with ``build/handoff_1.1/lzc_top.lef`` failed, so the target
failed::

  handoff-fast: FAIL, the top's LEF differs from release 1.1's
  26c26
  <         RECT 209.568 381.966 209.592 382.050 ;
  ---
  >         RECT 209.376 381.966 209.400 382.050 ;
  194c194
  <         RECT 171.744 381.966 171.768 382.050 ;
  ---
  >         RECT 170.016 381.966 170.040 382.050 ;

The whole difference is 292 pin rectangles. The outline, the ``VDD`` and
``VSS`` pins, the obstructions and the 465 pin names are equal, and the
macro map shows the seven lanes at their release 1.1 places. The pins that
moved stay on their edges and within the same spans, and each is up to
22.8 µm from its release 1.1 place.

.. list-table:: Signal pins of top-f1 against release 1.1 (eco-5)
   :header-rows: 1

   * - Pins
     - Edge
     - Moved
   * - ``m_axis_*``
     - East
     - 148 of 148
   * - ``s_axis_*``
     - West
     - 85 of 131
   * - ``ahb_*``
     - North
     - 51 of 108
   * - ``scan_out``
     - East
     - 8 of 36
   * - ``scan_in``, ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - West, north
     - 0 of 40

The top flow's pin script gives each group a span of its edge and places
only ``clk`` exactly, so the pin placer chooses the order within each span
from the placement it sees. Release 1.1 kept the pins of top-21, since its
ECO did not place pins again, but top-f1 was placed anew and got another
order. The grade's top must take every pin from release 1.1 before it can
pass. That needs a new run of the grade's top, which was not made here.

Bad inputs
~~~~~~~~~~

The comparison was also run against copies of the new LEF, with the views
unchanged:

* The copy with only its title line changed passed and printed the
  title lines alone.
* The copy with ``s_axis_tvalid`` moved by one track (141.504 to 141.600)
  failed with that line.
* A missing reference file stopped the target at its first step with
  "release 1.1's views are missing (make handoff-eco)".

The rewrite of the constraints was run once on a file that sources a file
outside the project by its absolute path, and failed with "which this
rewrite cannot inline".

Not run: sign-off of either level of the grade, the hand-off of the 1.06 GHz
releases (which were being rebuilt at the time), and path excerpts
(``make path-excerpts``) of the grade. For the 1.06 GHz grade ``make -n
handoff`` names the same constraints files and hash inputs as before, and the
new manifest script writes byte-identical manifests for the views of
releases 1.0 and 1.1.

Release 1.2 on top-f3: the top's LEF equals release 1.1's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run top-f3 places every pin from release 1.0's placement (run record
grade-fast). ``make handoff-fast FAST_RUN_NAME=top-f3
FAST_LANE_RUN_NAME=lane-f1`` then built all 25 views in 108 s with 4
threads, every check of ``make handoff`` passed, and the comparison passed::

  handoff-fast: lzc_top.lef equals release 1.1's but for the title line:
  1c1
  < # Generated by flow/handoff/abstract.tcl from the final database of eco-5.
  ---
  > # Generated by flow/handoff/abstract.tcl from the final database of top-f3.

The lane's models are lane-f1's, as above. The top's twelve timing-model
checks agree with its database within 0.2 ps at the worst port, with at most
1.8 ps optimistic on any port (tolerance 5 ps):

::

  handoff: SS worst port-to-register slack 25.24 ps on the database, 25.22 ps on the model, -0.02 ps
  handoff: SS worst port-to-register slack 48.93 ps on the database, 48.88 ps on the model, -0.05 ps
  handoff: FF worst port-to-register slack 168.24 ps on the database, 168.07 ps on the model, -0.17 ps
  handoff: FF worst port-to-register slack 25.65 ps on the database, 25.63 ps on the model, -0.02 ps
  handoff: TT worst port-to-register slack 119.65 ps on the database, 119.46 ps on the model, -0.19 ps
  handoff: TT worst port-to-register slack 33.99 ps on the database, 33.98 ps on the model, -0.01 ps

``make path-excerpts-fast FAST_RUN_NAME=top-f3 FAST_LANE_RUN_NAME=lane-f1``
wrote the grade's worst paths to runs/paths_lane_fast.txt and
runs/paths_top_fast.txt.
