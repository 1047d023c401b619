mutants-top: the stitch plan mutated, and the top's survivors
=============================================================

Until commit aebd43f the top's sign-off configuration kept ``lzc_stitch_plan``
out of mutation, because the bench, simulated as the sign-off command reads
the RTL through Yosys, failed every run with no mutant on: its descriptor,
fetched and literal-run registers were written at a variable lane index, and
that form was misread. Tried again on this session's first run of the check
without the entry (signoff 1.6d), the same run failed the same way
(``test=workload``, watchdog after 90,000 core cycles).

The writes are now loops over the lanes with constant part-selects. Synthesis
gives the same netlist, byte for byte, so no layout changed. With the entry
removed, the check draws from every module, and its first draw on the
committed RTL and the bench before commit 5b1c750 caught 25 of 30 (83.3%, bar
85%) and 19 of 20 in control logic.

Survivors and what was done
---------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - 15: lane 3's ``u_port.credit_q`` stuck at 1
     - Caught since 5b1c750. ``test=stale_hash`` now ends with ``page_a`` at
       ``SKIP_SHIFT`` 0, whose bank contention overfills a lane's spine queue
       when the lane ignores its credits; the mutated block comes out 18,770
       bytes instead of 18,750, first differing in lane 3.
   * - 6: lane 5's ``u_table.bucket_tag[3]`` inverted at its register
     - Not observable: the tag is stored and compared in the same inverted
       form, and only ways written since the slot started are compared.
   * - 21: ``u_counters.stored_timeout[29]`` stuck at 0
     - Not observable in simulation: it needs 2^29 timed-out chunks, and the
       register map has no way to preset a counter.
   * - 26: the reset synchronizer's first stage never reset
     - The core reset releases one cycle earlier (first ``s_axis_tready`` 7
       core edges after ``rst_n`` rises instead of 8). The interface notes
       say this latency is not fixed, so no test holds it to a count. A
       figure in the specification would make it testable.
   * - 27: ``u_handoff.hi_over`` without its reset
     - Not observable: it is read only while ``hi_valid`` is high, which
       keeps its reset.
   * - 91 (control): ``u_config_cdc.transfer_busy`` stuck at 0 in the held
       copy's enable
     - Not observable in a zero-delay simulation: a write arrives at most one
       transfer earlier, which the interface notes allow.

Result on the committed RTL and bench: 26 of 30 (86.7%) and 19 of 20 (95%),
coverage 100% of lines and 99.88% of branches (the one branch left is
``rtl/top/lzc_counters.sv:40``); the lane's own check on the same bench:
26 of 30 and 18 of 20, coverage 100% and 100%. The bar is met by one mutant;
the four survivors that no test can reach stay as they are.

The spine queue's overflow is checked only by an assertion in
``lzc_crossbar``, which the mutated netlists do not carry; a lane past its
credits shows at the outputs only where an overwritten read names another
line, so credit faults are caught by the one page case above.
