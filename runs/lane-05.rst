lane-05: floorplan, scan and flow checks
========================================

lane-05 is the first run on which both of the lane's own checks and the early
sign-off passed.

Floorplan and scan check (``make lane-check-floorplan``): utilization 51.9%,
10 macros fixed inside the core with their pin edges facing at least 14 um of
rows, no cell inside a macro keep-out, 693 signal pins on the south edge, VDD
and VSS pins on M6 and nothing above it, routing M2 to M6 in the flow's
settings, no flop without scan, and four chains of 2,959 flops from
``scan_in[k]`` to ``scan_out[k]``, 11,836 flops in all.

Each check was also seen to fail:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Result
   * - lane-02, utilization 55.8%
     - floorplan
     - ``FAIL utilization 55.8%, target 52% within 2 points``
   * - lane-05 with ``MAX_ROUTING_LAYER = M7``
     - floorplan
     - ``FAIL routing setting MAX_ROUTING_LAYER is M7, target M6``
   * - SDC naming ``status_*`` for ``sts_*``
     - flow
     - ``get_ports status_* matches nothing``, and 305 inputs without delay
   * - SDC without the ``sts_*`` delays
     - flow
     - ``There are 15 output ports missing set_output_delay``
   * - lane-06 database with one macro moved onto another and one VDD pin
       disconnected
     - flow
     - macro not fixed, two macros overlap, DPL-0033, 1 supply pin on no
       supply net
   * - ``tests/cases/withdrawn_macro_netlist.v``
     - withdrawn macro
     - ``FAIL ... holds fakeram_256x128``

Early sign-off on the placed DEF first failed its sdc group, because the lane's
sign-off configuration gave no port budgets. With the ``[[timing.port]]``
entries added it gave SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passing. Nothing after placement was run.
