First whole sign-off
====================

``make signoff`` rebuilt the design from synthesis (55,077 cells) through
the clock trees, routing, fill and GDS, then ran ``signoff run
signoff/tce.toml`` and the project's own checks. The sources were those of
commit 5260312 (RTL as of 764fe50), with the clock-tree, routing and GDS
scripts that the next commit adds unchanged. The run took 40 minutes, most
of it in the routing, gate-level simulation and DRC checks.

The verdict was SIGNOFF FAIL, on two items:

.. code-block:: text

   FAIL  routing   rules/Metal_Spacing/M4: _014255_ and inst:u_tri.gen_grid[1].u_grid.u_ram
                   at 299.354 44.160 um, _014447_ and inst:u_tri.gen_grid[2].u_grid.u_ram
                   at 299.354 195.624 um
   ERROR record    runs/signoff.csv has no row for tce: run once with --record

Every other check passed, the gate-level runs, power, IR drop, DRC, LVS and
timing in both modes among them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +29.7 ps
   * - hold slack, func, FF
     - +2.4 ps
   * - clock skew, insertion at SS
     - 41.5 ps, 291.9 ps
   * - port register skew at SS (clk, axil_clk)
     - 19.7 ps, 5.0 ps
   * - clock pin slew at TT
     - 26.9 ps
   * - power on the workload, SS
     - 111.4 mW, of which 102.7 mW in the macros
   * - static IR drop, VDD and VSS
     - 2.95 % and 1.25 %
   * - cells placed, utilization
     - 66,925, 56.0 %
   * - router violations
     - 2
   * - bench figures
     - 4.0 pixels and 1.0 point per cycle

Cause of the routing markers. The ray grid banks stand in abutted pairs.
The first read pin of the lower bank of each pair lies 48 nm from the upper
bank's M4 obstruction, which covers the whole macro, so the wire into that
pin can't keep its spacing. The router's own check had reported the same
two markers after every detailed route (``runs/route-first.rst``).

Fix. ``flow/floorplan.tcl`` now leaves 0.1 um between the banks of each
pair. A copy of the floorplan with that gap had routed with no marker. The
whole sign-off has not been repeated on the new floorplan.

Not judged. The IR figure feeds each supply over all its M9 pin shapes,
since the chip's feed points are not known yet, so it is the best case.
Every figure that passes through an SRAM rests on the kit's typical-only
view and is an estimate. ``rtl`` proved 12,842 of 14,176 registers and
left 1,334 compare points to 64 random runs of 20,000 cycles.
