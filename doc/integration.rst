Launet-LZC integration notes
============================

Launet-LZC is one LZ4 compression engine of the storage-array controller,
delivered as the hard block ``lzc_top`` with its lanes (``lzc_lane``) inside.
The controller carries two engines, and each is a separate instance with its
own ports, AHB slave select and bumps. Nothing joins the two. The block is
built with seven lanes, so a chunk is 28 KB. This note gives what chip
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
block's insertion delay. The routed top gives that delay; the top has no
Liberty view yet.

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

The block is a rectangle of 711.99 x 378.81 µm, the die of the top's runs
top-05 to top-12, and the top's DEF gives the exact outline and pins. Seven
lanes stand in two rows, four over three, around a spine of 69.93 µm. The
input stream enters on the west edge just below the spine, beside the
splitter in the lower row's free place, and the output stream leaves on the
east edge within the spine's height. The AHB pins are on the north edge over
the channel between the first two upper lanes, and ``rst_n``, ``scan_en``
and ``scan_mode`` on the north edge over the centre, with ``clk`` at the
north centre. ``scan_in`` is on the west edge and ``scan_out`` on the east,
both within the spine's height.

The block routes signals on M1 to M7 and uses M8 and M9 for its supply mesh
over the whole outline. No chip wire may cross the block.

Power
-----

* The supplies are ``VDD`` and ``VSS``, as the M9 straps of the block's mesh.
  The bumps stand over them on a 50 µm pitch for each rail, ``VDD`` and
  ``VSS`` alternating 25 µm apart: 98 ``VDD`` and 91 ``VSS`` bumps on the
  drawn die. These bumps, each taken as five points along its strap, are the
  power sources of the top's sign-off configuration. The top's grid script
  writes them for the drawn die, and ``make top-final`` copies them into
  the configuration, a generated file that is committed.
* The static IR-drop budget of 2.5% for each rail runs from the bumps to the
  cells, 1.7% in the top's mesh and 0.8% inside a lane. The drop of the
  package and the bumps is outside it. A lane drops 0.755% (sign-off of run
  lane-14, run lane-14s). The top's drop has not been measured yet.
* The macro power is taken as 1.8 mW for each of the 56 single-port macros and
  2.4 mW for each of the 14 1R1W macros, 134 mW in all at seven lanes. A lane
  draws 66.8 mW at TT with the workload's activity, macros included (run
  lane-14s). The top's power has not been measured yet.

Hand-off views
--------------

``make`` builds the views from a clean checkout, the lane first, since the top
takes the routed lane's views and GDS.

.. list-table::
   :header-rows: 1

   * - Target
     - Files
     - Folder
   * - ``make lane-gds``
     - ``lzc_lane.gds``, ``.def``, ``.v``, ``.sdc`` and ``.spef``
     - ``build/lane/final/``
   * - ``make lane-views``
     - ``lzc_lane.lef``, and ``lzc_lane_slow.lib``, ``lzc_lane_fast.lib`` and
       ``lzc_lane_typical.lib``, each written in a session of its own
     - ``build/lane/views/``
   * - ``make top-final``
     - ``lzc_top.gds`` with the lanes' GDS merged in, ``lzc_top.def``,
       ``lzc_top.v`` and ``lzc_top.sdc``
     - ``build/top/final/``
   * - ``make signoff``
     - Both levels to GDS, the sign-off run of each, the lane first, then
       the project's own checks and the four-state check
     - ``build/signoff/``

The lane's sign-off run also exports its final netlist, DEF and one
extraction for each corner, which the project's checks across the hierarchy
read. The top has no abstract, Liberty view or sign-off export yet.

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

Estimates
---------

The kit gives the SRAM macros a typical view only (0.7 V, 25 C). Every timing
figure at SS or FF that passes through a macro, the lane's Liberty views and
every power figure that includes the macros therefore rest on that view, and
are estimates, the lane's 66.8 mW and its drop of 0.755% among them. The
block's timing treats the macros with 10% of derate each way in place of the
5% OCV. The macro powers above are the stated assumptions, not characterized
values.

The plan gives its estimates with the measured figures beside them, each with
the run that made it. Both levels pass their whole sign-off runs, the lane on
run lane-14e and the top on run top-18. The top's static drop is 1.36% on
VDD and 1.41% on VSS against its 1.7%, and a lane adds 0.755% of its own
within its 0.8%. The runs table in runs/ holds every run's figures.
