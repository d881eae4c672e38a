SRAM clock gate checks on revision 2 and on the releases
========================================================

Two project checks hold revision 2's SRAM clock gates. ``make
check-sram-clock`` runs the locked bench with a monitor bound into the
three SRAM wrappers (``tests/sram_clock/tce_sram_clock_monitor.sv``). For
every macro, each cycle of the wrapper's ungated clock must hold one edge
at the macro's ``clk`` pin if ``ce_in`` was high at that cycle's ungated
edge, and none if it was low, in reset and after it too. ``make
check-sram-gates`` reads a netlist (``flow/check_sram_gates.py``): every
macro's ``clk`` pin must be driven through clock buffers only by a clock
gate whose ``ENA`` and the macro's ``ce_in`` come from one net, through
non-inverting buffers and delay cells only.

Simulation check
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Result
   * - ``make REVISION=rev2 check-sram-clock``
     - revision 2
     - pass: workload 133,352 accesses and 133,352 edges, reset_core 273,050
       and 273,050 with 92 cycles in core reset, reset_axil 133,352 and
       133,352, reset_min 376,143 and 376,143 with 330 cycles in reset
   * - ``make GRADE=1200 REVISION=rev2 check-sram-clock``
     - revision 2, at 833 ps
     - pass, the same counts
   * - ``make REVISION=rev2 check-sram-clock-test``
     - a copy with the ray grid's gate enable tied high
     - the check fails on the four grid macros alone (553,644 mismatches
       in 4 macros, "edge without access"), while the locked bench passes
   * - ``make check-sram-clock``
     - the released RTL, ungated
     - fails: 2,639,970 edges for 133,352 accesses in the workload run, all
       18 macros; the reset runs fail the same way

In the first cycle ``ce_in`` is still unknown and so is the gated clock.
The check allows that only before ``ce_in`` has first been known, and
counts it as a cycle without an access. Outside the make targets the
check also failed on a copy with a bank gate's enable tied low ("access
without edge") and on one with the pair gate's enable a cycle late.

Netlist check
-------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - ``build/tce_rev2/synth/tce.v`` and ``build/tce_1200_rev2/synth/tce.v``
     - pass: 18 of 18 macros clocked by a gate on their ``ce_in`` (16 gates)
   * - ``build/flow/6_final.v`` (release 1.0)
     - fails: 0 of 18, each macro clocked from the port through 9 clock
       buffers and no gate
   * - ``build/tce_1200/flow/6_final.v`` (the grade)
     - fails: 0 of 18
   * - ``make check-sram-gates-test``
     - the check fails on a copy with one grid gate's ``ENA`` moved to the
       next grid gate's enable (17 of 18), on a statement that its parser
       doesn't read, on a plane table ``ce_in`` moved to an undriven net,
       and on the grade's release final netlist

The cells on the releases' ``ce_in`` paths are BUFx2 to BUFx5 and the
HB1xp67 and HB2xp67 delay cells.

On the final netlists of the first revision layouts (``runs/rev2-layout-first.rst``),
``tce_rev2`` passed with 18 of 18 macros, and ``tce_1200_rev2`` failed 3
of 18: banks 5 and 6 and the plane table's low half. There the repair had
copied the inverter behind the enable register's QN, so ``ENA`` and
``ce_in`` each came from an inverter of its own, with no common net. The
check now also follows inverters and accepts a common net that both sides
reach through as many inverters modulo two, which is the same signal.
Both final netlists then pass with 18 of 18 (the grade's bank 5: ``ENA``
through one INVxp33 and ``ce_in`` through four hold buffers and an
inverter, both from the QN of ``u_accum.bank_enable_q[5]``), and
``check-sram-gates-test`` gained a copy in which one gate's ``ENA``
passes one more inverter than its ``ce_in``, which fails with "no common
net".
