lane-13 and lane-14: first routed lane and its first full sign-off
==================================================================

lane-13 is the first lane routed to GDS (RTL fdcc186): global route without
overflow, detailed route without violations, fill cells, the GDS merge with
the fakeram and fakeregfile left empty (``GDS_ALLOW_EMPTY = fake.*``), and the
LEF abstract and the slow, fast and typical timing views, each corner in a
session of its own from the final SDC without its ``set_driving_cell`` lines.
The fast view's clock-to-output (``xrq_valid``, about 172 ps) differs from the
slow view's (about 299 ps), as it should.

The whole sign-off run on lane-13 ended SIGNOFF FAIL, with 23 checks passing
(slack, clocks, sdc, constrained, exceptions, routing, drc, lvs, macros,
equiv, rtl, crossings, mutants, coverage and bench among them):

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": xrs_waited
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2], scan_out[3]
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: lzc_top.sv:798: Assertion failed in lzc_tb.dut.g_check[0]
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.87271 % (at most 0.8), 6.11 mV at u_table.g_macro[1].u_rows.u_macro (98.164, 74.832)
           fail drop/VSS: 0.82786 % (at most 0.8), 5.79 mV at u_table.g_macro[1].u_rows.u_macro (98.164, 74.448)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for lzc_lane: run once with --record, and commit it

Diagnosis and fixes (lane-14):

* ``xrs_waited`` is read only by the round-trip assertions of the hasher and
  the extender, so synthesis keeps nothing behind it. It is listed under
  ``[[allow]]`` with that reason.
* The RTL ties each ``scan_out`` bit low; the stitch put the chain's last flop
  in place of the tie, straight at the port (``scan_out[1]`` had a hold
  buffer by chance). ``flow/lane/scan_stitch.tcl`` now puts a BUFx2 at each
  such port.
* The drop peaks over the hash-table memories, 2.4 mW each over 281 um2,
  which only one or two pairs of the core's M5 straps (5.4 um pitch) cross.
  ``flow/lane/pdn.tcl`` gives them a grid of their own with six more pairs of
  M5 straps at 1.08 um, joined to their M4 bars and the M6 straps.
* The gate-level runs stopped at time 0 on an assertion of the top's own
  checks (``lzc_top.sv``), read from a working copy that was being changed
  during the run; the lane netlist was not reached. They are run again on
  lane-14.
* ``record`` needs a run with ``--record``; lane-14's run has it.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-13, flow
     - lane-13, sign-off
     - lane-14, flow
     - lane-14, sign-off
   * - Setup WNS, SS
     - +15.5 ps
     - +24.9 ps
     - +27.7 ps
     - +34.0 ps
   * - Hold WNS, SS / FF
     - +14.9 / +5.9 ps
     - +15.6 / +5.2 ps
     - +5.1 / +1.4 ps
     - +6.9 / +1.8 ps
   * - TNS setup / hold
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Clock latency at the registers, SS
     - 219.1 ps (mean)
     - 217.4 ps
     - 219.1 ps (mean)
     - 217.5 ps
   * - Skew, SS
     - 36.6 ps over registers and memories
     - 31.6 ps (clock_skew), 16.0 ps at the ports
     - 46.4 ps over registers and memories
     - 41.2 ps (clock_skew), 26.4 ps at the ports
   * - Clock slew, typical
     -
     - 39.2 ps
     -
     - 39.0 ps
   * - Cells (without fill) / utilization
     - 42,707 / 55.6%
     - 39,444 placed, 55.6%
     - 42,289 / 55.3%
     - 39,026 placed, 55.3%
   * - Global route overflow / router violations
     - 0 / 0
     - 0 router, 0 DRC beyond stock
     - 0 / 0
     - 0 router, 0 DRC beyond stock
   * - Power / static drop
     -
     - 66.9 mW / 0.87%
     -
     - 66.8 mW / 0.755%

The flow's figures are its own final report with each corner's SPEF; the
sign-off's are its own extraction. Placed utilization (before the tree) is
53.1% on both runs, against the 52% due at RTL freeze; the outline is set
again then.

lane-14 went through sign-off again with ``--only
logic,timing,layout,decks,gatesim --record``: all 22 checks that ran passed,
gatesim included (24 of 24, on a top that had been mended meanwhile), and
``runs/signoff.csv`` holds its figures. The RTL-only checks (bench, coverage,
mutants) passed on lane-13 and were not run again; the layout does not bear
on them.

Open after lane-14:

* Skew. The tree builder's skew came out 22 to 45 ps between runs for the
  same bound (``-max_skew 30``), as the placement moved. lane-14's is
  41.2 ps at sign-off (46.4 ps in the flow's count over registers and
  memories), just above the 40 ps share that the lane keeps of the 100 ps
  core-domain budget. The sign-off clocks check passes (port registers within
  26.4 ps of the mean, limit 30 ps). A tighter bound is the next run.
* Hold at FF is +1.8 ps at sign-off, after 5,460 hold buffers (a margin of
  8 ps in the flow). The margin that flat timing at the top asks for (4 to
  6 ps more inside a block) is not there yet.
* Placed utilization is 53.1%, not the 52% due at RTL freeze.
