Launet-LZC integration notes
============================

Launet-LZC is one LZ4 compression engine of the storage-array controller,
delivered as the hard block ``lzc_top`` with its lanes (``lzc_lane``) inside.
The controller carries two engines, and each is a separate instance with its
own ports, AHB slave select and bumps. Nothing joins the two. Release 1.5,
the present release, is built with eight lanes, so a chunk is 32 KB (section
`Release 1.5, the repaired eight-lane engine`_). Releases 1.0 to 1.2 were
built with seven lanes and releases 1.3 and 1.4 with eight. Releases 1.0 to
1.3 carry three faults that release 1.4 repairs, and release 1.4 a fault at
eight lanes that release 1.5 repairs. This note gives what chip
integration needs. Port behaviour and registers are specified in the
interface notes (Launet-LZC interface), and the design in the plan
(Launet-LZC plan).

Ports
-----

Every port is listed with its width and meaning in the interface notes,
section "Top-level ports". ``N`` below is ``4 * LANES + 8``, which is 36 at
seven lanes.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Edge
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - ``core_clk``
     - North
   * - Input stream (AXI4-Stream)
     - ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tready``,
       ``s_axis_tlast``
     - ``core_clk``
     - West, below the spine
   * - Output stream (AXI4-Stream)
     - ``m_axis_tdata[127:0]``, ``m_axis_tkeep[15:0]``, ``m_axis_tvalid``,
       ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tuser``
     - ``core_clk``
     - East
   * - Configuration and counters (AHB-Lite slave)
     - ``ahb_hclk``, ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr[31:0]``,
       ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - ``ahb_clk``
     - North, west of the centre
   * - Scan
     - ``scan_en``, ``scan_mode`` (north), ``scan_in[N-1:0]`` (west),
       ``scan_out[N-1:0]`` (east)
     - Both, in shift mode
     - As listed

The host sends chunks of exactly ``LANES * 256`` beats (1,792), and each chunk
gives one raw LZ4 block whose first beat is valid 5,501 cycles after the
chunk's final beat, as long as ``m_axis_tready`` is high. A block occupies
``m_axis`` for at most 1,800 beats in every 5,500 cycles. The framing rules,
backpressure and the stored flag (``m_axis_tuser``) are in the interface
notes, sections "Input stream" and "Output stream". The AHB slave has no wait
state and always answers OKAY.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Functional mode
     - Shift mode
   * - ``clk``
     - ``core_clk``
     - 0.943 ns (1.06 GHz)
     - 10 ns
   * - ``ahb_hclk``
     - ``ahb_clk``
     - 2.0 ns (500 MHz), asynchronous to ``clk``
     - 10 ns

* The block needs no phase relation between the two clocks. It generates no
  clock and drives none out.
* ``rst_n`` is active low and may be asserted at any time, with no relation
  to ``clk``. The block releases it internally through a synchronizer, so
  ``clk`` must run while ``rst_n`` is low. The block is ready for input when
  ``s_axis_tready`` rises, which ``STATUS`` bit 0 also shows.
* ``rst_n`` must stay low across at least one rising edge of ``clk``. A pulse
  that rises again before any edge still resets the block, but the stream
  ports reopen one edge before the registered reset reaches the splitter and
  the packer, so a beat offered at that edge is taken and lost and a held
  output beat shows valid for one cycle. This was seen in a simulation of the
  eight-lane top outside the sign-off benches, and it holds for every release,
  whose reset logic is the same. Pulses low across one edge or more close
  both ports until the logic behind them is reset (the short-reset bench,
  ``tests/top8``).
* ``ahb_hresetn`` is active low and must be released on an ``ahb_hclk`` edge,
  as AHB-Lite defines. It is timed like the other AHB inputs, and an access
  in the first cycle after release is taken.
* Either reset may be asserted alone, during traffic. What each does is given
  in the interface notes, section "Resets".

Port budgets
------------

The budgets are the external delays that the block is signed off against, at
the slow and fast corners. They count from the block's clock at its port
registers, so the chip must balance its clock at the neighbouring logic to the
block's insertion delay. The top's timing models carry that delay (section
`Hand-off views`_).

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay, functional mode
     - Left inside the block at 0.943 ns
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` (in)
     - 470 ps (host DMA, distant)
     - 445 ps
   * - ``s_axis_tready`` (out)
     - 470 ps
     - 445 ps
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tuser`` (out)
     - 380 ps (encryption engine, adjacent)
     - 535 ps
   * - ``m_axis_tready`` (in)
     - 380 ps
     - 535 ps
   * - ``ahb_*`` inputs and outputs
     - 1.0 ns of the 2.0 ns period, each way
     - 972 ps

* Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
  5 fF in the block's timing.
* The figures left inside subtract the 28 ps setup uncertainty.
* ``rst_n`` has no budget. Its path from the pin to the synchronizer is
  bounded to 0.943 ns.
* In shift mode every port has 2.5 ns of the 10 ns period each way.

Floorplan and pins
------------------

The block is a rectangle of 718.902 x 382.05 µm (runs top-19 to top-21), and
its LEF abstract and DEF give the exact outline and pins. Seven lanes stand
in two rows, four over three, around the spine. The input stream enters on
the west edge just below the spine, beside the splitter in the lower row's
free place, and the output stream leaves on the east edge within the spine's
height. The AHB pins are on the north edge over the channel between the
first two upper lanes, and ``rst_n``, ``scan_en`` and ``scan_mode`` on the
north edge over the centre, with ``clk`` at the north centre. ``scan_in`` is
on the west edge and ``scan_out`` on the east, both within the spine's
height.

The block routes signals on M1 to M7 and uses M8 and M9 for its supply mesh
over the whole outline. No chip wire may cross the block.

Power
-----

* The supplies are ``VDD`` and ``VSS``, taken from the M9 straps of the
  block's mesh. The bumps stand over them on a 50 µm pitch for each rail,
  ``VDD`` and ``VSS`` alternating 25 µm apart in a checkerboard that reaches
  to 12 µm from the block's edge: 112 ``VDD`` and 98 ``VSS`` bumps on the
  drawn die, each a 16 µm pad over two or three straps of its rail. These
  bumps, each taken as five points along every strap under its pad, are the
  power sources of the top's sign-off configuration, which the top's grid
  script writes for the drawn die.
* The static IR-drop budget of 2.5% for each rail runs from the bumps to the
  cells, 1.7% in the top's mesh and 0.8% inside a lane. The top drops 1.33%
  and a lane 0.773% on the workload (sign-off of runs top-21 and lane-16).
  The drop of the package, the bumps and the chip's own supply is outside
  the block and must stay within what is left of the chip's budget.
* The macro power is taken as 1.8 mW for each of the 56 single-port macros and
  2.4 mW for each of the 14 1R1W macros, 134 mW in all at seven lanes. On the
  workload at TT, with the workload's activity, the engine draws 494.0 mW and
  a lane 67.3 mW, macros included (sign-off of runs top-21 and lane-16).
  These are estimates (section `Limitations`_).

Hand-off views
--------------

``make handoff`` builds every view of both levels from the signed-off
databases into ``build/handoff/``, after the flows (``make lane-views
top-final``). It writes ``manifest.csv`` beside them, which gives each file's
level, generator, run and checksum, and redoes a group of views only when the
content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - GDS
     - ``lzc_top.gds``, ``lzc_lane.gds``
     - The top with the seven lanes' layout merged in. The kit's memories
       are empty cells.
   * - LEF abstract
     - ``lzc_top.lef``, ``lzc_lane.lef``
     - Signal pins on their designed edges, M1 to M7 obstructed over the
       whole outline, every M8 and M9 strap a ``VDD`` or ``VSS`` pin.
   * - Liberty
     - ``lzc_top_{SS,FF,TT}.lib``, ``lzc_lane_{SS,FF,TT}.lib``
     - Functional mode, one session for each corner, from the routed and
       extracted database, written without input drivers
   * - Netlist
     - ``lzc_top.v``, ``lzc_lane.v``
     - Final, with the scan chains stitched
   * - SPEF
     - One for each level and corner
     - The kit has one set of extraction rules, so the three corners'
       extractions are equal.
   * - SDC
     - ``*.func.sdc``, ``*.shift.sdc`` and ``*.flow.sdc`` of each level
     - The functional and shift constraints with every budget naming its
       reference register, and the constraints that the flow wrote for the
       final database. None names a path outside the hand-off.

The block is placed as the hard macro ``lzc_top`` from ``lzc_top.lef``, and
the chip's grid lands on its M8 and M9 straps. Chip timing reads one of
``lzc_top_SS.lib``, ``_FF.lib`` or ``_TT.lib`` for each analysis. The block's
clock insertion is included in the models' arcs. Every port budget counts
from one reference register a clock, named in the hand-off constraints with
its clock arrival, so the chip must clock the neighbouring registers as late
as the block clocks that register. The hand-off constraints give that
arrival for each corner.
For flat checks, read ``lzc_top.v`` and ``lzc_lane.v``, each level's SPEF of
the corner (the lane's under every lane instance), and ``lzc_top.func.sdc``
or ``lzc_top.shift.sdc``. Every timing model of both levels, at SS, FF and
TT, was timed in a wrapper for setup and hold against its database: the worst
input-to-register slack and the worst output arrival agree within 2.7 ps, and
no port is more than 2 ps optimistic (run record handoff).

Scan
----

* The block is full scan with ``N = 4 * LANES + 8`` chains, 36 at seven
  lanes. Bits 7:0 of ``scan_in`` and ``scan_out`` are the top's eight chains,
  and bits ``8 + 4k`` to ``11 + 4k`` are the four chains of lane ``k``.
* Each chain lies in one clock domain. Shift runs at 10 ns on both clocks with
  ``scan_en`` and ``scan_mode`` at 1, and every clock gate is open while
  ``scan_mode`` is 1.
* Functional mode needs ``scan_en`` and ``scan_mode`` at 0.
* The signed-off modes are functional and shift. Capture at speed is not one
  of them.
* The two flops of the ``rst_n`` synchronizer are not on a chain.

Window round trip
-----------------

A lane's candidate check reads the window of another lane's segment through
the crossbar, and the plan allows 10 cycles from the request register to the
comparator when no other read is in the way. The testbench measures each
read at the lane's crossbar port, from the request (cycle 0) to the line in
the comparator, two lane registers after the response. A read is
uncontended when its response returns with ``xrs_waited`` low, and contended
when it waited at the spine centre for a bank or behind an earlier read of
its lane. ``make figures`` prints both maxima as ``FIGURE
window_round_trip_max`` and ``FIGURE window_round_trip_contended_max`` for
every run on the RTL and for the workload and contention runs on the lane's
synthesized netlist and on the final netlists of runs top-21 and lane-16,
and fails when an uncontended read takes more than 10 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Uncontended, longest
     - Contended, longest
     - Reads, uncontended and contended
   * - workload
     - RTL, lane netlist, final netlists
     - 10 cycles
     - 17 cycles
     - 67,401 and 284
   * - contention
     - RTL, lane netlist, final netlists
     - 10 cycles
     - 17 cycles
     - 60,840 and 295

The three levels give the same figures and counts. Over the other ten runs
on the RTL the uncontended maximum is 10 cycles and the contended one 14 to
20. On the netlists, where the RTL's assertions are absent, these figures
are the evidence of the round trip. The sign-off bench may not bind into the
design, so they are printed by a monitor of their own (tests/figures.mk).

Withdrawn macro map
-------------------

The earlier architecture gave each lane four ``fakeram_256x128``: window
halves 0 and 1 and output halves 0 and 1. Each is now two ``fakeram_256x64``
at the same address. The table below is generated by scripts/macro_map.py
(``make macro-map``) from the final DEFs of runs top-21 and lane-16, and is
copied here unchanged. CI checks that no netlist holds the withdrawn shape
(``make check-withdrawn``).

.. Generated by scripts/macro_map.py from the final DEFs of lzc_top (run top-21) and lzc_lane (run lane-16); do not edit.

Each withdrawn fakeram_256x128 of the old architecture is two fakeram_256x64 at the same row address,
``u_low`` with data bits 63:0 and ``u_high`` with bits 127:64. A location is the lower-left
corner of the macro's placed outline in the block's coordinates, in um.

.. list-table:: Lane 0 (``u_lane0``, N)
   :header-rows: 1

   * - Withdrawn macro
     - Replacement
     - Bits
     - x (um)
     - y (um)
     - Orientation
   * - lane 0 window half 0
     - ``u_lane0/u_window.g_half[0].u_low.u_macro``
     - 63:0
     - 6.152
     - 227.094
     - FN
   * - lane 0 window half 0
     - ``u_lane0/u_window.g_half[0].u_high.u_macro``
     - 127:64
     - 156.960
     - 227.094
     - N
   * - lane 0 window half 1
     - ``u_lane0/u_window.g_half[1].u_low.u_macro``
     - 63:0
     - 6.152
     - 271.110
     - FN
   * - lane 0 window half 1
     - ``u_lane0/u_window.g_half[1].u_high.u_macro``
     - 127:64
     - 156.960
     - 271.110
     - N
   * - lane 0 output half 0
     - ``u_lane0/u_output.g_half[0].u_low.u_macro``
     - 63:0
     - 6.152
     - 333.798
     - FN
   * - lane 0 output half 0
     - ``u_lane0/u_output.g_half[0].u_high.u_macro``
     - 127:64
     - 156.960
     - 333.798
     - N
   * - lane 0 output half 1
     - ``u_lane0/u_output.g_half[1].u_low.u_macro``
     - 63:0
     - 42.872
     - 333.798
     - FN
   * - lane 0 output half 1
     - ``u_lane0/u_output.g_half[1].u_high.u_macro``
     - 127:64
     - 120.240
     - 333.798
     - N

.. list-table:: Lane 1 (``u_lane1``, N)
   :header-rows: 1

   * - Withdrawn macro
     - Replacement
     - Bits
     - x (um)
     - y (um)
     - Orientation
   * - lane 1 window half 0
     - ``u_lane1/u_window.g_half[0].u_low.u_macro``
     - 63:0
     - 185.864
     - 227.094
     - FN
   * - lane 1 window half 0
     - ``u_lane1/u_window.g_half[0].u_high.u_macro``
     - 127:64
     - 336.672
     - 227.094
     - N
   * - lane 1 window half 1
     - ``u_lane1/u_window.g_half[1].u_low.u_macro``
     - 63:0
     - 185.864
     - 271.110
     - FN
   * - lane 1 window half 1
     - ``u_lane1/u_window.g_half[1].u_high.u_macro``
     - 127:64
     - 336.672
     - 271.110
     - N
   * - lane 1 output half 0
     - ``u_lane1/u_output.g_half[0].u_low.u_macro``
     - 63:0
     - 185.864
     - 333.798
     - FN
   * - lane 1 output half 0
     - ``u_lane1/u_output.g_half[0].u_high.u_macro``
     - 127:64
     - 336.672
     - 333.798
     - N
   * - lane 1 output half 1
     - ``u_lane1/u_output.g_half[1].u_low.u_macro``
     - 63:0
     - 222.584
     - 333.798
     - FN
   * - lane 1 output half 1
     - ``u_lane1/u_output.g_half[1].u_high.u_macro``
     - 127:64
     - 299.952
     - 333.798
     - N

.. list-table:: Lane 2 (``u_lane2``, N)
   :header-rows: 1

   * - Withdrawn macro
     - Replacement
     - Bits
     - x (um)
     - y (um)
     - Orientation
   * - lane 2 window half 0
     - ``u_lane2/u_window.g_half[0].u_low.u_macro``
     - 63:0
     - 365.624
     - 227.094
     - FN
   * - lane 2 window half 0
     - ``u_lane2/u_window.g_half[0].u_high.u_macro``
     - 127:64
     - 516.432
     - 227.094
     - N
   * - lane 2 window half 1
     - ``u_lane2/u_window.g_half[1].u_low.u_macro``
     - 63:0
     - 365.624
     - 271.110
     - FN
   * - lane 2 window half 1
     - ``u_lane2/u_window.g_half[1].u_high.u_macro``
     - 127:64
     - 516.432
     - 271.110
     - N
   * - lane 2 output half 0
     - ``u_lane2/u_output.g_half[0].u_low.u_macro``
     - 63:0
     - 365.624
     - 333.798
     - FN
   * - lane 2 output half 0
     - ``u_lane2/u_output.g_half[0].u_high.u_macro``
     - 127:64
     - 516.432
     - 333.798
     - N
   * - lane 2 output half 1
     - ``u_lane2/u_output.g_half[1].u_low.u_macro``
     - 63:0
     - 402.344
     - 333.798
     - FN
   * - lane 2 output half 1
     - ``u_lane2/u_output.g_half[1].u_high.u_macro``
     - 127:64
     - 479.712
     - 333.798
     - N

.. list-table:: Lane 3 (``u_lane3``, N)
   :header-rows: 1

   * - Withdrawn macro
     - Replacement
     - Bits
     - x (um)
     - y (um)
     - Orientation
   * - lane 3 window half 0
     - ``u_lane3/u_window.g_half[0].u_low.u_macro``
     - 63:0
     - 545.336
     - 227.094
     - FN
   * - lane 3 window half 0
     - ``u_lane3/u_window.g_half[0].u_high.u_macro``
     - 127:64
     - 696.144
     - 227.094
     - N
   * - lane 3 window half 1
     - ``u_lane3/u_window.g_half[1].u_low.u_macro``
     - 63:0
     - 545.336
     - 271.110
     - FN
   * - lane 3 window half 1
     - ``u_lane3/u_window.g_half[1].u_high.u_macro``
     - 127:64
     - 696.144
     - 271.110
     - N
   * - lane 3 output half 0
     - ``u_lane3/u_output.g_half[0].u_low.u_macro``
     - 63:0
     - 545.336
     - 333.798
     - FN
   * - lane 3 output half 0
     - ``u_lane3/u_output.g_half[0].u_high.u_macro``
     - 127:64
     - 696.144
     - 333.798
     - N
   * - lane 3 output half 1
     - ``u_lane3/u_output.g_half[1].u_low.u_macro``
     - 63:0
     - 582.056
     - 333.798
     - FN
   * - lane 3 output half 1
     - ``u_lane3/u_output.g_half[1].u_high.u_macro``
     - 127:64
     - 659.424
     - 333.798
     - N

.. list-table:: Lane 4 (``u_lane4``, FS)
   :header-rows: 1

   * - Withdrawn macro
     - Replacement
     - Bits
     - x (um)
     - y (um)
     - Orientation
   * - lane 4 window half 0
     - ``u_lane4/u_window.g_half[0].u_low.u_macro``
     - 63:0
     - 545.336
     - 112.956
     - S
   * - lane 4 window half 0
     - ``u_lane4/u_window.g_half[0].u_high.u_macro``
     - 127:64
     - 696.144
     - 112.956
     - FS
   * - lane 4 window half 1
     - ``u_lane4/u_window.g_half[1].u_low.u_macro``
     - 63:0
     - 545.336
     - 68.940
     - S
   * - lane 4 window half 1
     - ``u_lane4/u_window.g_half[1].u_high.u_macro``
     - 127:64
     - 696.144
     - 68.940
     - FS
   * - lane 4 output half 0
     - ``u_lane4/u_output.g_half[0].u_low.u_macro``
     - 63:0
     - 545.336
     - 6.252
     - S
   * - lane 4 output half 0
     - ``u_lane4/u_output.g_half[0].u_high.u_macro``
     - 127:64
     - 696.144
     - 6.252
     - FS
   * - lane 4 output half 1
     - ``u_lane4/u_output.g_half[1].u_low.u_macro``
     - 63:0
     - 582.056
     - 6.252
     - S
   * - lane 4 output half 1
     - ``u_lane4/u_output.g_half[1].u_high.u_macro``
     - 127:64
     - 659.424
     - 6.252
     - FS

.. list-table:: Lane 5 (``u_lane5``, FS)
   :header-rows: 1

   * - Withdrawn macro
     - Replacement
     - Bits
     - x (um)
     - y (um)
     - Orientation
   * - lane 5 window half 0
     - ``u_lane5/u_window.g_half[0].u_low.u_macro``
     - 63:0
     - 365.624
     - 112.956
     - S
   * - lane 5 window half 0
     - ``u_lane5/u_window.g_half[0].u_high.u_macro``
     - 127:64
     - 516.432
     - 112.956
     - FS
   * - lane 5 window half 1
     - ``u_lane5/u_window.g_half[1].u_low.u_macro``
     - 63:0
     - 365.624
     - 68.940
     - S
   * - lane 5 window half 1
     - ``u_lane5/u_window.g_half[1].u_high.u_macro``
     - 127:64
     - 516.432
     - 68.940
     - FS
   * - lane 5 output half 0
     - ``u_lane5/u_output.g_half[0].u_low.u_macro``
     - 63:0
     - 365.624
     - 6.252
     - S
   * - lane 5 output half 0
     - ``u_lane5/u_output.g_half[0].u_high.u_macro``
     - 127:64
     - 516.432
     - 6.252
     - FS
   * - lane 5 output half 1
     - ``u_lane5/u_output.g_half[1].u_low.u_macro``
     - 63:0
     - 402.344
     - 6.252
     - S
   * - lane 5 output half 1
     - ``u_lane5/u_output.g_half[1].u_high.u_macro``
     - 127:64
     - 479.712
     - 6.252
     - FS

.. list-table:: Lane 6 (``g_lane6.u_lane6``, FS)
   :header-rows: 1

   * - Withdrawn macro
     - Replacement
     - Bits
     - x (um)
     - y (um)
     - Orientation
   * - lane 6 window half 0
     - ``g_lane6.u_lane6/u_window.g_half[0].u_low.u_macro``
     - 63:0
     - 185.864
     - 112.956
     - S
   * - lane 6 window half 0
     - ``g_lane6.u_lane6/u_window.g_half[0].u_high.u_macro``
     - 127:64
     - 336.672
     - 112.956
     - FS
   * - lane 6 window half 1
     - ``g_lane6.u_lane6/u_window.g_half[1].u_low.u_macro``
     - 63:0
     - 185.864
     - 68.940
     - S
   * - lane 6 window half 1
     - ``g_lane6.u_lane6/u_window.g_half[1].u_high.u_macro``
     - 127:64
     - 336.672
     - 68.940
     - FS
   * - lane 6 output half 0
     - ``g_lane6.u_lane6/u_output.g_half[0].u_low.u_macro``
     - 63:0
     - 185.864
     - 6.252
     - S
   * - lane 6 output half 0
     - ``g_lane6.u_lane6/u_output.g_half[0].u_high.u_macro``
     - 127:64
     - 336.672
     - 6.252
     - FS
   * - lane 6 output half 1
     - ``g_lane6.u_lane6/u_output.g_half[1].u_low.u_macro``
     - 63:0
     - 222.584
     - 6.252
     - S
   * - lane 6 output half 1
     - ``g_lane6.u_lane6/u_output.g_half[1].u_high.u_macro``
     - 127:64
     - 299.952
     - 6.252
     - FS

Release 1.1
-----------

Release 1.1 adds the number of the slowest lane to ``LANE_CYCLES_LAST`` and
``LANE_CYCLES_MAX``, in bits 18:16 beside the cycle count. The fields, the
tie rule and the outcome where the field meets a clear, a reset or a
snapshot are in the interface notes, section "Registers (AHB-Lite)". A lane
that misses the deadline now counts to it in both registers, where release
1.0 gave lane 0 one cycle less. No port, no other register and no lane
changes.

The change was made as an ECO on the routed top of release 1.0 (run top-21),
so the lanes, the floorplan, the grid and every cell of release 1.0 stay
where they were. The patches in ``eco/`` are applied to a copy of the
sources, and ``make top-eco`` takes the cones of the new and changed
registers from the patched netlist into a copy of the routed top.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1
   * - ``lzc_top.gds``, ``lzc_top.v``, ``lzc_top_{SS,FF,TT}.spef``,
       ``lzc_top_{SS,FF,TT}.lib``, the top's ``*.sdc``
     - New, from the ECO'd top (run eco-5)
   * - ``lzc_top.lef``
     - Equal to release 1.0's but for its title line, which names the run
   * - Every lane view
     - Release 1.0's (run lane-16)

``make handoff-eco`` builds the views of release 1.1 into
``build/handoff_1.1/``; its manifest gives the release and run of each file.
The timing models of the ECO'd top pass the same check against their
database as release 1.0's. The ECO's size and figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (top-21)
     - Release 1.1 (eco-5)
   * - Cells added, removed, resized, moved
     - The ECO's start
     - 144, 14, 0, 0
   * - Nets rerouted
     - The ECO's start
     - 301
   * - Setup at SS, functional and shift mode
     - +59.4 ps, +571.6 ps
     - +40.5 ps, +571.4 ps
   * - Hold at FF, functional and shift mode
     - +8.3 ps, +8.3 ps
     - +8.2 ps, +8.2 ps
   * - Static IR drop, VDD and VSS
     - 1.33%, 1.12%
     - 1.33%, 1.12% (release run)
   * - Power on the workload, TT
     - 494.0 mW
     - 494.05 mW (release run)

Release 1.2, the 1.15 GHz grade
-------------------------------

Release 1.2 is a second speed grade of release 1.1. It has the same
function, registers and ports, and runs ``core_clk`` at 0.870 ns (1.15 GHz)
at SS, 0.63 V, 100 C. The grade is reached by implementation alone, in the
outline and lane places of release 1.1, so that the chip's floorplan takes
either grade (Launet-LZC plan, section "The 1.15 GHz grade").

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.1
     - Release 1.2
   * - ``core_clk`` (``clk``), functional mode
     - 0.943 ns (1.06 GHz)
     - 0.870 ns (1.15 GHz)
   * - ``ahb_clk`` (``ahb_hclk``), functional mode
     - 2.0 ns
     - 2.0 ns
   * - Both clocks, shift mode
     - 10 ns
     - 10 ns

Nothing changes at the pins. The port budgets of section `Port budgets`_
are absolute, because the neighbours on those ports do not move, so the
block keeps 73 ps less of each core-clock path. The path from ``rst_n`` to
the synchronizer is bounded to 0.870 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay, functional mode
     - Left inside the block at 0.870 ns
   * - ``s_axis_*`` inputs and ``s_axis_tready``
     - 470 ps
     - 372 ps
   * - ``m_axis_*`` outputs and ``m_axis_tready``
     - 380 ps
     - 462 ps
   * - ``ahb_*`` inputs and outputs
     - 1.0 ns of the 2.0 ns period, each way
     - 972 ps

The lanes split each lane port path at 566 ps to the top and 276 ps to the
lane, where release 1.1 has 613 and 302 ps. This split lies inside the block
and is not seen by the chip.

The views are the same set as in section `Hand-off views`_, written by the
same scripts from the grade's final databases (runs lane-f1 and top-f3).
The Liberty models, the SPEF and the constraints are those of the grade and
must not be mixed with release 1.1's. The hand-off constraints set
``::core_clk_period`` (870) just before the shared constraints, which take it
and clear it, so a release 1.1 file read later in the same session keeps its
943 ps. Reading one grade's views in a session is still the clearer practice.
The manifest gives release 1.2, the run and the source constraints file of
every view.

The top's LEF equals release 1.1's but for its title line, which names the
run. ``make handoff-fast`` compares the two and fails on any other
difference. The grade's top places every pin from release 1.0's placement,
which release 1.1 kept, because a first top of the grade (run top-f1), whose
pins the placer ordered within their spans, moved 292 of the 463 signal
pins by up to 22.8 µm. On run top-f3 the comparison gives the title line
alone (run record handoff)::

    1c1
    < # Generated by flow/handoff/abstract.tcl from the final database of eco-5.
    ---
    > # Generated by flow/handoff/abstract.tcl from the final database of top-f3.

The grade is built under build/fast:

* ``make GRADE=fast lane-views top-final`` runs the grade's lane and top
  flows.
* ``make handoff-fast FAST_RUN_NAME=top-f3 FAST_LANE_RUN_NAME=lane-f1``
  builds the views into ``build/fast/handoff/`` and compares the top's LEF
  with release 1.1's, whose views ``make handoff-eco`` must have built.

Every timing model of both levels passed the check against its database,
at SS, FF and TT for setup and hold: the worst figures agree within 1.6 ps,
and no port is more than 1.8 ps optimistic. At sign-off the grade's lane has
+26.1 ps of setup at SS and +9.0 ps of hold at FF, and its top +24.8 ps and
+6.9 ps, the worst top path being ``s_axis_tvalid`` to the splitter (run
record grade-fast).

Release 1.3, the eight-lane derivative
--------------------------------------

Release 1.3 is the engine of release 1.1 built with eight lanes, the lane
count that the specification plans. A chunk is 32 KB, cut into
eight 4 KB segments, and the block holds 80 SRAM macros. The function is
release 1.1's with ``LANES`` set to 8 in the top, and no other RTL changes.
Each lane is release 1.0's ``lzc_lane`` of run lane-16, reused unchanged
(same DEF, GDS, LEF and Liberty). The clocks, the modes, the resets, the
port budgets of section `Port budgets`_ and the outline of 718.902 x
382.05 µm are those of release 1.1. Releases 1.0 to 1.2 stay seven-lane
products, and the views of the two kinds must not be mixed in one chip
database. The top's sign-off level is ``lzc_top8``, and the design is in
the plan (Launet-LZC plan, section "The eight-lane derivative").

Ports and stream
~~~~~~~~~~~~~~~~

The derivative has the ports of release 1.1 with a wider scan port. Every
rule of the interface notes that is written in terms of ``LANES`` holds with
``LANES = 8``.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.3
   * - Lanes
     - 7
     - 8
   * - Chunk (``LANES`` x 4,096 bytes)
     - 28,672 bytes
     - 32,768 bytes
   * - Beats of 16 bytes a chunk (``LANES`` x 256)
     - 1,792 (final beat 1,791)
     - 2,048 (final beat 2,047)
   * - Stored block
     - 28,786 bytes in 1,800 beats
     - 32,898 bytes in 2,057 beats
   * - Scan chains ``N = 4 * LANES + 8``
     - 36, ``scan_in[35:0]``, ``scan_out[35:0]``
     - 40, ``scan_in[39:0]``, ``scan_out[39:0]``
   * - Signal pins
     - 463
     - 471
   * - SRAM macros
     - 70
     - 80

* A chunk still owns a slot of 5,500 core cycles, and its block's first beat
  is still valid 5,501 cycles after the chunk's final input handshake. The
  input is 32,768 bytes a slot, 5.96 bytes a cycle sustained.
* A ``tlast`` before beat 2,047 is an early end, and a beat 2,047 without
  ``tlast`` is a missing end.
* Scan bits 7:0 are the top's chains, and bits ``8 + 4k`` to ``11 + 4k`` are
  lane ``k``'s, so lane 7 (``g_lane7.u_lane7``) takes bits 39:36.

Registers
~~~~~~~~~

The register map, the reset values and the outcomes of section "Registers
(AHB-Lite)" of the interface notes are release 1.1's. ``ID`` is unchanged,
so firmware tells the derivative by ``LANES``.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.1
     - Release 1.3
   * - ``LANES`` (0x04)
     - Reads 7
     - Reads 8
   * - ``BYTES_IN`` (0x30)
     - Grows by 28,672 for each accepted chunk
     - Grows by 32,768 for each accepted chunk
   * - ``LANE_CYCLES_LAST`` (0x3C), ``LANE_CYCLES_MAX`` (0x40), bits 18:16
     - Lane 0 to 6
     - Lane 0 to 7
   * - ``FRAMING_ERRORS`` (0x38)
     - Counts against a final beat of 1,791
     - Counts against a final beat of 2,047

A lane that misses the deadline still counts to 5,484 cycles, and a tie
still gives the lowest lane number.

Pins
~~~~

The derivative's pins are placed anew, so its LEF differs from release
1.1's and a chip floorplan drawn for release 1.1 must be reconnected. The
outline is the same. Every bus runs in bit order along its edge, from south
to north on the west and east edges and from west to east on the north
edge, so no bus crosses itself on the way in. Each edge's pins stand at an
even pitch that is a whole number of the layer's 0.048 µm tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order along the edge
     - Layer, pitch
     - Centred on
   * - West (171 pins), south to north
     - ``scan_in[0]`` to ``[19]``, ``s_axis_tdata[0]`` to ``[63]``,
       ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
       ``s_axis_tdata[64]`` to ``[127]``, ``scan_in[20]`` to ``[39]``
     - M4, 0.384 µm
     - Half the die's height, within the spine, beside the splitter
   * - East (188 pins), south to north
     - ``scan_out[0]`` to ``[19]``, ``m_axis_tdata[0]`` to ``[63]``,
       ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``,
       ``m_axis_tuser``, ``m_axis_tkeep[0]`` to ``[15]``,
       ``m_axis_tdata[64]`` to ``[127]``, ``scan_out[20]`` to ``[39]``
     - M4, 0.336 µm
     - Half the die's height, within the spine, beside the stitcher
   * - North (108 pins), west to east
     - ``ahb_hclk``, ``ahb_hresetn``, ``ahb_hsel``, ``ahb_htrans[0]`` to
       ``[1]``, ``ahb_hwrite``, ``ahb_hsize[0]`` to ``[2]``,
       ``ahb_hready``, ``ahb_haddr[0]`` to ``[31]``, ``ahb_hwdata[0]`` to
       ``[31]``, ``ahb_hrdata[0]`` to ``[31]``, ``ahb_hreadyout``,
       ``ahb_hresp``
     - M5, 0.528 µm
     - The channel between lanes 0 and 1, above the AHB block in the spine
   * - North (4 pins), west to east
     - ``scan_mode``, ``scan_en``, ``clk``, ``rst_n``
     - M5, 1.2 µm
     - The die's centre

The south edge has no signal pin. The coordinates of each run of pins are
read back from the delivered LEF by ``make handoff-lanes8`` into
``build/lanes8/handoff/run/pin_map.txt``:

.. list-table::
   :header-rows: 1

   * - Pins
     - Span along the edge (µm)
   * - West edge
     - y 158.364 to 223.644 (run lanes8-5)
   * - East edge
     - y 159.612 to 222.444 (run lanes8-5)
   * - North edge, AHB port
     - x 151.500 to 207.996 (run lanes8-5)
   * - North edge, centre
     - x 357.660 to 361.260 (run lanes8-5)

Views
~~~~~

The views are the set of section `Hand-off views`_, written by the same
scripts, and the timing models go through the same check against their
database.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3
   * - ``lzc_top.gds``
     - New, with the layout of all eight lanes merged in
   * - ``lzc_top.lef``
     - New pins (above), same outline, obstructions and supply layers
   * - ``lzc_top_{SS,FF,TT}.lib``
     - New, with the 40-bit scan ports. They must not be read with release
       1.1's netlist or SPEF
   * - ``lzc_top.v``, ``lzc_top_{SS,FF,TT}.spef``, the top's ``*.sdc``
     - New, from the derivative's final database. The constraints are
       written from the same source files as release 1.1's
   * - ``macro_map.rst``
     - Eight lanes, 32 withdrawn macros and their 64 replacements
   * - Every lane view
     - Release 1.0's (run lane-16). The LEF, the netlist, the Liberty files
       and the flow's constraints are checked equal to release 1.0's

The derivative is built under build/lanes8:

* ``make GRADE=lanes8 top-final`` runs the top's flow, with the lane taken
  as it is from build/lane.
* ``make handoff-lanes8 LANES8_RUN_NAME=RUN`` builds the views into
  ``build/lanes8/handoff/``, with a manifest that gives release 1.3 and the
  top's run for each top file, and release 1.0 and run lane-16 for each lane
  file. It compares the lane's views with the manifest of release 1.0, whose
  views ``make handoff`` must have built, and writes the pin map. A bus
  that leaves its edge or layer or its bit order fails the target.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (eco-5)
     - Release 1.3 (lanes8-5, release run of f59e5f6)
   * - Setup at SS, functional and shift mode
     - +40.5 ps, +571.4 ps
     - +25.7 ps (s_axis_tdata[77] to the splitter), +263.5 ps (``rst_n`` to the
       reset synchronizer, held to the core period in both modes)
   * - Hold at FF, functional and shift mode
     - +8.2 ps, +8.2 ps
     - +8.6 ps, +8.6 ps
   * - Static IR drop at the top, VDD and VSS (limit 1.7%)
     - 1.33%, 1.12%
     - 1.33%, 1.12%
   * - Power on the workload, TT
     - 494.05 mW
     - 564.19 mW
   * - Timing models against their database, worst difference and most
       optimistic port
     - Passed, as release 1.0's views (run record handoff)
     - Passed in the release run (``make handoff-lanes8``): all twelve
       models within 5 ps, at most 1.99 ps optimistic (the lane's
       ``xrq_addr[7]`` at FF) and 1.91 ps at the top (``s_axis_tdata[22]``)

The macro power assumed is 1.8 mW for each of the 64 single-port macros and
2.4 mW for each of the 16 1R1W macros, 153.6 mW in all. Eight lanes' current
now flows through the top's mesh, and the lower row's west place, which held
only logic at seven lanes, holds a lane's ten macros.

Release 1.5, the repaired eight-lane engine
-------------------------------------------

Release 1.5 is the eight-lane engine of release 1.3 built from RTL that
repairs three faults of releases 1.0 to 1.3 and one of release 1.4
(Launet-LZC plan, section "Status"). The ports, the pins and their map, the
outline, the clocks, the modes and the port budgets are release 1.3's. The
lane is that of release 1.4 (run lane-17) and the top is new (run lanes8-8),
and no top view of an earlier release may be mixed with them. At the ports an
integrator sees these differences from release 1.3:

* Data with many short or medium matches, which an earlier release often
  sent stored, is compressed (Launet-LZC plan, section "Throughput").
* A chunk is sent stored for lateness only when a lane counts 5,484 cycles.
  In earlier releases a lane done at counts 5,479 to 5,483 also made the
  block stored.
* After a reset of one clock domain alone, each crossing restarts when that
  side's hold of 15 of its own cycles ends, so ``s_axis_tready`` after a core
  reset and the AHB side's counter copy after an AHB reset come back about 15
  cycles of that clock later than in release 1.3. A ``CLEAR`` written after
  either reset is never lost.
* A final beat that waits for the previous slot is taken in that slot's last
  cycle, so a stream at full rate is accepted one chunk every 5,500 cycles.
  Release 1.4 took it one cycle later, one chunk every 5,501 cycles.

``make handoff-lanes8 LANES8_RUN_NAME=lanes8-8 LANES8_LANE_RUN_NAME=lane-17``
builds the views into ``build/lanes8/handoff/`` with a manifest that gives
the release and the run of each file, and writes the top's pin map.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (lane-17s, lanes8-8r)
   * - Setup at SS, functional mode, lane and top
     - +24.5 ps (inside the encoder), +34.6 ps (``s_axis_tvalid`` to the
       splitter)
   * - Hold at FF, lane and top
     - +10.0 ps, +7.7 ps
   * - Static IR drop, lane (limit 0.8%) and top VDD and VSS (limit 1.7%)
     - 0.785%, 1.32% and 1.11%
   * - Power on the workload, TT, lane and engine
     - 66.6 mW, 557.7 mW
   * - Timing models against their database
     - All twelve within 5 ps, at most 2.94 ps optimistic

Limitations
-----------

* The signed-off modes are functional and shift, at SS, TT and FF. Capture
  at speed, and any test mode other than shift, are not signed off.
* The kit gives the SRAM macros a typical view only (0.7 V, 25 C). Every
  timing figure at SS or FF that passes through a macro, the Liberty views of
  both levels and every power figure that includes the macros rest on that
  view and are estimates, among them release 1.5's 557.7 mW of the
  engine, the lane's 66.6 mW and both drops. The block's timing treats the macros with 10% of
  derate each way in place of the 5% OCV. The macro powers are the stated
  assumptions, not characterized values.
* The top's timing models are functional mode only. Shift at chip level
  needs the netlists, the SPEF and the shift constraints.
* The kit has one set of extraction rules, so the SPEF of the three corners
  are equal, and corner differences come from the cells alone.
* DRC is sampled by windows (runs/ records which draws ran and passed).

The plan gives its estimates with the measured figures beside them, each with
the run that made it. The runs table in runs/ holds every run's figures.
