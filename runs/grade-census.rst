grade-census: the present layouts at the 1.15 GHz grade's period
=================================================================

The 1.15 GHz grade runs ``core_clk`` at 0.870 ns with the function of release
1.1. Before any flow script changes for it, we timed the present routed
databases at that period with the grade's constraints, and classed every
failing setup endpoint by its evident cause. Nothing in the databases was
changed.

- Lane: run lane-16 (``6_final.odb`` and ``6_final.spef`` of the lane flow).
- Top: run eco-5, the ECO'd top of release 1.1, with the lanes as macros
  through lane-16's timing views (``lzc_lane_slow.lib`` at SS,
  ``lzc_lane_fast.lib`` at FF).
- Constraints: ``lzc_lane_fast.func.sdc``, ``lzc_top_fast.func.sdc`` and
  ``lzc_top_fast.shift.sdc``, and the lane's own ``lzc_lane.shift.sdc``,
  whose period is the shift clock's.
- Parasitics: the flow's own extraction (``6_final.spef``), not sign-off's.
- Libraries: the kit's NLDM views at SS and FF with the run-time sequential
  copies of the own checks. The SRAMs have a typical view only, so a figure
  through them is an estimate. No failing path touches one.

``make grade-census`` (scripts/grade_census.mk and scripts/grade_census.tcl)
runs one session for each level and corner, with 4 threads, two side by
side. The four sessions took 5 s of wall time. The tables are written to
``build/census/grade_census.txt``, up to five full paths of each class and a
line for every failing endpoint to ``build/census/lzc_*_paths.txt``, and the
worst path of each level is kept in runs/grade-census_paths.txt.

The same script, run once by hand at 943 ps with the 1.06 GHz grade's
constraints, gives back the known figures of these databases: lane WNS
+39.1 ps, top WNS +36.9 ps and ``s_axis_tvalid`` +61.5 ps, with no failing
endpoint at either level.

Classes
-------

Each failing endpoint (slack below 0, worst path only) takes the first class
whose rule holds:

#. port: the path starts at an input port or ends at an output port of the
   level (the chip ports at the top).
#. lane pin (top only): it starts or ends at a pin of an ``lzc_lane`` macro.
#. SRAM: it starts or ends at a pin of ``fakeram_256x64`` or
   ``fakeregfile_128x64``.
#. clock: the launch clock latency (late) less the capture clock latency
   (early) less the common path pessimism removed is above 30 ps.
#. high fan-out: a net of the data path drives 24 or more pins.
#. wire: net delay is above 35% of the data path delay, from the launching
   clock pin (or the input port) to the endpoint.
#. logic depth: every other path.

Net delay is the delay from a driver pin to a load pin only. The load of a
wire shows in its driver's cell delay, so the net share stays low on
buffered routes, and the wire class is empty at both levels.

Setup at SS, func mode
----------------------

.. list-table:: Whole level at SS, func mode, flow's extraction
   :header-rows: 1

   * - Figure
     - lane-16 at 943 ps
     - lane-16 at 870 ps
     - eco-5 at 943 ps
     - eco-5 at 870 ps
   * - WNS
     - +39.1 ps
     - −33.9 ps
     - +36.9 ps
     - −36.1 ps
   * - TNS
     - 0
     - −2,595.1 ps
     - 0
     - −379.5 ps
   * - Failing endpoints
     - 0
     - 182
     - 0
     - 42

Every register path loses the whole 73 ps of the shorter period. The port
budgets are absolute, so the port paths lose the same 73 ps.

.. list-table:: lzc_lane (lane-16) at 870 ps, failing endpoints by class
   :header-rows: 1

   * - Class
     - Endpoints
     - TNS ps
     - Worst ps
     - Worst endpoint (startpoint)
   * - port
     - 0
     - 0
     -
     -
   * - SRAM
     - 0
     - 0
     -
     -
   * - clock
     - 10
     - −79.4
     - −13.6
     - ``u_extender.g_guess[4].u_gate.u_cell/ENA`` (``u_extender.scan_pointer[4]``)
   * - high fan-out
     - 155
     - −2,294.9
     - −33.9
     - ``u_extender.head_position[5]/D`` (``u_extender.known_position[1]``)
   * - wire
     - 0
     - 0
     -
     -
   * - logic depth
     - 17
     - −220.9
     - −31.9
     - ``u_hasher.hash[11]/D`` (``u_hasher.sum_high[1]``)

.. list-table:: lzc_top (eco-5) at 870 ps, failing endpoints by class
   :header-rows: 1

   * - Class
     - Endpoints
     - TNS ps
     - Worst ps
     - Worst endpoint (startpoint)
   * - port
     - 18
     - −58.2
     - −11.5
     - ``u_splitter.wr_data[88]/D`` (``s_axis_tvalid``)
   * - lane pin
     - 1
     - −7.7
     - −7.7
     - ``u_stitcher.u_read.group_west[123]/D`` (``u_lane0/ob_rd_data[123]``)
   * - SRAM
     - 0
     - 0
     -
     -
   * - clock
     - 3
     - −76.9
     - −26.5
     - ``u_counters.lane_running[1]/D`` (``u_stitcher.u_plan.cycles_value[0]``)
   * - high fan-out
     - 7
     - −149.0
     - −36.1
     - ``u_stitcher.u_plan.group_east[21]/D`` (``u_stitcher.u_plan.fetch_lane[1]``)
   * - wire
     - 0
     - 0
     -
     -
   * - logic depth
     - 13
     - −87.7
     - −28.5
     - ``u_stitcher.u_plan.cycles_value[12]/D`` (``u_stitcher.u_plan.group_lane[0]``)

Register names above drop the synthesis suffix (``$_DFF_P_`` and the like).

.. list-table:: Worst path of each class (launch late, capture early, in ps)
   :header-rows: 1

   * - Level and class
     - Cells
     - Net share
     - Largest fan-out
     - Launch latency
     - Capture latency
     - Pessimism removed
   * - lane, clock
     - 23
     - 2.2%
     - 47
     - 247.8
     - 114.1
     - 8.9
   * - lane, high fan-out
     - 20
     - 2.4%
     - 33
     - 244.4
     - 208.6
     - 28.4
   * - lane, logic depth
     - 27
     - 0.2%
     - 3
     - 253.6
     - 214.5
     - 30.8
   * - top, port
     - 9
     - 3.9%
     - 44
     - port
     - 397.3
     - 0.0
   * - top, lane pin
     - 9
     - 7.3%
     - 1
     - 239.1
     - 398.8
     - 14.5
   * - top, clock
     - 18
     - 6.3%
     - 14
     - 463.3
     - 388.2
     - 14.5
   * - top, high fan-out
     - 10
     - 2.1%
     - 65
     - 465.1
     - 406.6
     - 38.4
   * - top, logic depth
     - 15
     - 3.1%
     - 22
     - 465.1
     - 397.5
     - 49.9

.. list-table:: Named paths of the top, SS
   :header-rows: 1

   * - Path
     - At 943 ps
     - At 870 ps
     - Worst endpoint (startpoint)
   * - ``s_axis_tvalid`` to the splitter's registers
     - +61.5 ps
     - −11.5 ps
     - ``u_splitter.wr_data[88]/D``
   * - ``m_axis_*`` outputs
     - +126.2 ps
     - +53.2 ps
     - ``m_axis_tdata[58]`` (``u_stitcher.u_packer.read_side``)
   * - Crossings (max delay of one core period)
     - +625.1 ps
     - +552.1 ps
     - ``u_counter_cdc.u_status_sync.stage1/D`` (``u_config_cdc.config_valid``)
   * - Shift mode, whole top
     - +563.5 ps
     - +490.5 ps
     - ``u_reset.u_reset_sync.stage2/RESETN`` (``rst_n``, its max delay)

In shift mode no setup endpoint fails. The crossings there keep the
functional bound and give the same +552.1 ps.

Causes, from the paths read
---------------------------

We read the five worst paths of every class with more than one endpoint, and
the one lane pin path, with ``report_checks -format full_clock_expanded``.

Lane, high fan-out (155 endpoints). 120 of them start at one register,
``u_extender.scan_pointer[4]``:

- 86 end in the crossbar port's bookkeeping (``u_port.owner``,
  ``owner_tag``, ``owner_write``, ``outstanding`` and ``xrq_addr``)
- 24 in ``u_extender.dispatched``
- 10 in the hasher's and encoder's request counters (``request_line``,
  ``lines_requested``, ``fetch_in_flight``, ``fetch_line``)

Its decode reaches a BUFx5 that drives 47 pins (51 ps, 74 ps slew), and the
path then runs through 27 to 30 cells with short full-adder carry chains. The
47-pin stage is about 6% of the 832 ps data path, so the depth behind a
broadcast select weighs more than the fan-out itself. Another 17 endpoints
start at ``u_extender.known_position[1]`` and end at ``head_position`` and
``head_candidate``. Their path has two wide nets (an OR2x6 to 33 pins, and an
OA21x2 to 31 pins at 161 ps slew and 78 ps). The last 18 start at
``extend_ready``, ``length[0]``, ``scan_pointer[0]`` and
``u_encoder.fetch_read[0]``.

Lane, logic depth (17). Long chains with small loads:

- ``u_hasher.sum_high`` to ``hash`` (2) passes 11 FAx1 carries (RVT) at
  about 50 ps each (two more start at ``extract_bytes[15]`` and were not
  read)
- ``u_encoder.emit_read`` to ``lead_length``, ``literal_length`` and
  ``emit_start`` (5) passes 11 FAx1 carries (LVT)
- ``u_extender.known_position`` to ``match_cover`` (8) is 23 to 27 cells of
  compare and select logic ending in a short carry chain

Lane, clock (10). Eight endpoints are the enable pins of the extender's
``g_guess[*]`` clock gates, fed from ``scan_pointer[4]``. The gate's clock pin
is reached at 114 ps, against 248 ps at the launching flop, and the gate asks
59 ps of setup. The two others (``u_hasher.pair_valid``,
``u_hasher.position[12]``) are register paths whose clock branches part near
the root (8.9 ps of pessimism removed), so the derate on the unshared tree
counts as skew.

Top, port (18). All end at ``u_splitter.wr_data`` and ``beat_count`` from
``s_axis_tvalid`` (10) and ``s_axis_tdata`` (8). The input delay is set
against the mean clock arrival. Its reference pin is reached at 464.0 ps
(late) and the splitter's flops at about 397 ps (early), and no pessimism is
removed between the two (0.0 ps). The 67 ps between them comes off the
input budget, and about 43 ps of it is the 5% derate on the two clock paths. The five paths read carry 1 to 7 hold buffers (58 to 204 ps at
SS). A session at FF on the same database gave +38.7 ps of hold at
``u_splitter.wr_data[88]`` with those buffers in place, so they are needed
for hold as the layout stands.

Top, high fan-out (7). All start at ``u_stitcher.u_plan.fetch_lane[1]``, an
SDFHx1 (RVT) with 159 ps clock to output into 10 pins, and end at
``group_east``. The select goes through a BUFx6f to 65 pins and a BUFx4 to 37
pins (about 95 ps each), and three hold buffers at the endpoint add 109 ps.

Top, logic depth (13). ``u_stitcher.u_plan.group_lane[0]`` to
``cycles_value`` is a buffer tree of four stages (10 to 22 pins) and a chain of
five AND3 cells added by the ECO. ``scan_run`` and ``u_sequencer.range_end``
are FAx1 carry chains, six endpoints of ``u_crossbar.g_queue`` start at
``g_queue[6].read_ptr[1]`` with 21 cells, and the last one ends at
``u_sequencer.u_field_setup.stage1_excess[15]`` after 22 cells.

Top, clock (3). ``u_stitcher.u_plan.cycles_value[0]`` to
``u_counters.lane_running``: the counters' leaf is reached 75 ps earlier than
the stitcher's (60.6 ps after the pessimism removed), and the path runs
through five buffers on a long route.

Top, lane pin (1). ``u_lane0/ob_rd_data[123]`` to the stitcher's
``group_west`` leaves the lane 351 ps after its clock pin (the lane's view),
then runs to the stitcher through four buffers at 95 to 163 ps slew, and
carries two hold buffers (83 ps).

Hold at FF and SLVT share
-------------------------

.. list-table:: Hold at FF, flow's extraction (the same at 943 ps)
   :header-rows: 1

   * - Level and mode
     - WNS
     - Failing endpoints
     - Worst endpoint
   * - lane, func
     - +12.3 ps
     - 0
     - ``u_extender.g_queue[27].bytes[24]/SI``
   * - lane, shift
     - +12.3 ps
     - 0
     - ``u_extender.g_queue[27].bytes[24]/SI``
   * - top, func
     - +8.7 ps
     - 0
     - ``u_counter_cdc.held[71]/SI``
   * - top, shift
     - +8.7 ps
     - 0
     - ``u_counter_cdc.held[71]/SI``

A scan input's hold check stands whatever the value of ``scan_en``, so both
modes share their worst endpoint at each level.

.. list-table:: SLVT share of the databases as they are (taps, fill, decaps and end caps left out)
   :header-rows: 1

   * - Level
     - SLVT cells
     - Standard cells
     - Share of cells
     - Share of area
   * - lane-16
     - 1,428
     - 35,895
     - 4.0%
     - 2.1% (144.9 of 7,040.3 µm²)
   * - eco-5
     - 3,084
     - 47,017
     - 6.6%
     - 4.2% (293.1 of 6,923.5 µm²)

The counts agree with scripts/slvt_share.tcl on the same runs' DEF files. The
limit is 35% of cells.

Checks and what was not run
---------------------------

- A session fails on a missing file, a library of the wrong corner, a period
  other than 870 ps, a driver with loads and no parasitics, or failing paths
  whose slacks do not add up to the timer's TNS. The target fails when a
  session fails or writes no table. With ``CENSUS_LANE_SPEF`` pointed at a
  missing file, both lane sessions stopped with "cannot read" and the target
  failed. With ``CENSUS_PERIOD=943`` all four sessions stopped on the period,
  and with the session command replaced by ``true`` the target failed with
  "printed no table" for each of them.
- The top was timed with the lanes as timing views, not flat. Sign-off's
  extraction, the TT corner and the fast corner's setup were not timed.
- The lane views were written at 943 ps. Their arcs do not depend on the
  period, but the lane's own port budgets at 870 ps are checked only by the
  lane's session.
